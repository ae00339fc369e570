#!/usr/bin/env python3
# Spare inventory cases
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
GOOD = HERE / "spares_good.def"
REPORT = HERE.parents[2] / "scripts" / "spare_report.py"


def say(message):
    print(f"spare cases: {message}", flush=True)


# Edits that turn the good layout into a bad one

def replace(text, old, new, count=1):
    if text.count(old) != count:
        raise SystemExit(f"spare cases: expected {count} of {old!r} in the good case, found {text.count(old)}")
    return text.replace(old, new)


def move_pin(text, pin, target):
    """Moves ( INSTANCE PIN ) from its net to net target."""
    text = replace(text, f" {pin}", "", 1)
    return replace(text, f"    - {target} (", f"    - {target} {pin} (")


def drop_component(text, name):
    lines = [line for line in text.splitlines() if not line.startswith(f"    - {name} ")]
    text = "\n".join(lines) + "\n"
    text = re.sub(rf" \( {name} \w+ \)", "", text)
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    return replace(text, f"COMPONENTS {count} ;", f"COMPONENTS {count - 1} ;")


def shift_cluster(text, number, dx):
    def shift(match):
        return f"{match.group(1)}( {int(match.group(2)) + dx} {match.group(3)} )"
    return re.sub(rf"^(    - tile_spare_{number}_\w+ .*?\+ FIXED )\( (\d+) (\d+) \)", shift, text, flags=re.M)


def gate_output(text):
    return replace(text, "( u_inv Y )", "( tile_spare_001_inv_1 Y )")


def flop_output(text):
    text = replace(text, " ( u_and A ) ( tile_spare_002_flop_0 SI )", " ( tile_spare_002_flop_0 SI )")
    return replace(text, "( hold2 Y ) ( output1 A )", "( hold2 Y ) ( output1 A ) ( u_and A )")


# Spares used by an ECO: each input taken off the tie net, the output driving logic

def used_gate(text):
    """The spare inverter takes u_inv's place, from in_b to n3."""
    return gate_output(move_pin(text, "( tile_spare_001_inv_1 A )", "in_b"))


def used_nand(text):
    """The spare NAND2 takes u_nand's place, from in_a and in_b to n1."""
    text = move_pin(text, "( tile_spare_001_nand2_0 A )", "in_a")
    text = move_pin(text, "( tile_spare_001_nand2_0 B )", "in_b")
    return replace(text, "( u_nand Y )", "( tile_spare_001_nand2_0 Y )")


def used_flop(text):
    """The spare flop registers n1, and its QN drives u_and/B beside the chain."""
    text = move_pin(text, "( tile_spare_002_flop_0 D )", "n1")
    return move_pin(text, "( u_and B )", "chain_7")


USED_CSV = """# Used spare cells of the case's ECO
instance,cluster,master,function,register
tile_spare_001_inv_1,001,INVx1_ASAP7_75t_R,"in_b inverted, in place of u_inv",
tile_spare_002_flop_0,002,SDFHx1_ASAP7_75t_R,n1 delayed one cycle,u_ctrl.state_delayed
"""


