#!/usr/bin/env python3
# Pin tables of the hardened levels
import argparse
import csv
import hashlib
import io
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

COLUMNS = ["kind", "name", "direction", "use", "layer", "left", "bottom", "right", "top"]
REASONS = ("macro", "die", "missing", "added", "direction", "use", "layer", "shape")

# Statements read past without bearing on pins or outline
HEADER_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
UNITS_SKIPPED = {"TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY"}
MACRO_SKIPPED = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "EEQ", "SOURCE", "PROPERTY"}
PIN_SKIPPED = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
               "PROPERTY"}

# Statements that end at the line's end, without a semicolon
OPEN_ENDED = {"MACRO", "PIN", "PORT", "OBS", "UNITS", "END"}


class Unreadable(Exception):
    pass


def say(message):
    print(f"pin-table: {message}", flush=True)


def natural(text):
    chunks = tuple((0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", text))
    return chunks, text


def length(value, places=3):
    return f"{value:.{places}f}"


def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not value.is_finite():
        raise Unreadable(f"{where}: '{text}' is not a number")
    return value


class Abstract:
    def __init__(self, name):
        self.name = name
        self.die = None
        self.pins = {}

    def shape_count(self):
        return sum(len(pin["shapes"]) for pin in self.pins.values())

    def summary(self):
        return f"{self.name}: die {die_text(self.die)}, {len(self.pins)} pins, {self.shape_count()} shapes"


# LEF abstract

def lef_statements(path, text):
    """Statements of a LEF file, one line at a time, as word lists with their line number."""
    for line_number, line in enumerate(text.splitlines(), 1):
        pieces = line.split("#", 1)[0].split(";")
        for index, piece in enumerate(pieces):
            words = piece.split()
            closed = index < len(pieces) - 1
            if not words:
                if closed:
                    raise Unreadable(f"{path}:{line_number}: empty statement")
                continue
            if not closed and words[0] not in OPEN_ENDED:
                raise Unreadable(f"{path}:{line_number}: unparsed line: {line.strip()}")
            yield words, line_number


def read_lef(path):
    """Macro name, die and every pin's direction, use and rectangles, from a LEF abstract of one macro."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no abstract {path}")
    text = path.read_text()
    units = None
    abstract = None
    size = None
    origin = (Decimal(0), Decimal(0))
    pin = None
    layer = None
    block = "library"
    for words, line in lef_statements(path, text):
        where = f"{path}:{line}"
        head = words[0]
        statement = " ".join(words)

        if block == "done":
            raise Unreadable(f"{where}: '{statement}' after END LIBRARY")

        elif block == "library":
            if head in HEADER_SKIPPED:
                pass
            elif words == ["UNITS"]:
                block = "units"
            elif head == "MACRO" and len(words) == 2 and abstract is None:
                abstract = Abstract(words[1])
                block = "macro"
            elif words == ["END", "LIBRARY"]:
                block = "done"
            else:
                raise Unreadable(f"{where}: unparsed line: {statement}")

        elif block == "units":
            if words == ["END", "UNITS"]:
                block = "library"
            elif words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                units = number(words[2], where)
            elif head not in UNITS_SKIPPED:
                raise Unreadable(f"{where}: unparsed line: {statement}")

        elif block == "macro":
            if head in MACRO_SKIPPED:
                pass
            elif head == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (number(words[1], where), number(words[3], where))
            elif head == "ORIGIN" and len(words) == 3:
                origin = (number(words[1], where), number(words[2], where))
            elif head == "PIN" and len(words) == 2:
                if words[1] in abstract.pins:
                    raise Unreadable(f"{where}: pin {words[1]} given twice")
                pin = {"name": words[1], "direction": "", "use": "", "shapes": []}
                abstract.pins[words[1]] = pin
                block = "pin"
            elif words == ["OBS"]:
                block = "obs"
            elif words == ["END", abstract.name]:
                block = "library"
            else:
                raise Unreadable(f"{where}: unparsed line: {statement}")

        elif block == "obs":
            if words == ["END"]:
                block = "macro"

        elif block == "pin":
            if head == "DIRECTION" and len(words) >= 2:
                pin["direction"] = " ".join(words[1:])
            elif head == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif words == ["PORT"]:
                layer = None
                block = "port"
            elif head in PIN_SKIPPED or head.startswith("ANTENNA"):
                pass
            elif words == ["END", pin["name"]]:
                pin = None
                block = "macro"
            else:
                raise Unreadable(f"{where}: unparsed line: {statement}")

        elif block == "port":
            if head == "LAYER" and len(words) == 2:
                layer = words[1]
            elif head == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = (number(word, where) for word in words[1:])
                pin["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif head == "CLASS":
                pass
            elif words == ["END"]:
                block = "pin"
            else:
                raise Unreadable(f"{where}: unparsed line: {statement}")

    # Check what was read
    if block != "done":
        raise Unreadable(f"{path}: ends inside {block.upper()} without END LIBRARY")
    if abstract is None or size is None:
        raise Unreadable(f"{path}: no MACRO with a SIZE")
    if not abstract.pins:
        raise Unreadable(f"{path}: macro {abstract.name} has no pins")
    if units is None:
        raise Unreadable(f"{path}: no DATABASE MICRONS")
    for pin in abstract.pins.values():
        for layer, rectangle in pin["shapes"]:
            for value in rectangle:
                if (value * units) % 1:
                    raise Unreadable(f"{path}: pin {pin['name']}: {value} is off the grid of 1/{units} um")

    # Outline in the macro's own coordinates
    abstract.die = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])
    return abstract


# Pin table

def write_table(abstract, path, source, digest, commit, label):
    buffer = io.StringIO()
    buffer.write(f"# Pin table of {abstract.name}{', ' + label if label else ''}. Generated, do not edit.\n")
    buffer.write("# Generator: scripts/pin_table.py write\n")
    buffer.write(f"# Source: {source} (MD5 {digest})\n")
    buffer.write(f"# Source commit: {commit}\n")
    buffer.write("# Lengths in um. One row per pin shape, pins in natural order of name, shapes by layer and "
                 "position.\n")
    buffer.write(f"# {len(abstract.pins)} pins, {abstract.shape_count()} shapes\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(COLUMNS)
    writer.writerow(["die", abstract.name, "", "", ""] + [length(value) for value in abstract.die])
    for name in sorted(abstract.pins, key=natural):
        pin = abstract.pins[name]
        shapes = sorted(pin["shapes"], key=lambda shape: (natural(shape[0]), shape[1]))
        if not shapes:
            writer.writerow(["pin", name, pin["direction"], pin["use"], "", "", "", "", ""])
        for layer, rectangle in shapes:
            writer.writerow(["pin", name, pin["direction"], pin["use"], layer] + [length(value) for value in rectangle])
    Path(path).write_text(buffer.getvalue())


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"no table {path}")
    lines = [(line_number, line) for line_number, line in enumerate(path.read_text().splitlines(), 1)
             if not line.startswith("#")]
    if not lines or lines[0][1] != ",".join(COLUMNS):
        raise Unreadable(f"{path}: the first row is not the column row {','.join(COLUMNS)}")
    abstract = None
    for (line, _), row in zip(lines[1:], csv.reader([text for _, text in lines[1:]])):
        where = f"{path}:{line}"
        if len(row) != len(COLUMNS):
            raise Unreadable(f"{where}: unparsed row with {len(row)} fields, not {len(COLUMNS)}")
        kind, name, direction, use, layer = row[:5]
        values = row[5:]
        if not name:
            raise Unreadable(f"{where}: row without a name")
        if kind == "die":
            if abstract is not None or direction or use or layer:
                raise Unreadable(f"{where}: unparsed die row")
            abstract = Abstract(name)
            abstract.die = tuple(number(value, where) for value in values)
        elif kind == "pin" and abstract is not None:
            pin = abstract.pins.setdefault(name, {"name": name, "direction": direction, "use": use, "shapes": []})
            if (pin["direction"], pin["use"]) != (direction, use):
                raise Unreadable(f"{where}: pin {name} with another direction or use than its first row")
            if layer:
                pin["shapes"].append((layer, tuple(number(value, where) for value in values)))
            elif any(values):
                raise Unreadable(f"{where}: shape without a layer")
        else:
            raise Unreadable(f"{where}: unparsed row, kind '{kind}'" + ("" if abstract else " before the die row"))
    if abstract is None or not abstract.pins:
        raise Unreadable(f"{path}: no die row or no pin rows")
    return abstract


# Comparison

def die_text(die):
    left, bottom, right, top = die
    corner = f" from {length(left)} {length(bottom)}" if left or bottom else ""
    return f"{length(right - left)} x {length(top - bottom)} um{corner}"


def shape_text(shape):
    layer, rectangle = shape
    return f"{layer} {' '.join(length(value) for value in rectangle)}"


def compare(table, abstract):
    """Every difference of the abstract from the table, by reason."""
    found = {}

    def differ(reason, message):
        found.setdefault(reason, []).append(message)

    if table.name != abstract.name:
        differ("macro", f"macro {abstract.name} in the abstract, {table.name} in the table")
    if table.die != abstract.die:
        differ("die", f"{die_text(abstract.die)} in the abstract, {die_text(table.die)} in the table")
    for name in sorted(set(table.pins) - set(abstract.pins), key=natural):
        differ("missing", f"pin {name} ({table.pins[name]['direction']}) is not in the abstract")
    for name in sorted(set(abstract.pins) - set(table.pins), key=natural):
        differ("added", f"pin {name} ({abstract.pins[name]['direction']}) is not in the table")

    for name in sorted(set(table.pins) & set(abstract.pins), key=natural):
        old, new = table.pins[name], abstract.pins[name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                differ(key, f"pin {name}: {new[key] or 'none'} in the abstract, {old[key] or 'none'} in the table")
        gone = Counter(old["shapes"]) - Counter(new["shapes"])
        extra = Counter(new["shapes"]) - Counter(old["shapes"])

        # Pair shapes that kept their rectangle on another layer
        for shape in sorted(gone.elements(), key=lambda item: (natural(item[0]), item[1])):
            other = next((item for item in sorted(extra, key=lambda item: natural(item[0]))
                          if item[1] == shape[1] and extra[item]), None)
            if other:
                differ("layer", f"pin {name}: {shape_text(shape)} is on {other[0]} in the abstract")
                gone[shape] -= 1
                extra[other] -= 1
        gone, extra = +gone, +extra

        if sum(gone.values()) == 1 and sum(extra.values()) == 1:
            differ("shape", f"pin {name}: {shape_text(next(iter(gone)))} in the table is "
                            f"{shape_text(next(iter(extra)))} in the abstract")
        elif gone or extra:
            for shape in sorted(gone.elements(), key=lambda item: (natural(item[0]), item[1])):
                differ("shape", f"pin {name}: {shape_text(shape)} is not in the abstract")
            for shape in sorted(extra.elements(), key=lambda item: (natural(item[0]), item[1])):
                differ("shape", f"pin {name}: {shape_text(shape)} is not in the table")
    return found


def run_compare(args):
    lines = []

    def report(message):
        lines.append(message)
        say(message)

    try:
        say(f"reading {args.table} and {args.abstract}")
        table = read_table(args.table)
        abstract = read_lef(args.abstract)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        report(f"FAIL: cannot compare: {error}")
        status = 2
    else:
        report(f"table {table.summary()}")
        report(f"abstract {abstract.summary()}")
        found = compare(table, abstract)
        for reason in REASONS:
            messages = found.get(reason, [])
            for message in messages[:args.limit]:
                report(f"differ {reason}: {message}")
            if len(messages) > args.limit:
                report(f"differ {reason}: {len(messages) - args.limit} more")
        counts = ", ".join(f"{reason} {len(found[reason])}" for reason in REASONS if reason in found)
        if args.expect:
            expected = set(args.expect.split(","))
            if set(found) == expected:
                report(f"PASS: the abstract differs as expected ({counts})")
                status = 0
            else:
                report(f"FAIL: the abstract differs by {sorted(found) or 'nothing'}, expected {sorted(expected)}")
                status = 1
        elif found:
            total = sum(len(messages) for messages in found.values())
            report(f"FAIL: {total} difference{'' if total == 1 else 's'} ({counts})")
            status = 1
        else:
            report("PASS: same die, and every pin with the same direction, use, layers and shapes")
            status = 0
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


def run_write(args):
    source = Path(args.abstract)
    try:
        say(f"reading {source}")
        abstract = read_lef(source)
        digest = hashlib.md5(source.read_bytes()).hexdigest()
        commit = args.commit or manifest_commit(source, digest)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        say(f"FAIL: {error}")
        return 2
    write_table(abstract, args.output, args.abstract, digest, commit, args.label)
    say(f"{abstract.summary()}, source commit {commit}")
    say(f"wrote {args.output}")
    return 0


def manifest_commit(source, digest):
    """Commit of the hand-off manifest beside the abstract, which must hold the abstract's sum."""
    manifest = source.parent / "manifest.csv"
    if not manifest.is_file():
        raise Unreadable(f"no {manifest} to give the commit; give --commit")
    for row in csv.DictReader(manifest.read_text().splitlines()):
        if row.get("file") == source.name:
            if row.get("md5") != digest:
                raise Unreadable(f"{manifest}: {source.name} has MD5 {row.get('md5')}, the file {digest}")
            if not row.get("commit") or row["commit"].endswith("-dirty"):
                raise Unreadable(f"{manifest}: {source.name} was not written from a clean commit")
            return row["commit"]
    raise Unreadable(f"{manifest} has no row for {source.name}")


def main():
    parser = argparse.ArgumentParser(description="Write a LEF abstract's pin table, or compare an abstract with one")
    commands = parser.add_subparsers(dest="command", required=True)

    write = commands.add_parser("write", help="write the pin table of an abstract")
    write.add_argument("abstract")
    write.add_argument("--output", required=True)
    write.add_argument("--commit", help="commit the abstract was written at (default: from manifest.csv beside it)")
    write.add_argument("--label", default="", help="words for the title line, such as the release")

    check = commands.add_parser("compare", help="compare an abstract with a pin table")
    check.add_argument("--abstract", required=True)
    check.add_argument("--table", required=True)
    check.add_argument("--report", help="file for the comparison's lines")
    check.add_argument("--limit", type=int, default=10, help="differences listed for each reason")
    check.add_argument("--expect", default="",
                       help=f"reasons that a bad abstract must give, all and no others, of {', '.join(REASONS)}")

    args = parser.parse_args()
    return run_write(args) if args.command == "write" else run_compare(args)


if __name__ == "__main__":
    sys.exit(main())
