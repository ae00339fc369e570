#!/usr/bin/env python3
# Flat timing and clock check
import argparse
import json
import math
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
ERROR_LINE = re.compile(r"^\[ERROR|^Error:")
# Bound of the pending row flat:neighbour, such as "capture tile early by at most 25.2 ps at SS: cause"
NEIGHBOUR_BOUND = re.compile(r"capture tile (early|late) by at most (\d+(?:\.\d+)?) ps at (SS|FF): \S")
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
LEFT_OUT_REASON = ("the spares' tie cells drive constants, which start no timed path, and the extraction gives "
                   "their nets no parasitics")


class Check:
    def __init__(self):
        self.rows = []
        self.paths = []
        self.reasons = {}
        self.figures = {}
        self.notes = []
        self.pending = {}
        self.bounds = {}

    def row(self, name, where, figure, limit="", ok=True):
        self.rows.append((name, where, str(figure), limit, "pass" if ok else "FAIL"))

    def path(self, where, kind, slack, start, end):
        self.paths.append(f"{where:<11} {kind:<5} {float(slack):8.1f} ps  {start} -> {end}")

    def fail(self, reason, message, covered=True):
        """covered is False for a miss that the bound of its pending row does not take."""
        self.reasons.setdefault(reason, []).append((message, covered))

    def is_open(self, reason, covered):
        return reason in self.pending and covered

    def failing(self):
        return {reason for reason, misses in self.reasons.items()
                if any(not self.is_open(reason, covered) for _, covered in misses)}


def read_figures(folder):
    figures = {}
    paths = []
    path = folder / "figures.txt"
    if not path.exists():
        return None, paths
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "path":
            paths.append(words[1:])
        else:
            figures[words[0]] = words[1:]
    return figures, paths


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def midway(early, late):
    early, late = number(early), number(late)
    return (early + late) / 2 if early is not None and late is not None else None


def read_arrivals(path):
    """{pin: (clock, kind, level, arrival or None)}, each arrival midway between early and late."""
    arrivals = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            pin, clock, kind, level, early, late = line.rstrip("\n").split("\t")
            arrivals[pin] = (clock, kind, level, midway(early, late))
    return arrivals


def read_paths(path):
    """Launch and capture clock pins of every path in a JSON timing report."""
    text = path.read_text()
    start = text.find("{")
    if start < 0:
        return []
    pairs = []
    for check in json.loads(text[start:]).get("checks", []):
        source = check.get("source_clock_path") or []
        target = check.get("target_clock_path") or []
        if source and target:
            pairs.append((source[-1]["pin"], target[-1]["pin"]))
    return pairs


def session(check, folder, label):
    """Log and completion of one session; its figures, or None if it did not finish."""
    log = folder / "session.log"
    if log.exists():
        errors = [line for line in log.read_text(errors="replace").splitlines() if ERROR_LINE.match(line)]
        for line in errors[:5]:
            check.fail("error", f"{label}: {line}")
    else:
        check.fail("error", f"{label}: no log {log}")
    figures, _ = read_figures(folder)
    if figures is None:
        check.fail("error", f"{label}: no figures in {folder}")
        return None
    if "missing" in figures:
        check.fail("missing", f"{label}: {' '.join(figures['missing'])}")
    if figures.get("complete") != ["1"]:
        check.fail("error", f"{label}: the session stopped before its end")
        return None
    return figures


