#!/usr/bin/env python3
# Cases of the grade figure check
import copy
import hashlib
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[3] / "scripts" / "grade_figures.py"

# A sign-off report of the tile at 800 ps that meets every target, with the figures the check reads
GOOD = {
    "version": "test",
    "name": "ags_tile_1250",
    "top": "ags_tile",
    "verdict": "PASS",
    "release": False,
    "not_run": [],
    "figures": {
        "period_ns": 0.8,
        "setup_slack_func_SS_ns": 0.0121,
        "setup_slack_shift_SS_ns": 5.21,
        "hold_slack_func_FF_ns": 0.0069,
        "hold_slack_shift_FF_ns": 0.0069,
        "power_mw": 10.74,
        "ir_drop_pct": 0.74,
        "bench_block_cycles": 2048.0,
    },
    "checks": {"power": {"status": "pass"}, "ir": {"status": "pass"}, "levels": {"status": "pass"}},
    "inputs": {},
}
TILE = ["--name", "ags_tile_1250", "--period-ps", "800", "--margin-ps", "5", "--power-mw", "11.3",
        "--drop-pct", "1.0"]
SHARD = ["--name", "ags_tile_1250", "--period-ps", "800", "--margin-ps", "5", "--power-mw", "190",
         "--drop-pct", "2.0", "--block-cycles", "2048", "--levels"]


def changed(path, value):
    """The good report with one entry, named by its path of keys, set to value or removed (None)."""
    report = copy.deepcopy(GOOD)
    *parents, key = path
    place = report
    for parent in parents:
        place = place[parent]
    if value is None:
        del place[key]
    else:
        place[key] = value
    return report


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    layout = folder / "ags_tile.final.def"
    layout.write_text("VERSION 5.8 ;\nDESIGN ags_tile ;\nEND DESIGN\n")
    GOOD["inputs"][str(layout)] = hashlib.sha256(layout.read_bytes()).hexdigest()
    other = folder / "other.final.def"
    other.write_text("VERSION 5.8 ;\nDESIGN ags_tile ;\nEND DESIGN\n")

    cases = [
        ("good tile", GOOD, TILE, ""),
        ("good top", GOOD, SHARD, ""),
        ("power over the bound", changed(("figures", "power_mw"), 11.31), TILE, "power"),
        ("power check failed", changed(("checks", "power", "status"), "fail"), TILE, "power"),
        ("setup under the margin", changed(("figures", "setup_slack_func_SS_ns"), 0.0049), TILE, "setup"),
        ("hold under the margin in shift mode", changed(("figures", "hold_slack_shift_FF_ns"), 0.003), TILE, "hold"),
        ("report of the other grade", changed(("figures", "period_ns"), 0.889), TILE, "period"),
        ("drop over the bound", changed(("figures", "ir_drop_pct"), 1.02), TILE, "drop"),
        ("drop check failed", changed(("checks", "ir", "status"), "fail"), TILE, "drop"),
        ("top without the tiles' runs", changed(("checks", "levels", "status"), "fail"), SHARD, "levels"),
        ("block time over 2,048 cycles", changed(("figures", "bench_block_cycles"), 2049.0), SHARD, "block"),
        ("figure missing", changed(("figures", "hold_slack_shift_FF_ns"), None), TILE, "missing"),
        ("figure not a number", changed(("figures", "power_mw"), "10.7"), TILE, "missing"),
        ("partial run", changed(("not_run",), ["drc", "lvs"]), TILE, "partial"),
        ("report of another configuration", changed(("name",), "ags_tile"), TILE, "name"),
        ("report without figures", changed(("figures",), None), TILE, "unreadable"),
    ]
    failures = 0
    for index, (title, report, options, expected) in enumerate(cases):
        path = folder / f"case_{index}.json"
        path.write_text(json.dumps(report, indent=1))
        failures += run(title, [*options, "--report", str(path), "--layout", str(layout)], expected, folder)

    # Reports that do not fit the layout or cannot be read
    good = folder / "good.json"
    good.write_text(json.dumps(GOOD, indent=1))
    failures += run("run on another layout", [*TILE, "--report", str(good), "--layout", str(other)], "stale", folder)
    (folder / "broken.json").write_text(json.dumps(GOOD)[:-20])
    failures += run("broken report", [*TILE, "--report", str(folder / "broken.json"), "--layout", str(layout)],
                    "unreadable", folder)
    failures += run("missing report", [*TILE, "--report", str(folder / "none.json"), "--layout", str(layout)],
                    "unreadable", folder)
    layout.write_text("VERSION 5.8 ;\nDESIGN ags_tile ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")
    failures += run("layout changed since the run", [*TILE, "--report", str(good), "--layout", str(layout)], "stale",
                    folder)

    if failures:
        print(f"grade figures test: FAIL {failures} cases")
        return 1
    print("grade figures test: every case gave its verdict")
    return 0


def run(title, arguments, expected, folder):
    options = ["--label", title, *arguments]
    if expected:
        options += ["--expect-fail", expected]
    result = subprocess.run([sys.executable, str(SCRIPT), *options], capture_output=True, text=True)
    (folder / f"{title.replace(' ', '_')}.log").write_text(result.stdout + result.stderr)
    ok = result.returncode == 0
    print(f"grade figures test: {title}: {'fails for ' + expected if expected else 'passes'}, "
          f"{'as it should' if ok else 'WRONG'}")
    if not ok:
        print(result.stdout + result.stderr)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
