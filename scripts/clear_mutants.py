#!/usr/bin/env python3
"""Hand-made mutants of the LOST_COUNT clear and the ID"""

import argparse
import csv
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

COUNTER_RUN = "counter"

# Texts of the RTL that the mutants change
STROBE_DECODE = "assign lost_count_clear_held = aw_addr_held[11:2] == LOST_COUNT_WORD && w_strb_held[0];"
PENDING_OUT = "assign write_pending = b_pending;"
CLEAR_EDGE = "assign clear = b_pending && !b_pending_delayed && clear_held;"
DELAY_FLOP = """  always_ff @(posedge clk) begin
    b_pending_delayed <= b_pending;
  end
"""
COUNT_CLEAR = """    if (!rst_n || clear) begin
      count <= 16'd0;
    end else if (events_seen[COUNTED] && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end"""
BLOCK_ID = "localparam logic [31:0] BLOCK_ID = 32'h41475303;"
OLD_ID = "localparam logic [31:0] BLOCK_ID = 32'h41475302;"
READ_HOLD = """      if (ar_take) begin
        r_data <= read_value;"""
READ_HOLD_AFTER = """      r_data[0] <= (ar_take ? read_value[0] : r_data[0]) || read_word == ID_WORD;
      if (ar_take) begin
        r_data[31:1] <= read_value[31:1];"""
READ_RESET = "      r_data <= 32'd0;"

REGS = "ags_axi_regs.sv"
EVENTS = "ags_core_events.sv"

# What the mutant does, then its edits: file, text, replacement
MUTANTS = [
    ("clear without the strobe check",
     [(REGS, STROBE_DECODE, "assign lost_count_clear_held = aw_addr_held[11:2] == LOST_COUNT_WORD;")]),
    ("clear on any address",
     [(REGS, STROBE_DECODE, "assign lost_count_clear_held = w_strb_held[0];")]),
    ("clear decoded at 0x02C",
     [(REGS, STROBE_DECODE, STROBE_DECODE.replace("== LOST_COUNT_WORD", "== LOST_COUNT_WORD + 10'd1"))]),
    ("clear on strobe bit 1",
     [(REGS, STROBE_DECODE, STROBE_DECODE.replace("w_strb_held[0]", "w_strb_held[1]"))]),
    ("clear for two core cycles",
     [(EVENTS, DELAY_FLOP, """  logic b_pending_twice;

  always_ff @(posedge clk) begin
    b_pending_delayed <= b_pending;
    b_pending_twice <= b_pending_delayed;
  end
"""),
      (EVENTS, CLEAR_EDGE, "assign clear = b_pending && !b_pending_twice && clear_held;")]),
    ("clear while the response waits, not once",
     [(EVENTS, CLEAR_EDGE, "assign clear = b_pending && clear_held;")]),
    ("clear on the response handshake",
     [(EVENTS, CLEAR_EDGE, "assign clear = !b_pending && b_pending_delayed && clear_held;")]),
    ("clear one core cycle late",
     [(EVENTS, CLEAR_EDGE, "assign clear = b_pending && b_pending_delayed && !b_pending_twice && clear_held;"),
      (EVENTS, DELAY_FLOP, """  logic b_pending_twice;

  always_ff @(posedge clk) begin
    b_pending_delayed <= b_pending;
    b_pending_twice <= b_pending_delayed;
  end
""")]),
    ("clear address from the AXI port",
     [(REGS, STROBE_DECODE, STROBE_DECODE.replace("aw_addr_held[11:2]", "axi_awaddr[11:2]"))]),
    ("clear strobe from the AXI port",
     [(REGS, STROBE_DECODE, STROBE_DECODE.replace("w_strb_held[0]", "axi_wstrb[0]"))]),
    ("clear from write_fire and the write port's decode",
     [(REGS, STROBE_DECODE, "assign lost_count_clear_held = write_word == LOST_COUNT_WORD && write_strb[0];"),
      (REGS, PENDING_OUT, "assign write_pending = write_fire;")]),
    ("clear from write_fire with the held registers",
     [(REGS, PENDING_OUT, "assign write_pending = write_fire;")]),
    ("clear lost while BREADY is low",
     [(REGS, PENDING_OUT, "assign write_pending = b_pending && axi_bready;")]),
    ("clear that misses the count's top byte",
     [(EVENTS, COUNT_CLEAR, """    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count[7:0] <= 8'd0;
    end else if (events_seen[COUNTED] && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end""")]),
    ("clear missed at saturation",
     [(EVENTS, "if (!rst_n || clear) begin", "if (!rst_n || (clear && count != 16'hFFFF)) begin")]),
    ("event wins over the clear at the dropped edge",
     [(EVENTS, COUNT_CLEAR, """    if (!rst_n) begin
      count <= 16'd0;
    end else if (events_seen[COUNTED] && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end else if (clear) begin
      count <= 16'd0;
    end""")]),
    ("step at the dropped edge kept after the clear",
     [(EVENTS, COUNT_CLEAR, """    if (!rst_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= {15'd0, events_seen[COUNTED]};
    end else if (events_seen[COUNTED] && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end""")]),
    ("ERROR.STATS_LOST cleared with the count",
     [(REGS, "assign error_clear = (write_error && write_strb[0]) ? write_data[6:0] : 7'd0;",
       "assign error_clear = (write_error && write_strb[0]) ? write_data[6:0] : "
       "(write_fire && write_word == LOST_COUNT_WORD && write_strb[0]) ? 7'h08 : 7'd0;")]),
    ("read taken with the clearing write returns the cleared count",
     [(REGS, "LOST_COUNT_WORD: read_value = {16'd0, core_lost_count};",
       "LOST_COUNT_WORD: read_value = (write_fire && write_word == LOST_COUNT_WORD && write_strb[0]) ? 32'd0 : "
       "{16'd0, core_lost_count};")]),
    ("ID unchanged, 0x41475302",
     [(REGS, BLOCK_ID, OLD_ID)]),
    ("ID bit 0 ORed after the read data hold",
     [(REGS, BLOCK_ID, OLD_ID), (REGS, READ_HOLD, READ_HOLD_AFTER)]),
    ("ID bit 0 ORed after the read data hold and its reset",
     [(REGS, BLOCK_ID, OLD_ID), (REGS, READ_HOLD, READ_HOLD_AFTER),
      (REGS, READ_RESET, "      r_data <= {31'd0, read_word == ID_WORD};")]),
    ("RDATA bit 0 from ARADDR at word 0 during the AXI reset alone",
     [(REGS, READ_RESET, "      r_data <= {31'd0, read_word == ID_WORD};")]),
]


