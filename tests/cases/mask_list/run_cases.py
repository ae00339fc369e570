#!/usr/bin/env python3
# Mask list test
import argparse
import csv
import json
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE.parents[2] / "scripts" / "mask_list.py"
STATUS = {"pass": 0, "fail": 1, "error": 2}


def say(message):
    print(f"mask-list-test: {message}", flush=True)


def run_case(case, inputs, out, platform):
    folder = out / case["case"]
    top = case["top"] or "case_top"
    command = [sys.executable, str(SCRIPT), "--eco", str(inputs / case["eco"]), "--base", str(inputs / case["base"]),
               "--top", top, "--tile-cell", case["tile_cell"] or "ags_tile", "--platform", platform,
               "--jobs", case["jobs"], "--out", str(folder)]
    if case["tile_gds"]:
        command += ["--tile-gds"] + [str(inputs / name) for name in case["tile_gds"].split()]
    folder.mkdir(parents=True, exist_ok=True)
    finished = subprocess.run(command, capture_output=True, text=True)
    (folder / "run.log").write_text(finished.stdout + finished.stderr)

    faults = []
    if finished.returncode != STATUS[case["expect"]]:
        faults.append(f"exit status {finished.returncode}, not {STATUS[case['expect']]}")
    if case["reason"] and case["reason"] not in finished.stdout:
        faults.append(f"no line with '{case['reason']}'")

    # A comparison that cannot run leaves no report; one that runs must list exactly the expected layers
    report = folder / f"{top}.mask_list.json"
    if case["expect"] == "error":
        if list(folder.glob("*.mask_list.*")):
            faults.append("a report was written")
    elif not report.is_file():
        faults.append("no report")
    else:
        summary = json.loads(report.read_text())
        listed = " ".join(summary["changed_layers"]) or "none"
        if summary["verdict"] != case["expect"].upper():
            faults.append(f"verdict {summary['verdict']}")
        if listed != case["listed"]:
            faults.append(f"listed {listed}, not {case['listed']}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--platform", required=True)
    arguments = parser.parse_args()
    started = time.time()

    # Write the inputs
    inputs = arguments.out / "inputs"
    subprocess.run([sys.executable, str(HERE / "make_cases.py"), "--out", str(inputs)], check=True)

    # Run every case
    with open(HERE / "cases.csv", newline="") as stream:
        cases = list(csv.DictReader(stream))
    failed = []
    for case in cases:
        faults = run_case(case, inputs, arguments.out, arguments.platform)
        if faults:
            failed.append(case["case"])
            say(f"{case['case']}: WRONG, {'; '.join(faults)} (log {arguments.out / case['case'] / 'run.log'})")
        else:
            listed = f", listing {case['listed']}" if case["expect"] != "error" else ""
            say(f"{case['case']}: {case['expect']}{listed}, as it must")

    say(f"{len(cases) - len(failed)} of {len(cases)} cases right in {time.time() - started:.0f} s")
    if failed:
        say(f"FAILED: {', '.join(failed)}")
        return 1
    say("passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
