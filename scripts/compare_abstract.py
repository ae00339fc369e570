#!/usr/bin/env python3
# Abstract comparison of two releases
import argparse
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

REASONS = ("macro", "size", "class", "missing", "extra", "direction", "use", "shape")

# Statements that the header, the macro or a pin may hold without bearing on the comparison. Any
# statement that the script does not read or skip fails the run.
HEADER_SKIPPED = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
MACRO_SKIPPED = {"FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}
PIN_SKIPPED = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}


class Unreadable(Exception):
    pass


def say(message):
    print(f"compare-abstract: {message}", flush=True)


# Statements that end at the line's end, without a semicolon
OPEN_ENDED = {"MACRO", "PIN", "PORT", "OBS", "UNITS", "END"}


def statements(path):
    """Statements of a LEF file as word lists with the line of their first word, comments removed."""
    pending = []
    first = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        parts = line.split("#", 1)[0].split(";")
        for index, part in enumerate(parts):
            words = part.split()
            closed = index < len(parts) - 1
            if not pending and words and not closed and words[0] in OPEN_ENDED:
                yield words, number
                continue
            if words and not pending:
                first = number
            pending += words
            if closed:
                if not pending:
                    raise Unreadable(f"{path}:{number}: empty statement")
                yield pending, first
                pending = []
    if pending:
        raise Unreadable(f"{path}:{first}: statement without an end: {' '.join(pending)}")


def microns(text, where):
    try:
        return int((Decimal(text) * 1000).to_integral_exact())
    except (InvalidOperation, ArithmeticError):
        raise Unreadable(f"{where}: '{text}' is not a length on the 1 nm grid")


def read_abstract(path):
    """Macro name, class, size and every pin's direction, use and shapes, in database units of 1 nm."""
    if not Path(path).is_file():
        raise Unreadable(f"no file {path}")
    macros = {}
    macro = pin = None
    block = None
    layer = None
    for words, line in statements(path):
        where = f"{path}:{line}"
        head = words[0]
        if block == "units":
            if words == ["END", "UNITS"]:
                block = None
            continue
        if head == "END" and len(words) == 1:
            if block == "port":
                block = None
                layer = None
            elif block == "obs":
                block = None
            else:
                raise Unreadable(f"{where}: END outside a PORT or OBS block")
            continue
        if block == "obs":
            continue
        if block == "port":
            if head == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif head in ("RECT", "POLYGON") and layer:
                coordinates = [word for word in words[1:] if word not in ("MASK",)]
                if head == "RECT" and len(coordinates) != 4 or len(coordinates) % 2:
                    raise Unreadable(f"{where}: {head} with {len(coordinates)} numbers")
                pin["shapes"].append((layer, head, tuple(microns(word, where) for word in coordinates)))
            elif head == "CLASS":
                pass
            else:
                raise Unreadable(f"{where}: unexpected '{' '.join(words)}' in a PORT")
            continue
        if head == "UNITS":
            block = "units"
        elif head == "MACRO" and macro is None:
            macro = {"name": words[1], "class": None, "size": None, "pins": {}}
            macros[words[1]] = macro
        elif head == "END" and macro is not None and pin is None and words[1] == macro["name"]:
            macro = None
        elif head == "END" and pin is not None and words[1] == pin["name"]:
            pin = None
        elif head == "END" and words[1] == "LIBRARY" and macro is None:
            pass
        elif macro is None and head in HEADER_SKIPPED:
            pass
        elif macro is not None and pin is None and head == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif macro is not None and pin is None and head == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"{where}: SIZE must read SIZE W BY H")
            macro["size"] = (microns(words[1], where), microns(words[3], where))
        elif macro is not None and pin is None and head in MACRO_SKIPPED:
            pass
        elif macro is not None and pin is None and head == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            if words[1] in macro["pins"]:
                raise Unreadable(f"{where}: pin {words[1]} given twice")
            macro["pins"][words[1]] = pin
        elif macro is not None and pin is None and head == "OBS":
            block = "obs"
        elif pin is not None and head == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif pin is not None and head == "USE":
            pin["use"] = " ".join(words[1:])
        elif pin is not None and head == "PORT":
            block = "port"
            layer = None
        elif pin is not None and (head in PIN_SKIPPED or head.startswith("ANTENNA")):
            pass
        else:
            raise Unreadable(f"{where}: unexpected '{' '.join(words)}'")
    if macro is not None or pin is not None or block is not None:
        raise Unreadable(f"{path}: ends inside a {'PIN' if pin else 'MACRO' if macro else block.upper()}")
    if len(macros) != 1:
        raise Unreadable(f"{path}: {len(macros)} macros, expected one")
    found = next(iter(macros.values()))
    if found["size"] is None or not found["pins"]:
        raise Unreadable(f"{path}: macro {found['name']} has no SIZE or no pins")
    return found