def say(text):
    print(f"clear-mutants: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command for the shard's bench")
    parser.add_argument("--unit-sim", required=True, help="simulator command for the counter bench")
    parser.add_argument("--design", required=True, help="design description of the shard, its RTL in one folder")
    parser.add_argument("--counter-bench", required=True, help="bench of the clear in ags_core_events alone")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--runs", default="", help="bench runs to use, by name, comma separated; default every run")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--add", action="append", default=[],
                        help="one more mutant, FILE|TEXT|REPLACEMENT|WHAT, that must survive with --expect-survivor")
    parser.add_argument("--only-added", action="store_true", help="run the added mutants alone")
    parser.add_argument("--expect-survivor", action="store_true",
                        help="pass only when the added mutants, and no others, survive")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    design = json.load(open(arguments.design))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    rtl_files = design["files"]
    folders = {os.path.dirname(name) for name in rtl_files}
    if len(folders) != 1:
        fail(f"the design's RTL lies in {len(folders)} folders, not one")
    rtl = folders.pop()
    for name in rtl_files + bench["files"] + [arguments.counter_bench]:
        if not os.path.isfile(name):
            fail(f"missing {name}")

    # Runs: the chosen bench runs and the counter bench
    runs = dict(bench["plusargs"])
    if arguments.runs:
        chosen = [name.strip() for name in arguments.runs.split(",") if name.strip()]
        unknown = [name for name in chosen if name not in runs]
        if unknown:
            fail(f"no run named {', '.join(unknown)} in {arguments.design}")
        runs = {name: runs[name] for name in chosen}
    run_names = list(runs) + [COUNTER_RUN]

    mutants = [(what, edits) for what, edits in MUTANTS]
    for entry in arguments.add:
        parts = entry.split("|")
        if len(parts) != 4:
            fail(f"--add needs FILE|TEXT|REPLACEMENT|WHAT, not {entry}")
        mutants.append((parts[3], [(parts[0], parts[1], parts[2])]))
    added = {what for what, _ in mutants[len(MUTANTS):]}
    if arguments.only_added:
        mutants = mutants[len(MUTANTS):]

    # Kit models: the SRAM with each write replacing its word, and the cells for the clock gate
    shutil.rmtree(arguments.out, ignore_errors=True)
    os.makedirs(arguments.out)
    sram = os.path.join(arguments.platform, "verilog", "fakeram_256x128.v")
    cells = os.path.join(arguments.platform, "verilog", "stdcell", "asap7sc7p5t_SEQ_RVT_TT_220101.v")
    for name in (sram, cells):
        if not os.path.isfile(name):
            fail(f"missing {name}")
    text = open(sram).read()
    merged_write = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if text.count(merged_write) != 1:
        fail(f"{sram} no longer has the write that ORs the old word")
    sram_copy = os.path.join(arguments.out, "fakeram_256x128.v")
    open(sram_copy, "w").write(text.replace(merged_write, "mem[addr_in] <= wd_in;"))

    # Copy the RTL with one mutant's edits, each of which must match once
    def make_copy(name, what, edits):
        folder = os.path.join(arguments.out, name)
        shutil.copytree(rtl, os.path.join(folder, "rtl"))
        for file, old, new in edits:
            path = os.path.join(folder, "rtl", file)
            if not os.path.isfile(path):
                fail(f"mutant '{what}': no file {file} in {rtl}")
            source = open(path).read()
            if source.count(old) != 1:
                fail(f"mutant '{what}': the text is in {file} {source.count(old)} times, not once: {old.strip()[:60]}")
            open(path, "w").write(source.replace(old, new))
        lines = [sram_copy, "-v " + cells]
        lines += [os.path.join(folder, "rtl", os.path.basename(file)) for file in rtl_files]
        lines += bench["files"]
        open(os.path.join(folder, "files.f"), "w").write("\n".join(lines) + "\n")
        return folder

    def run_one(folder, run):
        log = os.path.join(folder, run + ".log")
        if run == COUNTER_RUN:
            command = shlex.split(arguments.unit_sim) + [os.path.join(folder, "rtl", "ags_core_events.sv"),
                                                        arguments.counter_bench, "--top", "tb_core_events_clear"]
            verdict = "COUNTER PASS"
        else:
            command = shlex.split(arguments.sim) + ["-f", os.path.join(folder, "files.f"), "--top", bench["top"]]
            command += runs[run].split() + [f"+period_ns={period}"]
            verdict = "BENCH PASS"
        start = time.monotonic()
        try:
            with open(log, "w") as output:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return run, False, f"ran past {arguments.timeout} s", time.monotonic() - start
        lines = open(log, errors="replace").read().splitlines()
        passed = status == 0 and bool(lines) and any(line.strip() == verdict for line in lines[-3:]) \
            and not any("BENCH FAIL" in line or "COUNTER FAIL" in line for line in lines)
        if run != COUNTER_RUN:
            passed = passed and lines[-1].strip() == verdict
        first_error = next((line for line in lines if line.startswith("ERROR") or "FAIL" in line),
                           lines[-1] if lines else "no output")
        return run, passed, first_error.strip(), time.monotonic() - start

    # Every copy and run in one pool, the unchanged copy first
    copies = [("unchanged", "unchanged copy", [])] + [(f"mutant{number:02d}", what, edits)
                                                    for number, (what, edits) in enumerate(mutants)]
    say(f"{len(mutants)} mutants of {rtl}, each against {len(runs)} runs of {bench['top']} and the counter bench, "
        f"{arguments.jobs} jobs")
    folders = {name: make_copy(name, what, edits) for name, what, edits in copies}
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = {(name, run): pool.submit(run_one, folders[name], run) for name, _, _ in copies for run in run_names}
        results = {}
        for name, what, _ in copies:
            results[name] = [jobs[(name, run)].result() for run in run_names]
            caught = [(run, message) for run, passed, message, _ in results[name] if not passed]
            if name == "unchanged":
                if caught:
                    fail(f"run {caught[0][0]} fails on the unchanged copy: {caught[0][1]}")
                say(f"every run passes on the unchanged copy ({', '.join(run_names)})")
            elif caught:
                say(f"{name} ({what}): caught by {', '.join(run for run, _ in caught)}; {caught[0][1]}")
            else:
                say(f"{name} ({what}): SURVIVED every run")

    # Table of verdicts
    survivors = []
    with open(os.path.join(arguments.out, "mutants.csv"), "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["mutant", "change", "verdict", "caught_by", "first_error"])
        for name, what, _ in copies[1:]:
            caught = [(run, message) for run, passed, message, _ in results[name] if not passed]
            table.writerow([name, what, "caught" if caught else "survived", " ".join(run for run, _ in caught),
                            caught[0][1] if caught else ""])
            if not caught:
                survivors.append(what)
    say(f"{len(mutants) - len(survivors)} of {len(mutants)} mutants caught in {time.monotonic() - start:.0f} s, "
        f"table in {os.path.join(arguments.out, 'mutants.csv')}")
    if arguments.expect_survivor:
        if not added or set(survivors) != added:
            fail(f"expected exactly the added mutants to survive ({sorted(added)}), survivors {survivors}")
        say("PASS: the added mutants survived and were reported")
        return
    if survivors:
        fail(f"survivors: {', '.join(survivors)}")
    say("PASS: every mutant of the clear and the ID is caught")


if __name__ == "__main__":
    main()
