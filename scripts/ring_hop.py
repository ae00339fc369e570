#!/usr/bin/env python3
# Ring hop latency of the shard

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

TYPE_NAMES = {0: "BLOCK", 1: "STATS", 2: "CUT", 3: "unexpected"}

# The bench runs unchanged below this top, which only watches the ring ports.
MONITOR = """// Ring port monitor
module ags_ring_hop_top;
  ags_shard_tb bench ();

  longint edges = 0;

  always @(posedge bench.clk) begin
    edges <= edges + 1;
    if (bench.ring_in_valid)
      $display("HOP in %0d %0d %h", edges, bench.ring_in_head, bench.ring_in_data);
    if (bench.ring_out_valid)
      $display("HOP out %0d %0d %h", edges, bench.ring_out_head, bench.ring_out_data);
  end
endmodule
"""


def fail(text):
    print(f"ring-hop: FAIL: {text}")
    sys.exit(1)


def header_fields(data):
    return {
        "type": data & 0x3,
        "lost": (data >> 2) & 1,
        "half": (data >> 3) & 1,
        "src": (data >> 8) & 0xFF,
        "seq": (data >> 16) & 0xFFFF,
    }


def messages(beats):
    found = []
    for edge, head, data, phase in beats:
        if head:
            fields = header_fields(data)
            found.append({"edge": edge, "phase": phase, "fields": fields,
                          "key": (fields["type"], fields["src"], fields["half"], fields["seq"]),
                          "flits": [(edge, data)]})
        elif found:
            found[-1]["flits"].append((edge, data))
    return found


def build(args, out):
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    top = out / "ags_ring_hop_top.sv"
    top.write_text(MONITOR)
    sources = [args.models] + design["files"] + bench["files"] + [str(top)]
    command = [args.verilator, "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.threads), "--output-groups", str(args.threads), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--Mdir", str(out / "obj"), "--top-module", "ags_ring_hop_top",
               "-o", "hop", "-Itb", "-Irtl"] + sources
    print(f"ring-hop: building the bench under the monitor top in {out / 'obj'}")
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"build failed, see {out / 'build.log'}")
    return out / "obj" / "hop"


def run(binary, plusargs, log_path):
    print(f"ring-hop: running {' '.join(plusargs)}")
    with open(log_path, "w") as log:
        result = subprocess.run([str(binary)] + plusargs, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    lines = Path(log_path).read_text().splitlines()
    # the simulator's own report lines, which begin with "- ", follow the bench's last line
    text_lines = [line for line in lines if line.strip() and not line.startswith(("HOP ", "- "))]
    if result.returncode != 0 or not text_lines or text_lines[-1].strip() != "BENCH PASS":
        fail(f"the bench run did not end in BENCH PASS, see {log_path}")
    if any("BENCH FAIL" in line or line.startswith("ERROR") for line in lines):
        fail(f"the bench run reports an error, see {log_path}")
    return lines


def parse(lines):
    inputs, outputs = [], []
    phase = "startup"
    for line in lines:
        match = re.match(r"HOP (in|out) (\d+) (\d) ([0-9a-fA-F]+)$", line)
        if match:
            beat = (int(match.group(2)), int(match.group(3)), int(match.group(4), 16), phase)
            (inputs if match.group(1) == "in" else outputs).append(beat)
            continue
        note = re.match(r"\[\d+\] (.*)$", line)
        if note and ("pass of case" in note.group(1) or "third computed BLOCK" in note.group(1)):
            phase = note.group(1)
    if not inputs or not outputs:
        fail("no ring beats seen on one of the ports")
    return messages(inputs), messages(outputs)


def pair(sent, received):
    waiting = {}
    for message in received:
        waiting.setdefault(message["key"], []).append(message)
    rows = []
    for message in sent:
        if message["key"][0] not in (0, 1):
            continue
        queue = waiting.get(message["key"], [])
        later = [candidate for candidate in queue if candidate["edge"] > message["edge"]]
        if not later:
            rows.append((message, None))
            continue
        queue.remove(later[0])
        rows.append((message, later[0]))
    return rows


def describe(message, copy, block_in):
    kind = TYPE_NAMES[message["key"][0]]
    fields = message["fields"]
    name = f"{kind} src {fields['src']} half {fields['half']} seq {fields['seq']}"
    if copy is None:
        return name, None, "not seen on ring_out"
    hop = copy["edge"] - message["edge"]
    notes = []
    if kind == "BLOCK":
        if [data for _, data in copy["flits"]] != [data for _, data in message["flits"]]:
            notes.append("payload changed")
        delays = sorted({out_edge - in_edge for (in_edge, _), (out_edge, _) in zip(message["flits"], copy["flits"])})
        notes.append(f"{len(message['flits'])} flits, flit hop {delays[0]} to {delays[-1]}")
    else:
        merged = [data for _, data in copy["flits"][1:]] != [data for _, data in message["flits"][1:]]
        notes.append("merged" if merged else "unchanged")
        if copy["fields"]["lost"] and not fields["lost"]:
            notes.append("sent with lost set")
        if len(message["flits"]) == len(copy["flits"]):
            notes.append(f"last flit hop {copy['flits'][-1][0] - message['flits'][-1][0]}")
        block_key = (0,) + message["key"][1:]
        if merged and block_key in block_in:
            notes.append(f"{copy['edge'] - block_in[block_key]} after its BLOCK header came in")
    return name, hop, ", ".join(notes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", required=True, help="SRAM and clock-gate models of the bench run")
    parser.add_argument("--plusargs", default="+verilator+seed+1 +test=forward")
    parser.add_argument("--period-ns", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--binary", default=None, help="run this build of the monitor top instead of building one")
    parser.add_argument("--log", default=None, help="parse this run log instead of building and running")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if args.log:
        lines = Path(args.log).read_text().splitlines()
    else:
        if not args.binary and not Path(args.models).is_file():
            fail(f"no models file {args.models}")
        binary = Path(args.binary) if args.binary else build(args, out)
        period = args.period_ns or json.loads(Path("design.json").read_text())["clocks"][0]["period_ns"]
        plusargs = args.plusargs.split() + [f"+period_ns={period}"]
        lines = run(binary, plusargs, out / "run.log")

    sent, received = parse(lines)
    rows = pair(sent, received)
    print(f"ring-hop: {len(sent)} messages in, {len(received)} out")
    hops = {"BLOCK": [], "STATS": []}
    report = []
    phase = None
    block_in = {}
    for message, copy in rows:
        if message["key"][0] == 0:
            block_in[message["key"]] = message["edge"]
        if message["phase"] != phase:
            phase = message["phase"]
            report.append(f"-- {phase}")
        name, hop, notes = describe(message, copy, block_in)
        report.append(f"{name:32s} in {message['edge']:6d}  hop {'-' if hop is None else hop:>5}  {notes}")
        if hop is not None:
            hops[name.split()[0]].append(hop)
    for line in report:
        print(line)
    (out / "hops.txt").write_text("\n".join(report) + "\n")

    if not hops["BLOCK"] or not hops["STATS"]:
        fail("no BLOCK or no STATS header was seen on both ports")
    for kind, values in hops.items():
        print(f"ring-hop: {kind} header hop {min(values)} to {max(values)} cycles over {len(values)} messages")
    print("ring-hop: done")


if __name__ == "__main__":
    main()
