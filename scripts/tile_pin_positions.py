#!/usr/bin/env python3
# Die positions of the tiles' west and east pins
import argparse
import csv
import hashlib
import io
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pin_table import Unreadable, natural, number, read_lef  # noqa: E402

COLUMNS = ["instance", "pin", "layer", "left", "bottom", "right", "top"]
REASONS = ("instance", "missing", "added", "moved")
PLACED = {"PLACED", "FIXED", "FIRM", "COVER"}


def say(message):
    print(f"tile-pins: {message}", flush=True)


def length(value):
    return f"{value:.3f}"


def edge_pins(abstract):
    """Signal pins with a shape on the west or east edge, each with all its shapes."""
    left, _, right, _ = abstract.die
    found = {}
    for name, pin in abstract.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if any(box[0] == left or box[2] == right for _, box in pin["shapes"]):
            found[name] = pin["shapes"]
    if not found:
        raise Unreadable(f"macro {abstract.name} has no pin on its west or east edge")
    return found


# Tile instances of the top's DEF

def read_instances(path, macro):
    """Name, location in um and orientation of every component of the macro."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no layout {path}")
    units = None
    instances = {}
    section = None
    statement = []
    with path.open() as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = number(words[3], f"{path}:{line_number}")
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                if statement:
                    raise Unreadable(f"{path}:{line_number}: component statement without its ';'")
                section = "done"
                break
            statement += words
            if statement[-1] != ";":
                continue
            add_instance(instances, statement, macro, units, f"{path}:{line_number}")
            statement = []
    if section != "done":
        raise Unreadable(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS before COMPONENTS")
    if not instances:
        raise Unreadable(f"{path}: no component of {macro}")
    return instances


def add_instance(instances, words, macro, units, where):
    if words[0] != "-" or len(words) < 4:
        raise Unreadable(f"{where}: unparsed component: {' '.join(words)}")
    if words[2] != macro:
        return
    name = words[1]
    for index, word in enumerate(words):
        if word in PLACED:
            try:
                opening, x, y, closing, orientation = words[index + 1:index + 6]
            except ValueError:
                break
            if opening != "(" or closing != ")":
                break
            if name in instances:
                raise Unreadable(f"{where}: {name} given twice")
            instances[name] = (number(x, where) / units, number(y, where) / units, orientation)
            return
    raise Unreadable(f"{where}: {name} of {macro} is not placed: {' '.join(words)}")


def on_die(box, location, size):
    """A macro rectangle placed at a DEF location and orientation, in the top's coordinates."""
    x0, y0, orientation = location
    width, height = size
    left, bottom, right, top = box
    if orientation == "N":
        corners = (left, bottom, right, top)
    elif orientation == "FN":
        corners = (width - right, bottom, width - left, top)
    elif orientation == "FS":
        corners = (left, height - top, right, height - bottom)
    elif orientation == "S":
        corners = (width - right, height - top, width - left, height - bottom)
    else:
        raise Unreadable(f"orientation {orientation} is not handled")
    return (corners[0] + x0, corners[1] + y0, corners[2] + x0, corners[3] + y0)


def positions(abstract, instances):
    """Every west and east pin shape of every instance, on the die."""
    left, bottom, right, top = abstract.die
    size = (right - left, top - bottom)
    pins = edge_pins(abstract)
    found = {}
    for instance in sorted(instances, key=natural):
        for name in sorted(pins, key=natural):
            shapes = []
            for layer, box in pins[name]:
                local = (box[0] - left, box[1] - bottom, box[2] - left, box[3] - bottom)
                shapes.append((layer, on_die(local, instances[instance], size)))
            found[(instance, name)] = sorted(shapes)
    return found, len(pins)


# Table of positions

