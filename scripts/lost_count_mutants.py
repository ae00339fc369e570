#!/usr/bin/env python3
"""Hand-made mutants of the LOST_COUNT logic against the shard's testbench"""

import argparse
import json
import os
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# File, text, replacement, what the change does
MUTANTS = [
    ("ags_core_events.sv", "count <= count + 16'd1;", "count <= count + 16'd2;", "count steps by two"),
    ("ags_core_events.sv", "      count <= 16'd0;", "      count <= count;", "core reset keeps the count"),
    ("ags_core_events.sv", "if (events_seen[COUNTED] && count != 16'hFFFF)", "if (count != 16'hFFFF)",
     "count steps in every cycle"),
    ("ags_core_events.sv", "if (events_seen[COUNTED] && count != 16'hFFFF)",
     "if (events_seen[COUNTED - 1] && count != 16'hFFFF)", "count steps on the unexpected-header event"),
    ("ags_shard.sv", ".COUNTED (3)", ".COUNTED (1)", "count steps on the cut-message event"),
    ("ags_shard.sv", "    .rst_n         (core_rst_sync_n),\n    .axi_edge_next",
     "    .rst_n         (core_rst_sync_n && axi_rst_sync_n),\n    .axi_edge_next", "AXI reset clears the count"),
    ("ags_axi_regs.sv", "LOST_COUNT_WORD = 10'd10;", "LOST_COUNT_WORD = 10'd11;", "LOST_COUNT decoded at 0x02C"),
    ("ags_axi_regs.sv", "assign write_mapped = write_word <= LOST_COUNT_WORD;",
     "assign write_mapped = write_word <= BLOCKS_DONE_WORD;", "write of 0x028 answers SLVERR"),
    ("ags_axi_regs.sv", "assign write_mapped = write_word <= LOST_COUNT_WORD;",
     "assign write_mapped = write_word <= LOST_COUNT_WORD + 10'd1;", "write of 0x02C answers OKAY"),
    ("ags_axi_regs.sv", "LOST_COUNT_WORD: read_value = {16'd0, core_lost_count};",
     "LOST_COUNT_WORD: read_value = {16'd1, core_lost_count};", "bit 16 of LOST_COUNT reads 1"),
    ("ags_axi_regs.sv", "LOST_COUNT_WORD: read_value = {16'd0, core_lost_count};",
     "LOST_COUNT_WORD: read_value = {16'd0, core_cut_count};", "LOST_COUNT reads CUT_COUNT"),
    ("ags_axi_regs.sv", "localparam logic [31:0] BLOCK_ID = 32'h41475303;",
     "localparam logic [31:0] BLOCK_ID = 32'h41475302;", "ID of release 1.2"),
]


def fail(text):
    print(f"lost-count-mutants: FAIL: {text}", flush=True)
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True, help="simulator command, without files, top or plusargs")
    parser.add_argument("--design", required=True, help="design description of the shard, its RTL in one folder")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--add", action="append", default=[],
                        help="one more mutant, FILE|TEXT|REPLACEMENT|WHAT, that must survive with --expect-survivor")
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
    for name in rtl_files + bench["files"]:
        if not os.path.isfile(name):
            fail(f"missing {name}")

    mutants = list(MUTANTS)
    for entry in arguments.add:
        parts = entry.split("|")
        if len(parts) != 4:
            fail(f"--add needs FILE|TEXT|REPLACEMENT|WHAT, not {entry}")
        mutants.append(tuple(parts))
    added = {entry[3] for entry in mutants[len(MUTANTS):]}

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

    def make_copy(name, change):
        folder = os.path.join(arguments.out, name)
        shutil.copytree(rtl, os.path.join(folder, "rtl"))
        if change:
            file, old, new, _ = change
            path = os.path.join(folder, "rtl", file)
            source = open(path).read()
            if source.count(old) != 1:
                fail(f"mutant '{change[3]}': the text is in {file} {source.count(old)} times, not once")
            open(path, "w").write(source.replace(old, new))
        lines = [sram_copy, "-v " + cells]
        lines += [os.path.join(folder, "rtl", os.path.basename(name)) for name in rtl_files]
        lines += bench["files"]
        listing = os.path.join(folder, "files.f")
        open(listing, "w").write("\n".join(lines) + "\n")
        return folder, listing

    def run_one(folder, listing, run, plusargs):
        log = os.path.join(folder, run + ".log")
        command = shlex.split(arguments.sim) + ["-f", listing, "--top", bench["top"]]
        command += plusargs.split() + [f"+period_ns={period}"]
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        lines = open(log).read().splitlines()
        passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS"
        first_error = next((line for line in lines if line.startswith("ERROR") or "BENCH FAIL" in line),
                           lines[-1] if lines else "no output")
        return run, passed, first_error

    def run_all(folder, listing):
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            jobs = [pool.submit(run_one, folder, listing, run, plusargs) for run, plusargs in bench["plusargs"].items()]
            return [job.result() for job in jobs]

    # The unchanged copy must pass every run
    print(f"lost-count-mutants: {len(bench['plusargs'])} runs of {bench['top']} on {rtl}, unchanged", flush=True)
    folder, listing = make_copy("unchanged", None)
    results = run_all(folder, listing)
    for run, passed, message in results:
        if not passed:
            fail(f"run {run} fails on the unchanged copy: {message}")
    print("lost-count-mutants: every run passes on the unchanged copy", flush=True)

    # Each mutant must fail at least one run
    survivors = []
    for number, change in enumerate(mutants):
        folder, listing = make_copy(f"mutant{number}", change)
        results = run_all(folder, listing)
        caught = [(run, message) for run, passed, message in results if not passed]
        if caught:
            runs = ", ".join(run for run, _ in caught)
            print(f"lost-count-mutants: mutant {number} ({change[3]}): caught by {runs}; {caught[0][1]}", flush=True)
        else:
            print(f"lost-count-mutants: mutant {number} ({change[3]}): SURVIVED every run", flush=True)
            survivors.append(change[3])

    print(f"lost-count-mutants: {len(mutants) - len(survivors)} of {len(mutants)} mutants caught", flush=True)
    if arguments.expect_survivor:
        if not added or set(survivors) != added:
            fail(f"expected exactly the added mutants to survive ({sorted(added)}), survivors {survivors}")
        print("lost-count-mutants: PASS: the added mutants survived and were reported", flush=True)
        return
    if survivors:
        fail(f"survivors: {', '.join(survivors)}")
    print("lost-count-mutants: PASS: every mutant of the LOST_COUNT logic is caught", flush=True)


if __name__ == "__main__":
    main()