def inputs(check, root, folders, unannotated_top):
    """Links and parasitics, one row a figure over every session."""
    done = {label: figures for label, figures in folders.items() if figures}
    if not done:
        return
    sessions = "every session" if len(done) > 1 else next(iter(done))
    unlinked = {label: int(figures["unlinked"][0]) for label, figures in done.items()}
    check.row("unlinked instances", sessions, " ".join(map(str, unlinked.values())), "0", not any(unlinked.values()))
    tile = {label: int(figures["unannotated_tile"][0]) for label, figures in done.items()}
    check.row("unannotated drivers, tiles", sessions, " ".join(map(str, tile.values())), "0", not any(tile.values()))
    top = {label: figures["unannotated_top"][0] for label, figures in done.items()}
    counted = {label: int(value) for label, value in top.items() if value != "-"}
    check.row("unannotated drivers, top", sessions, " ".join(top.values()), f"<= {unannotated_top}",
              all(value <= unannotated_top for value in counted.values()))
    left_out(check, root, done)
    for label in done:
        folder = root / label.replace(" ", "_")
        if unlinked[label]:
            check.fail("unlinked", f"{label}: {unlinked[label]} instances, listed in {folder / 'unlinked.txt'}")
        if tile[label]:
            check.fail("unannotated", f"{label}: {tile[label]} drivers in the tiles, listed in {folder / 'unannotated.txt'}")
        if counted.get(label, 0) > unannotated_top:
            check.fail("unannotated", f"{label}: {counted[label]} drivers in the top, listed in {folder / 'unannotated.txt'}")


def left_out(check, root, done):
    """Spare tie nets that the sessions left out of the unannotated count by name, with the reason."""
    patterns = {" ".join(figures.get("left_out_patterns", [])) for figures in done.values()}
    if patterns == {""}:
        return
    if len(patterns) > 1:
        check.fail("error", f"the sessions left out different nets: {sorted(patterns)}")
        return
    counts = {label: int(figures["left_out"][0]) for label, figures in done.items()}
    sessions = "every session" if len(done) > 1 else next(iter(done))
    check.row("tie nets left out", sessions, " ".join(map(str, counts.values())))
    first = next(iter(done)).replace(" ", "_")
    if any(counts.values()):
        check.notes.append(f"LEFT OUT: {max(counts.values())} drivers of tie nets named {patterns.pop()} are not "
                           f"counted as unannotated, because {LEFT_OUT_REASON}; listed in "
                           f"{root / first / 'left_out.txt'}")
    else:
        check.notes.append(f"LEFT OUT: no driver, since every tie net named {patterns.pop()} is annotated; the "
                           f"option can be dropped for this layout")


def period(check, folders, expected):
    """The core clock period that the functional sessions read, against the grade's."""
    wanted = number(expected) if expected else None
    for label, figures in folders.items():
        if figures is None or not label.endswith("func"):
            continue
        found = number(figures.get("core_period", ["-"])[0])
        ok = wanted is not None and found is not None and abs(found - wanted) < 0.5
        check.row("core_clk period", label, f"{figures.get('core_period', ['-'])[0]} ps",
                  f"= {expected} ps" if expected else "no grade", ok)
        if not ok:
            check.fail("period", f"{label}: the constraints give core_clk {figures.get('core_period', ['none'])[0]} ps, "
                       f"the grade {expected or 'no period'}")


def timing(check, root, folders, margin):
    """Setup at the slow corner and hold at the fast corner, in every mode."""
    for label, figures in folders.items():
        if figures is None:
            continue
        corner, mode = label.split()
        name = "setup" if corner == "slow" else "hold"
        worst = figures[f"{name}_wns"][0]
        slack = number(worst)
        ok = slack is not None and slack >= margin
        check.figures[f"{name}_{mode}"] = slack
        check.row(f"{name} WNS", label, f"{worst} ps (TNS {figures[name + '_tns'][0]})", f">= {margin:g}", ok)
        if not ok:
            check.fail(name, f"{label}: worst {name} slack {worst} ps")
        _, paths = read_figures(root / f"{corner}_{mode}")
        ranked = sorted((path for path in paths if number(path[1]) is not None), key=lambda path: float(path[1]))
        for kind, slack, start, end in ranked[:3]:
            check.path(label, kind, slack, start, end)


def spread_row(check, name, label, times):
    check.row(name, label, f"{min(times):.1f} to {max(times):.1f} ps, {len(times)} pins")