# Cases: name, edit, extra options, used list (names, or the text of a CSV list), expected faults as
# (category, text in the message)
# Each bad input holds one fault, and fails on it alone unless the fault brings its consequence with
# it: a missing driver floats every load, a cut cluster leaves a hole, an open QN leaves the next
# SI undriven, and a used gate left off the list is both off its tie net and driving logic.
CASES = [
    ("good", None, [], None, []),
    ("floating_input", lambda text: replace(text, " ( tile_spare_001_nor2_0 B )", ""), [], None,
     [("floating", "tile_spare_001_nor2_0/B has no net")]),
    ("floating_undriven", lambda text: replace(text, "( tile_spare_000_tiehi H ) ", ""), [], None,
     [("floating", "tile_spare_000_nand2_0/A is on net tile_spare_000_high, which has no driver"),
      ("tie", "tile_spare_000_tiehi/H is on net none")]),
    ("gate_output", gate_output, [], None,
     [("output", "tile_spare_001_inv_1/Y drives 1 pin on net n3 (u_data.bits[3]$_DFF_P_/D)")]),
    ("tie_output", lambda text: move_pin(text, "( u_data.bits\\[3\\]$_DFF_P_ D )", "tile_spare_002_low"),
     [], None,
     [("output", "tile_spare_002_tielo/L drives 1 pin outside its cluster")]),
    ("flop_output", flop_output, [], None,
     [("chain", "tile_spare_002_flop_1/QN reaches hold2 > u_and/A, which is not the scan chain")]),
    ("flop_data", lambda text: move_pin(text, "( tile_spare_000_flop_1 D )", "n1"), [], None,
     [("flop", "tile_spare_000_flop_1/D is on net n1")]),
    ("flop_enable_tie",
     lambda text: move_pin(text, "( tile_spare_001_flop_0 SE )", "tile_spare_001_low"), [], None,
     [("flop", "tile_spare_001_flop_0/SE is on net tile_spare_001_low, which a tie cell drives")]),
    ("flop_unstitched", lambda text: replace(text, "( tile_spare_002_flop_0 QN ) ", ""), [], None,
     [("chain", "tile_spare_002_flop_0/QN has no net"),
      ("floating", "tile_spare_002_flop_1/SI is on net chain_7, which has no driver")]),
    ("cluster_missing", lambda text: drop_component(text, "tile_spare_002_oai21"), [], None,
     [("cluster", "cluster 002 has no oai21"), ("distance", "from the nearest full cluster")]),
    ("cluster_kind", lambda text: replace(text, "tile_spare_000_buf BUFx2_ASAP7_75t_R", "tile_spare_000_buf INVx1_ASAP7_75t_R"),
     [], None,
     [("cluster", "tile_spare_000_buf is INVx1_ASAP7_75t_R, not a BUF cell"), ("distance", "u_ctrl.state[0]$_DFF_P_")]),
    ("distance", lambda text: shift_cluster(text, "002", -48600), [], None,
     [("distance", "output1 is 45.063 um from the nearest full cluster (001), over 25.000 um")]),
    ("not_fixed", lambda text: replace(text, "tile_spare_001_aoi21 AOI21x1_ASAP7_75t_R + FIXED",
                                       "tile_spare_001_aoi21 AOI21x1_ASAP7_75t_R + PLACED"), [], None,
     [("fixed", "tile_spare_001_aoi21 is PLACED, not FIXED")]),
    ("no_cluster", None, ["--level", "top", "--scan-out", "scan_out"], None,
     [("cluster", "no spare cluster (top_spare_NNN_ROLE)")]),
    ("unparsed_pin", lambda text: replace(text, "- n1 ( u_nand Y )", "- n1 ( u_nand Y ) u_stray"), [], None,
     [("unreadable", "unreadable pin of net n1: u_stray")]),
    ("unparsed_attribute", lambda text: replace(text, "( hold1 A ) + USE SIGNAL", "( hold1 A ) + SHORTED chain_2"),
     [], None, [("unreadable", "unknown net attribute: + SHORTED")]),
    ("unparsed_section", lambda text: replace(text, "END DESIGN", "STRIPES 1 ;\n    - s0 ;\nEND STRIPES\nEND DESIGN"),
     [], None, [("unreadable", "unknown statement STRIPES")]),
    ("unparsed_count", lambda text: replace(text, "COMPONENTS 57 ;", "COMPONENTS 58 ;"), [], None,
     [("unreadable", "COMPONENTS declares 58 entries and holds 57")]),
    ("unparsed_master", lambda text: replace(text, "u_nand NAND2x1_ASAP7_75t_R", "u_nand NAND2x9_ASAP7_75t_R"), [], None,
     [("unreadable", "no LEF holds NAND2x9_ASAP7_75t_R")]),
    ("truncated", lambda text: text[:text.index("    - chain_4")], [], None,
     [("unreadable", "ends without END DESIGN")]),
    ("used_hole", used_gate, [], ["tile_spare_001_inv_1"],
     [("distance", "u_inv is 30.")]),
    ("used", used_gate, ["--allow-distance"], ["tile_spare_001_inv_1"], []),
    ("used_unknown", None, [], ["tile_spare_009_nand2_0"],
     [("used", "tile_spare_009_nand2_0 is on the used list but is not a spare of level tile")]),
    ("used_reported", used_gate, ["--report-distance"], ["tile_spare_001_inv_1"], []),
    ("used_gate", used_nand, ["--report-distance"], ["tile_spare_001_nand2_0"], []),
    ("used_gate_unlisted", lambda text: used_flop(used_gate(text)), ["--report-distance"], ["tile_spare_002_flop_0"],
     [("tie", "tile_spare_001_inv_1/A is on net in_b, not on its cluster's tile_spare_001_low"),
      ("output", "tile_spare_001_inv_1/Y drives 1 pin on net n3")]),
    ("used_gate_tied", None, ["--report-distance"], ["tile_spare_001_nand2_0"],
     [("used", "tile_spare_001_nand2_0/A is still on its cluster's tile_spare_001_high"),
      ("used", "tile_spare_001_nand2_0/B is still on its cluster's tile_spare_001_high"),
      ("used", "tile_spare_001_nand2_0/Y drives nothing")]),
    ("used_flop", used_flop, ["--report-distance"], ["tile_spare_002_flop_0"], []),
    ("used_flop_unloaded", lambda text: move_pin(text, "( tile_spare_002_flop_0 D )", "n1"), ["--report-distance"],
     ["tile_spare_002_flop_0"],
     [("used", "tile_spare_002_flop_0/QN reaches no pin outside the scan chain")]),
    ("used_flop_unlisted", used_flop, ["--report-distance"], None,
     [("flop", "tile_spare_002_flop_0/D is on net n1"),
      ("chain", "tile_spare_002_flop_0/QN reaches u_and/B, which is not the scan chain")]),
    ("used_csv", lambda text: used_flop(used_gate(text)), ["--report-distance"], USED_CSV, []),
    ("used_csv_master", lambda text: used_flop(used_gate(text)), ["--report-distance"],
     USED_CSV.replace("001,INVx1_ASAP7_75t_R", "001,INVx2_ASAP7_75t_R"),
     [("used", "tile_spare_001_inv_1 is INVx1_ASAP7_75t_R in the DEF, not INVx2_ASAP7_75t_R")]),
    ("used_csv_malformed", lambda text: used_flop(used_gate(text)), ["--report-distance"],
     USED_CSV.replace("n1 delayed one cycle,", "n1 delayed one cycle;"),
     [("unreadable", "4 fields, expected 5")]),
    ("used_csv_header", lambda text: used_flop(used_gate(text)), ["--report-distance"],
     USED_CSV.replace("instance,cluster,master,function,register\n", ""),
     [("unreadable", "a CSV used list must begin with the header")]),
]