def write_table(path, rows, lef, deff, label):
    buffer = io.StringIO()
    buffer.write(f"# Die positions of the tile's west and east pins{', ' + label if label else ''}. "
                 "Generated, do not edit.\n")
    buffer.write("# Generator: scripts/tile_pin_positions.py write\n")
    for role, source in (("Tile abstract", lef), ("Top layout", deff)):
        digest = hashlib.md5(Path(source).read_bytes()).hexdigest()
        buffer.write(f"# {role}: {source} (MD5 {digest})\n")
    buffer.write("# Lengths in um in the top's coordinates. One row per pin shape of every tile instance.\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(COLUMNS)
    for (instance, name), shapes in rows.items():
        for layer, box in shapes:
            writer.writerow([instance, name, layer] + [length(value) for value in box])
    Path(path).write_text(buffer.getvalue())


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no table {path}")
    lines = [(line_number, line) for line_number, line in enumerate(path.read_text().splitlines(), 1)
             if not line.startswith("#")]
    if not lines or lines[0][1] != ",".join(COLUMNS):
        raise Unreadable(f"{path}: the first row is not the column row {','.join(COLUMNS)}")
    rows = {}
    for (line, _), row in zip(lines[1:], csv.reader([text for _, text in lines[1:]])):
        where = f"{path}:{line}"
        if len(row) != len(COLUMNS) or not all(row[:3]):
            raise Unreadable(f"{where}: unparsed row")
        rows.setdefault((row[0], row[1]), []).append((row[2], tuple(number(value, where) for value in row[3:])))
    if not rows:
        raise Unreadable(f"{path}: no rows")
    return {key: sorted(shapes) for key, shapes in rows.items()}


# Comparison

def shape_text(shapes):
    return "; ".join(f"{layer} {' '.join(length(value) for value in box)}" for layer, box in shapes)


def compare(table, found):
    differences = {}
    shifts = []

    def differ(reason, message):
        differences.setdefault(reason, []).append(message)

    table_instances = sorted({instance for instance, _ in table}, key=natural)
    found_instances = sorted({instance for instance, _ in found}, key=natural)
    for instance in table_instances:
        if instance not in found_instances:
            differ("instance", f"{instance} is not a tile instance of the layout")
    for instance in found_instances:
        if instance not in table_instances:
            differ("instance", f"{instance} is a tile instance that the table does not hold")

    for instance in table_instances:
        if instance not in found_instances:
            continue
        old = {name: shapes for (owner, name), shapes in table.items() if owner == instance}
        new = {name: shapes for (owner, name), shapes in found.items() if owner == instance}
        for name in sorted(set(old) - set(new), key=natural):
            differ("missing", f"{instance} {name} is not on the west or east edge of the abstract")
        for name in sorted(set(new) - set(old), key=natural):
            differ("added", f"{instance} {name} is on the west or east edge but not in the table")
        offsets = Counter()
        for name in sorted(set(old) & set(new), key=natural):
            if old[name] != new[name]:
                differ("moved", f"{instance} {name}: {shape_text(new[name])}, in the table {shape_text(old[name])}")
                if len(old[name]) == len(new[name]):
                    offsets[tuple(length(after[1][index] - before[1][index])
                                  for before, after in zip(old[name], new[name]) for index in (0, 1))] += 1
        for offset, count in offsets.most_common(3):
            shifts.append(f"{instance}: {count} pin{'' if count == 1 else 's'} moved by ({', '.join(offset[:2])}) um")
    return differences, shifts


def check(args):
    lines = []

    def report(message):
        lines.append(message)
        say(message)

    try:
        say(f"reading {args.table}, {args.abstract} and {args.layout}")
        table = read_table(args.table)
        abstract = read_lef(args.abstract)
        instances = read_instances(args.layout, abstract.name)
        found, count = positions(abstract, instances)
    except (Unreadable, OSError, UnicodeDecodeError, ArithmeticError) as error:
        report(f"FAIL: cannot check: {error}")
        status = 2
    else:
        report(f"table: {len(table)} pins of {len({instance for instance, _ in table})} instances")
        report(f"abstract: {abstract.name}, {length(abstract.die[2] - abstract.die[0])} x "
               f"{length(abstract.die[3] - abstract.die[1])} um, {count} pins on the west and east edges")
        for name in sorted(instances, key=natural):
            x, y, orientation = instances[name]
            report(f"layout: {name} at ({length(x)}, {length(y)}) {orientation}")
        differences, shifts = compare(table, found)
        if args.instances is not None and len(instances) != args.instances:
            differences.setdefault("instance", []).append(
                f"{len(instances)} tile instances in the layout, {args.instances} expected")
        for reason in REASONS:
            messages = differences.get(reason, [])
            for message in messages[:args.limit]:
                report(f"differ {reason}: {message}")
            if len(messages) > args.limit:
                report(f"differ {reason}: {len(messages) - args.limit} more")
        for shift in shifts:
            report(f"shift {shift}")
        if differences:
            counts = ", ".join(f"{reason} {len(differences[reason])}" for reason in REASONS if reason in differences)
            report(f"FAIL: {counts}")
            status = 1
        else:
            report(f"PASS: every one of the {len(found)} west and east pins of the {len(instances)} tile "
                   "instances is at its place in the table")
            status = 0
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


def write(args):
    try:
        say(f"reading {args.abstract} and {args.layout}")
        abstract = read_lef(args.abstract)
        instances = read_instances(args.layout, abstract.name)
        found, count = positions(abstract, instances)
    except (Unreadable, OSError, UnicodeDecodeError, ArithmeticError) as error:
        say(f"FAIL: {error}")
        return 2
    write_table(args.output, found, args.abstract, args.layout, args.label)
    say(f"{count} pins on the west and east edges of {len(instances)} instances of {abstract.name}")
    say(f"wrote {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the die positions of the tiles' west and east pins")
    commands = parser.add_subparsers(dest="command", required=True)

    writer = commands.add_parser("write", help="write the table from a tile abstract and the top's DEF")
    writer.add_argument("abstract")
    writer.add_argument("layout")
    writer.add_argument("--output", required=True)
    writer.add_argument("--label", default="", help="words for the title line, such as the release")

    checker = commands.add_parser("check", help="check a tile abstract and the top's DEF against the table")
    checker.add_argument("--table", required=True)
    checker.add_argument("--abstract", required=True)
    checker.add_argument("--layout", required=True)
    checker.add_argument("--instances", type=int, help="number of tile instances the layout must hold")
    checker.add_argument("--report", help="file for the check's lines")
    checker.add_argument("--limit", type=int, default=10, help="differences listed for each reason")

    args = parser.parse_args()
    return write(args) if args.command == "write" else check(args)


if __name__ == "__main__":
    sys.exit(main())