def clock(check, root, folders, limits):
    """Arrival, skew and insertion of the functional clocks at every sink of the hierarchy."""
    for corner in CORNERS:
        label = f"{corner} func"
        if folders.get(label) is None:
            continue
        folder = root / f"{corner}_func"
        arrivals = read_arrivals(folder / "clock_arrivals.tsv")
        falling = int(folders[label]["falling_edge_sinks"][0])
        if falling:
            check.fail("clock", f"{label}: {falling} falling-edge clock pins, whose arrival is not measured")
        others = sorted({value[0] for value in arrivals.values()} - {"core_clk", "axi_clk"})
        if others:
            check.fail("clock", f"{label}: clock pins reached by {others}")
        unknown = [pin for pin, value in arrivals.items() if value[3] is None]
        if unknown:
            check.fail("clock", f"{label}: {len(unknown)} clock pins without an arrival, first {unknown[0]}")
        core = {pin: value[3] for pin, value in arrivals.items() if value[0] == "core_clk" and value[3] is not None}
        divided = {pin: value[3] for pin, value in arrivals.items() if value[0] == "axi_clk" and value[3] is not None}
        if not core or not divided:
            check.fail("clock", f"{label}: no core_clk or axi_clk sinks")
            continue

        # Each part of the hierarchy
        parts = {"top registers": [], "SRAMs": [], "tile registers": []}
        copies = {}
        for pin, time in core.items():
            clock_name, kind, level, _ = arrivals[pin]
            if kind == "sram":
                parts["SRAMs"].append(time)
            elif level == "top":
                parts["top registers"].append(time)
            else:
                parts["tile registers"].append(time)
                copies.setdefault(level, []).append(time)
        for part, times in parts.items():
            if times:
                spread_row(check, f"core_clk arrival, {part}", label, times)
        if copies:
            means = {level: sum(times) / len(times) for level, times in copies.items()}
            check.row("tile register mean, by copy", label, " ".join(f"{means[level]:.1f}" for level in sorted(means)) + " ps")
        spread_row(check, "axi_clk arrival, registers", label, list(divided.values()))

        # Skew over every core_clk sink of the hierarchy
        low = min(core, key=core.get)
        high = max(core, key=core.get)
        skew = core[high] - core[low]
        check.figures[f"skew_{corner}"] = round(skew, 1)
        check.row("core_clk skew, every sink", label, f"{skew:.1f} ps", f"<= {limits.skew:g}", skew <= limits.skew)
        if skew > limits.skew:
            check.fail("skew", f"{label}: {skew:.1f} ps from {low} to {high}")

        # Insertion, the latest arrival of each clock
        insertion = core[high]
        divided_insertion = max(divided.values())
        check.figures[f"insertion_{corner}"] = round(insertion, 1)
        check.figures[f"divided_{corner}"] = round(divided_insertion, 1)
        check.row("core_clk insertion, latest", label, f"{insertion:.1f} ps", f"<= {limits.insertion:g}",
                  insertion <= limits.insertion)
        check.row("axi_clk insertion, latest", label, f"{divided_insertion:.1f} ps", f"<= {limits.divided:g}",
                  divided_insertion <= limits.divided)
        if insertion > limits.insertion:
            check.fail("insertion", f"{label}: core_clk reaches {high} at {insertion:.1f} ps")
        if divided_insertion > limits.divided:
            check.fail("divided", f"{label}: axi_clk reaches a register at {divided_insertion:.1f} ps")

        # Tile clock pins
        tile_pins = {}
        with open(folder / "tile_clock_pins.tsv") as handle:
            next(handle)
            for line in handle:
                tile, early, late = line.rstrip("\n").split("\t")
                tile_pins[tile] = midway(early, late)
        check.row("tile clock pins", label, " ".join(
            f"{time:.1f}" if time is not None else "-" for time in tile_pins.values()) + " ps")

        # Neighbours: capture arrival in tile t+1 less launch arrival in tile t, on every path between them
        # Both signs of each pair are judged, since a pair may hold an early and a late capture.
        tiles = list(tile_pins)
        extremes = []
        beyond = False
        for west, east in zip(tiles, tiles[1:]):
            path = folder / f"neighbour_{west}.json"
            differences = []
            for launch, capture in read_paths(path) if path.exists() else []:
                if arrivals.get(launch, (0, 0, 0, None))[3] is not None and arrivals.get(capture, (0, 0, 0, None))[3] is not None:
                    differences.append(arrivals[capture][3] - arrivals[launch][3])
            if not differences:
                check.fail("clock", f"{label}: no timed path from {west} to {east}")
                continue
            low, high = min(differences), max(differences)
            extremes.append(f"{low:+.1f}" if low == high else f"{low:+.1f}/{high:+.1f}")
            for direction, size in (("early", -low), ("late", high)):
                if size > limits.neighbour:
                    beyond = True
                    covered, note = neighbour_bound(check, corner, direction, size)
                    check.fail("neighbour", f"{label}: {west} to {east} capture tile {direction} by {size:.1f} ps "
                               f"over {len(differences)} paths{note}", covered)
        if extremes:
            check.row("neighbour skew, each pair", label, " ".join(extremes) + " ps", f"<= {limits.neighbour:g}",
                      not beyond)


