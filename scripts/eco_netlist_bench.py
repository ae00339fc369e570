#!/usr/bin/env python3
"""Runs of the patched shard testbench on a netlist of the top, with the tile as its netlist"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

THRESHOLDS = ("L", "SL")
# The netlist starts unknown, so the outputs are judged from the cycle that the four-state reset
# check uses
NETLIST_PLUSARGS = ["+monitors_from=8"]


def say(text):
    print(f"eco-netlist-bench: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="four-state simulator command, without files, top or plusargs")
    parser.add_argument("--design", required=True, help="design description whose bench and runs are used")
    parser.add_argument("--netlist", required=True, help="netlist of the top")
    parser.add_argument("--tile", required=True, help="netlist of the tile")
    parser.add_argument("--runs", required=True, help="bench runs by name, comma separated")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one run")
    parser.add_argument("--expect-fail", action="store_true",
                        help="pass only when some run fails, for a netlist without the clear")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    out = Path(arguments.out)
    design = json.load(open(arguments.design))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    chosen = [name.strip() for name in arguments.runs.split(",") if name.strip()]
    unknown = [name for name in chosen if name not in bench["plusargs"]]
    if not chosen or unknown:
        fail(f"no run named {', '.join(unknown) or 'at all'} in {arguments.design}")
    for name in [arguments.netlist, arguments.tile] + bench["files"]:
        if not os.path.isfile(name):
            fail(f"missing {name}")
    top_modules = re.findall(r"^module\s+(\w+)", Path(arguments.netlist).read_text(errors="replace"), re.M)
    tile_modules = re.findall(r"^module\s+(\w+)", Path(arguments.tile).read_text(errors="replace"), re.M)
    if design["top"] not in top_modules:
        fail(f"{arguments.netlist} holds no module {design['top']}")
    if "ags_tile" not in tile_modules:
        fail(f"{arguments.tile} holds no module ags_tile")
    out.mkdir(parents=True, exist_ok=True)

    # Kit cell models, renamed copies for the other thresholds, and the SRAM with each write
    # replacing its word
    cells = Path(arguments.platform) / "verilog" / "stdcell"
    models = sorted(cells.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [cells / "empty.v"]
    if len(models) < 2 or not all(path.is_file() for path in models):
        fail(f"no cell models in {cells}")
    copies = []
    (out / "models").mkdir(exist_ok=True)
    for threshold in THRESHOLDS:
        for path in models:
            copy = out / "models" / f"{path.stem}_{threshold}.v"
            copy.write_text(re.sub(r"(_ASAP7_75t_)R\b", r"\g<1>" + threshold, path.read_text()))
            copies.append(copy)
    sram = Path(arguments.platform) / "verilog" / "fakeram_256x128.v"
    if not sram.is_file():
        fail(f"missing {sram}")
    text = sram.read_text()
    merged_write = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if text.count(merged_write) != 1:
        fail(f"{sram} no longer has the write that ORs the old word")
    sram_copy = out / "fakeram_256x128.v"
    sram_copy.write_text(text.replace(merged_write, "mem[addr_in] <= wd_in;"))

    # File list: models, SRAM, tile, top, bench
    lines = [f"-v {path.resolve()}" for path in models + copies]
    lines += [str(sram_copy.resolve()), os.path.abspath(arguments.tile), os.path.abspath(arguments.netlist)]
    lines += [os.path.abspath(name) for name in bench["files"]]
    listing = out / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    say(f"{arguments.netlist} with the tile {arguments.tile}, runs {', '.join(chosen)}, logs in {out}")

    def run_one(run):
        log = out / f"{run}.log"
        command = shlex.split(arguments.sim) + ["-f", str(listing), "--top", bench["top"]]
        command += bench["plusargs"][run].split() + NETLIST_PLUSARGS + [f"+period_ns={period}"]
        (out / f"{run}.cmd").write_text(shlex.join(command) + "\n")
        start = time.monotonic()
        try:
            with open(log, "w") as output:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return run, False, f"ran past {arguments.timeout} s", time.monotonic() - start
        lines = log.read_text(errors="replace").splitlines()
        passed = status == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS" \
            and not any("BENCH FAIL" in line for line in lines)
        verdict = next((line for line in reversed(lines) if "BENCH" in line), f"no verdict (exit {status})")
        first_error = next((line for line in lines if line.startswith("ERROR")), "")
        return run, passed, f"{verdict.strip()}{'; ' + first_error.strip() if first_error else ''}", \
            time.monotonic() - start

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run_one, chosen))
    for run, passed, message, seconds in results:
        say(f"{run}: {'PASS' if passed else 'FAIL'} in {seconds:.0f} s, {message}")
    failed = [run for run, passed, _, _ in results if not passed]
    if arguments.expect_fail:
        if not failed:
            fail("every run passed on a netlist that must fail")
        say(f"PASS: {', '.join(failed)} failed on this netlist, as they must")
        return
    if failed:
        fail(f"{len(failed)} of {len(results)} runs failed: {', '.join(failed)}")
    say(f"PASS: {len(results)} runs on {arguments.netlist}")


if __name__ == "__main__":
    main()
