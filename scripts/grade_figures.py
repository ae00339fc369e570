#!/usr/bin/env python3
# Release targets of a speed grade on one level's sign-off figures
import argparse
import hashlib
import json
import math
import sys
from pathlib import Path

MODES = ("func", "shift")


class Check:
    def __init__(self, label):
        self.label = label
        self.failures = []

    def fail(self, reason, message):
        self.failures.append(reason)
        print(f"grade figures: {self.label}: FAIL {reason}: {message}")

    def row(self, name, value, limit, ok):
        print(f"grade figures: {self.label}: {name:<34} {value:>14}  {limit:<18} {'pass' if ok else 'FAIL'}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def figure(check, figures, name):
    value = figures.get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        check.fail("missing", f"the report has no figure {name}")
        return None
    return float(value)


def status(report, name):
    entry = report["checks"].get(name)
    return entry.get("status") if isinstance(entry, dict) else None


def judge(check, report, arguments):
    figures = report["figures"]
    print(f"grade figures: {check.label}: {report['name']}, sign-off verdict {report['verdict']}")

    # The run judged this layout, whole
    layout = Path(arguments.layout)
    recorded = report["inputs"].get(arguments.layout)
    if recorded is None:
        check.fail("stale", f"the run did not read {arguments.layout}; it read " +
                   ", ".join(name for name in report["inputs"] if name.endswith(".def")))
    elif not layout.exists():
        check.fail("stale", f"{arguments.layout} no longer exists")
    elif recorded != digest(layout):
        check.fail("stale", f"{arguments.layout} has changed since the run read it")
    else:
        print(f"grade figures: {check.label}: the run read {arguments.layout} as it is now")
    if report.get("not_run"):
        check.fail("partial", f"the run left out {', '.join(report['not_run'])}")

    # Clock period of the grade
    period = figure(check, figures, "period_ns")
    if period is not None:
        ok = abs(period * 1000 - arguments.period_ps) < 0.5
        check.row("core clock period", f"{period * 1000:.0f} ps", f"= {arguments.period_ps:g} ps", ok)
        if not ok:
            check.fail("period", f"the run signed off at {period * 1000:.0f} ps, not the grade's "
                       f"{arguments.period_ps:g} ps")

    # Setup at SS and hold at FF in both modes
    for kind, corner in (("setup", "SS"), ("hold", "FF")):
        for mode in MODES:
            slack = figure(check, figures, f"{kind}_slack_{mode}_{corner}_ns")
            if slack is None:
                continue
            ok = slack * 1000 >= arguments.margin_ps - 1e-6
            check.row(f"{kind} at {corner}, {mode}", f"{slack * 1000:+.1f} ps", f">= +{arguments.margin_ps:g} ps", ok)
            if not ok:
                check.fail(kind, f"{mode} at {corner}: {slack * 1000:+.1f} ps, under +{arguments.margin_ps:g} ps")

    # Power on the workload at TT, from a power check that passed
    power = figure(check, figures, "power_mw")
    if power is not None:
        ok = power <= arguments.power_mw
        check.row("power on the workload at TT", f"{power:.2f} mW", f"<= {arguments.power_mw:g} mW", ok)
        if not ok:
            check.fail("power", f"{power:.2f} mW, over {arguments.power_mw:g} mW")
        if status(report, "power") != "pass":
            check.fail("power", f"the run's power check did not pass ({status(report, 'power')}), so its figure "
                       "may be at another period or lack the workload")

    # Power of the top counts each tile copy only with the tile's own run on the same layout
    if arguments.levels:
        ok = status(report, "levels") == "pass"
        check.row("tile runs in the top's figures", str(status(report, "levels")), "pass", ok)
        if not ok:
            check.fail("levels", "the top's levels check did not pass, so its power leaves the tiles out")

    # Static drop at the grade's SRAM power
    drop = figure(check, figures, "ir_drop_pct")
    if drop is not None:
        ok = drop <= arguments.drop_pct
        check.row("static drop, worst rail", f"{drop:.2f}%", f"<= {arguments.drop_pct:.1f}%", ok)
        if not ok:
            check.fail("drop", f"{drop:.2f}%, over {arguments.drop_pct:.1f}%")
        if status(report, "ir") != "pass":
            check.fail("drop", f"the run's drop check did not pass ({status(report, 'ir')})")

    # Block time on the sustained workload
    if arguments.block_cycles:
        cycles = figure(check, figures, "bench_block_cycles")
        if cycles is not None:
            ok = cycles <= arguments.block_cycles
            check.row("block time", f"{cycles:.0f} cycles", f"<= {arguments.block_cycles} cycles", ok)
            if not ok:
                check.fail("block", f"{cycles:.0f} cycles, over {arguments.block_cycles}")


def main():
    parser = argparse.ArgumentParser(description="Holds one level's sign-off figures to a grade's release targets.")
    parser.add_argument("--label", required=True, help="level and grade, for the lines printed")
    parser.add_argument("--report", required=True, help="report.json of the level's whole sign-off run at the grade")
    parser.add_argument("--name", required=True, help="name of the sign-off configuration")
    parser.add_argument("--layout", required=True, help="final DEF of the run under check, as the report names it")
    parser.add_argument("--period-ps", type=float, required=True, help="the grade's core clock period")
    parser.add_argument("--margin-ps", type=float, required=True, help="least setup and hold slack")
    parser.add_argument("--power-mw", type=float, required=True)
    parser.add_argument("--drop-pct", type=float, required=True)
    parser.add_argument("--block-cycles", type=int, default=0)
    parser.add_argument("--levels", action="store_true", help="the level holds hardened blocks")
    parser.add_argument("--expect-fail", default="", help="reasons that a bad input must give, and no others")
    arguments = parser.parse_args()

    check = Check(arguments.label)
    try:
        report = json.loads(Path(arguments.report).read_text())
        if not isinstance(report, dict):
            raise ValueError("not a JSON object")
        for key, kind in (("name", str), ("verdict", str), ("figures", dict), ("checks", dict), ("inputs", dict)):
            if not isinstance(report.get(key), kind):
                raise ValueError(f"no {key}")
    except (OSError, ValueError) as error:
        check.fail("unreadable", f"{arguments.report}: {error}")
    else:
        if report["name"] != arguments.name:
            check.fail("name", f"{arguments.report} is the run of {report['name']}, not of {arguments.name}")
        else:
            judge(check, report, arguments)

    found = set(check.failures)
    if arguments.expect_fail:
        expected = set(arguments.expect_fail.split(","))
        if found != expected:
            print(f"grade figures: {check.label}: FAIL the bad input gave {sorted(found)}, not {sorted(expected)}")
            return 1
        print(f"grade figures: {check.label}: PASS the bad input failed {sorted(expected)} as it should")
        return 0
    if found:
        print(f"grade figures: {check.label}: FAIL {len(check.failures)} failures")
        return 1
    print(f"grade figures: {check.label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