def run_report(name, def_path, lefs, out, options, used_list):
    command = [sys.executable, str(REPORT), "--def", str(def_path), "--out", str(out / name)]
    if "--level" not in options:
        command += ["--level", "tile"]
    command += options
    for lef in lefs:
        command += ["--lef", lef]
    if isinstance(used_list, str):
        used_path = out / f"{name}.csv"
        used_path.write_text(used_list)
        command += ["--used", str(used_path)]
    elif used_list is not None:
        used_path = out / f"{name}.used"
        used_path.write_text("# spares used by the case's ECO\n" + "\n".join(used_list) + "\n")
        command += ["--used", str(used_path)]
    log = out / f"{name}.log"
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    summary_path = out / name / "tile_spares.json"
    if "--level" in options:
        summary_path = out / name / f"{options[options.index('--level') + 1]}_spares.json"
    summary = json.loads(summary_path.read_text()) if summary_path.exists() else None
    return result, summary


def judge(result, summary, expected):
    problems = []
    if summary is None:
        return ["no summary written"]
    faults = summary["faults"]
    found = {fault["category"] for fault in faults}
    wanted = {category for category, _ in expected}
    if expected and result.returncode != 1:
        problems.append(f"exit {result.returncode}, expected 1")
    if not expected and result.returncode != 0:
        problems.append(f"exit {result.returncode}, expected 0")
    if found != wanted:
        problems.append(f"faults {sorted(found)}, expected {sorted(wanted)}")
    for category, text in expected:
        if not any(fault["category"] == category and text in fault["message"] for fault in faults):
            problems.append(f"no {category} fault says '{text}'")
    for fault in faults:
        if not any(line.startswith(f"spares: FAIL {fault['category']}: {fault['message']}")
                   for line in result.stdout.splitlines()):
            problems.append(f"fault not printed: {fault['message']}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Runs the spare inventory on the good case and its bad copies.")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files")
    parser.add_argument("--out", required=True, help="folder for the cases and their reports")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    good_text = GOOD.read_text()

    passed = failed = 0
    summaries = {}
    for name, edit, options, used_list, expected in CASES:
        def_path = GOOD
        if edit is not None:
            def_path = out / f"{name}.def"
            def_path.write_text(edit(good_text))
        result, summary = run_report(name, def_path, arguments.lef, out, options, used_list)
        summaries[name] = summary
        problems = judge(result, summary, expected)
        if problems:
            failed += 1
            say(f"{name}: FAILED: {'; '.join(problems)} (log {out / name}.log)")
        else:
            passed += 1
            verdict = "passes" if not expected else "fails on " + ", ".join(sorted({c for c, _ in expected}))
            say(f"{name}: {verdict} as it should")

    # Coverage after the ECO must be a figure, lower than the base layout's
    good, used = summaries.get("good"), summaries.get("used")
    problems = []
    if not good or not used or "coverage" not in used:
        problems.append("no coverage figures")
    else:
        before, after = good["coverage"]["share_percent"], used["coverage"]["share_percent"]
        say(f"coverage by full clusters: {before:.2f}% before the ECO, {after:.2f}% after")
        if not after < before:
            problems.append(f"coverage after the ECO {after:.2f}% is not below {before:.2f}%")
        if used["clusters"]["full"] != good["clusters"]["full"] - 1:
            problems.append("the used spare's cluster still counts as full")
        if not any("allowed after the ECO" in note for note in used["notes"]):
            problems.append("the allowed distance is not noted")
    if problems:
        failed += 1
        say(f"used_coverage: FAILED: {'; '.join(problems)}")
    else:
        passed += 1
        say("used_coverage: lower after the ECO, and noted, as it should")

    # With the distance reported, the report must say that it is not judged, and still give the figures
    reported = summaries.get("used_reported")
    problems = []
    text_path = out / "used_reported" / "tile_spares.txt"
    if not reported or "coverage" not in reported or not text_path.exists():
        problems.append("no report")
    else:
        if reported["distance_judged"]:
            problems.append("the summary says that the distance was judged")
        if not used or reported["coverage"]["share_percent"] != used["coverage"]["share_percent"]:
            problems.append("the coverage differs from that of the run with --allow-distance")
        if not any(note.startswith("reported, not judged: u_inv is 30.") for note in reported["notes"]):
            problems.append("the largest distance is not noted as reported")
        if "The distance is reported, not judged." not in text_path.read_text():
            problems.append("the text report does not say that the distance is not judged")
        if reported["used_connected"] != 1:
            problems.append(f"{reported['used_connected']} used spares judged connected, expected 1")
    if problems:
        failed += 1
        say(f"used_reported_text: FAILED: {'; '.join(problems)}")
    else:
        passed += 1
        say(f"used_reported_text: coverage {reported['coverage']['share_percent']:.2f}% and largest distance "
            f"{reported['distance']['distance_um']:.3f} um reported, not judged, as it should")

    # Nearest unused spares, each request taking another
    requests = ["--nearest", "nand2", "44", "3", "--nearest", "nand2", "44", "3", "--nearest", "flop", "0", "0"]
    checks = [
        ("nearest", None, None, ["tile_spare_001_nand2_0", "tile_spare_001_nand2_1", "tile_spare_000_flop_0"]),
        ("nearest_used", used_nand, ["tile_spare_001_nand2_0"],
         ["tile_spare_001_nand2_1", "tile_spare_000_nand2_1", "tile_spare_000_flop_0"]),
    ]
    for name, edit, used_list, wanted in checks:
        options = requests + (["--allow-distance"] if used_list else [])
        def_path = GOOD
        if edit is not None:
            def_path = out / f"{name}.def"
            def_path.write_text(edit(good_text))
        result, _ = run_report(name, def_path, arguments.lef, out, options, used_list)
        answers = [line.split()[2] for line in result.stdout.splitlines() if line.startswith("nearest: ")]
        if result.returncode == 0 and answers == wanted:
            passed += 1
            say(f"{name}: {', '.join(answers)} as it should")
        else:
            failed += 1
            say(f"{name}: FAILED: exit {result.returncode}, answers {answers}, expected {wanted}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