def neighbour_bound(check, corner, direction, size):
    """Whether the pending row's bound takes a neighbour miss, with the reason."""
    if "neighbour" not in check.bounds:
        return True, ""
    accepted, largest, named = check.bounds["neighbour"]
    if direction != accepted:
        return False, f", and the pending row takes the capture tile {accepted} only"
    if CORNER_NAMES[corner] != named:
        return False, f", and the pending row takes {named} only"
    if size > largest:
        return False, f", beyond the pending row's {largest:g} ps"
    return True, f", within the pending row's {largest:g} ps"


# Clock figures held to a reference run, with their names in the summary
COMPARED = (("skew_slow", "core_clk skew", "slow func"), ("skew_fast", "core_clk skew", "fast func"),
            ("insertion_slow", "core_clk insertion", "slow func"), ("divided_slow", "axi_clk insertion", "slow func"))


def compare(check, reference_path, within):
    """Skew and insertion against those of a reference run, each within a bound either way."""
    try:
        reference = json.loads(Path(reference_path).read_text())
    except (OSError, ValueError) as error:
        check.fail("reference", f"cannot read the reference figures {reference_path}: {error}")
        return
    for key, name, label in COMPARED:
        now, before = check.figures.get(key), reference.get(key)
        if now is None or not isinstance(before, (int, float)):
            check.fail("reference", f"{label}: no {name} {'in this run' if now is None else 'in ' + reference_path}")
            continue
        moved = now - before
        ok = abs(moved) <= within
        check.row(f"{name}, against reference", label, f"{now:.1f} ps (reference {before:.1f}, {moved:+.1f})",
                  f"within {within:g}", ok)
        if not ok:
            check.fail("moved", f"{label}: {name} {now:.1f} ps against {before:.1f} ps in {reference_path}")