def length(units):
    return f"{units / 1000:g}"


def compare(reference, abstract):
    """Reasons and messages for every difference of size, class or pins."""
    found = {}

    def differ(reason, message):
        found.setdefault(reason, []).append(message)

    if reference["name"] != abstract["name"]:
        differ("macro", f"macro {abstract['name']} against {reference['name']}")
    if reference["class"] != abstract["class"]:
        differ("class", f"CLASS {abstract['class']} against {reference['class']}")
    if reference["size"] != abstract["size"]:
        differ("size", "SIZE {} BY {} against {} BY {}".format(*map(length, abstract["size"] + reference["size"])))
    for name in sorted(set(reference["pins"]) - set(abstract["pins"])):
        differ("missing", f"pin {name}")
    for name in sorted(set(abstract["pins"]) - set(reference["pins"])):
        differ("extra", f"pin {name}")
    for name in sorted(set(reference["pins"]) & set(abstract["pins"])):
        old, new = reference["pins"][name], abstract["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                differ(key, f"pin {name}: {new[key]} against {old[key]}")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            gone = sorted(set(old["shapes"]) - set(new["shapes"]))
            added = sorted(set(new["shapes"]) - set(old["shapes"]))
            sample = (added or gone)[0]
            differ("shape", f"pin {name}: {len(added)} shapes added and {len(gone)} gone, such as {sample[1]} on "
                            f"{sample[0]} at {' '.join(map(length, sample[2]))}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF abstracts")
    parser.add_argument("--reference", required=True, help="abstract of the earlier release")
    parser.add_argument("--abstract", required=True, help="abstract to hand off")
    parser.add_argument("--report", help="file for the comparison's lines")
    parser.add_argument("--expect-fail", default="",
                        help=f"reasons that a bad input must give, all and no others, of {', '.join(REASONS)}")
    args = parser.parse_args()

    lines = []
    try:
        reference = read_abstract(args.reference)
        abstract = read_abstract(args.abstract)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        say(f"FAIL: cannot compare: {error}")
        return 1
    shapes = sum(len(pin["shapes"]) for pin in abstract["pins"].values())
    lines.append(f"reference {args.reference}: {reference['name']}, SIZE "
                 f"{length(reference['size'][0])} BY {length(reference['size'][1])}, {len(reference['pins'])} pins")
    lines.append(f"abstract {args.abstract}: {abstract['name']}, SIZE "
                 f"{length(abstract['size'][0])} BY {length(abstract['size'][1])}, {len(abstract['pins'])} pins, "
                 f"{shapes} pin shapes")
    found = compare(reference, abstract)
    for reason in REASONS:
        messages = found.get(reason, [])
        for message in messages[:5]:
            lines.append(f"differ {reason}: {message}")
        if len(messages) > 5:
            lines.append(f"differ {reason}: {len(messages) - 5} more")
    if args.expect_fail:
        expected = set(args.expect_fail.split(","))
        if set(found) != expected:
            lines.append(f"FAIL: the bad input gave {sorted(found)}, not {sorted(expected)}")
            status = 1
        else:
            lines.append(f"PASS: the bad input failed {sorted(expected)} as it must")
            status = 0
    elif found:
        lines.append(f"FAIL: the abstracts differ ({', '.join(reason for reason in REASONS if reason in found)})")
        status = 1
    else:
        lines.append("PASS: same macro, class, size and pins, every pin with the same direction, use and shapes")
        status = 0
    for line in lines:
        say(line)
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