def write_summary(check, path, title, estimate):
    heading = ("check", "session", "figure", "limit")
    widths = [max(len(row[column]) for row in check.rows + [heading]) for column in range(4)]
    lines = [title]
    if estimate:
        lines.append(f"ESTIMATE: {estimate}")
    lines.extend(check.notes)
    lines.append("")
    lines.append("  ".join(word.ljust(width) for word, width in zip(heading, widths)) + "  result")
    for row in check.rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[4])
    if check.paths:
        lines.append("")
        lines.append("worst paths (session, check, slack, start -> end)")
        lines.extend(check.paths)
    lines.append("")
    for reason, misses in sorted(check.reasons.items()):
        for message, covered in misses:
            if check.is_open(reason, covered):
                lines.append(f"OPEN {reason}: {message} (pending: {check.pending[reason]})")
            else:
                lines.append(f"FAIL {reason}: {message}")
    if not check.failing():
        lines.append("OPEN, every miss on the pending list" if check.reasons else "PASS")
    text = "\n".join(lines) + "\n"
    Path(path).write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the sessions, one CORNER_MODE folder each")
    parser.add_argument("--checks", default="timing,clock")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--title", default="Flat timing")
    parser.add_argument("--skew", type=float, required=True)
    parser.add_argument("--neighbour", type=float, required=True)
    parser.add_argument("--insertion", type=float, required=True)
    parser.add_argument("--divided", type=float, required=True)
    parser.add_argument("--unannotated-top", type=int, required=True)
    parser.add_argument("--margin", type=float, default=0.0, help="least setup and hold slack, ps")
    parser.add_argument("--period", default="", help="core clock period of the grade, ps")
    parser.add_argument("--reference", default="", help="figures of a reference run, for skew and insertion")
    parser.add_argument("--within", type=float, default=2.0, help="largest move from the reference, ps")
    parser.add_argument("--pending", default="",
                        help="open items, one 'flat:REASON reason' row each; other rows are left alone")
    parser.add_argument("--expect-fail", default="",
                        help="reasons that a bad input must give, all of them and no others")
    args = parser.parse_args()

    root = Path(args.run)
    checks = set(args.checks.split(","))
    check = Check()
    if args.pending:
        for line in Path(args.pending).read_text().splitlines():
            words = line.split(None, 1)
            if words and words[0].startswith("flat:"):
                if len(words) < 2:
                    print(f"flat check: FAIL the pending row '{line}' gives no reason")
                    return 1
                reason, text = words[0][len("flat:"):], words[1].strip()
                bound = NEIGHBOUR_BOUND.match(text)
                if reason == "neighbour" and not bound:
                    check.fail("pending", f"the row flat:neighbour in {args.pending} gives no bound that the check "
                               "reads, such as 'capture tile early by at most 25.2 ps at SS: cause'")
                    continue
                if bound and reason != "neighbour":
                    check.fail("pending", f"the row flat:{reason} in {args.pending} gives a bound, which the check "
                               "holds for neighbour skew only")
                    continue
                if bound:
                    check.bounds[reason] = (bound[1], float(bound[2]), bound[3])
                check.pending[reason] = text
    modes = MODES if "timing" in checks else ("func",)
    folders = {}
    for corner in CORNERS:
        for mode in modes:
            label = f"{corner} {mode}"
            folders[label] = session(check, root / f"{corner}_{mode}", label)

    estimate = ""
    kinds = {figures["parasitics"][0] for figures in folders.values() if figures}
    if kinds - {"extracted"}:
        estimate = (f"the top's nets have {'no parasitics' if 'none' in kinds else 'placement parasitics'}, "
                    "and its clock nets are ideal up to every register, SRAM and tile clock pin")
        log = root / "estimate" / "estimate.log"
        if log.exists():
            for line in log.read_text(errors="replace").splitlines():
                if ERROR_LINE.match(line):
                    check.fail("error", f"estimate: {line}")

    inputs(check, root, folders, args.unannotated_top)
    period(check, folders, args.period)
    if "timing" in checks:
        timing(check, root, folders, args.margin)
    if "clock" in checks:
        clock(check, root, folders, args)
        if args.reference:
            compare(check, args.reference, args.within)

    # Stale rows, under which no miss is open
    for reason in sorted(check.pending):
        if any(covered for _, covered in check.reasons.get(reason, [])):
            continue
        within = "no miss falls within its bound" if reason in check.bounds else "nothing fails under it"
        check.fail("pending", f"the row flat:{reason} stands in {args.pending}, but {within}")
    print(write_summary(check, args.summary, args.title, estimate), end="")
    Path(args.summary).with_suffix(".json").write_text(json.dumps(check.figures, indent=1, sort_keys=True) + "\n")
    found = check.failing()
    if args.expect_fail:
        expected = set(args.expect_fail.split(","))
        if found != expected:
            print(f"flat check: FAIL the bad input gave {sorted(found)}, not {sorted(expected)}")
            return 1
        print(f"flat check: PASS the bad input failed {sorted(expected)} as it should")
        return 0
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
