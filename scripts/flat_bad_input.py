#!/usr/bin/env python3
# Bad inputs for the flat timing tests
import argparse
import json
import re
import sys
from pathlib import Path


def swap_cell(args):
    """Give one instance of the tile another cell, in one tile copy or in every copy."""
    text = Path(args.tile).read_text()
    module = re.search(rf"^module {re.escape(args.module)}\b.*?^endmodule\b[^\n]*\n", text, re.S | re.M)
    if not module:
        sys.exit(f"bad input: no module {args.module} in {args.tile}")
    body = module.group(0)
    instance = re.compile(rf"^(\s*)(\S+)(\s+{re.escape(args.instance)}\s*\()", re.M)
    if len(instance.findall(body)) != 1:
        sys.exit(f"bad input: no single instance {args.instance} in {args.module}")
    changed = instance.sub(rf"\g<1>{args.cell}\g<3>", body)
    top = Path(args.top).read_text()
    if args.copy:
        # Only one copy takes the changed cell, through a renamed module beside the original.
        renamed = f"{args.module}_changed"
        changed = re.sub(rf"^module {re.escape(args.module)}\b", f"module {renamed}", changed, flags=re.M)
        text = text + changed
        use = re.compile(rf"^(\s*){re.escape(args.module)}(\s+{re.escape(args.copy)}\s*\()", re.M)
        if len(use.findall(top)) != 1:
            sys.exit(f"bad input: no single copy {args.copy} in {args.top}")
        top = use.sub(rf"\g<1>{renamed}\g<2>", top)
    else:
        text = text.replace(body, changed)
    Path(args.out_tile).write_text(text)
    Path(args.out_top).write_text(top)
    print(f"bad input: {args.instance} of {args.copy or 'every copy'} is {args.cell}")


def add_spare(args):
    """Add one cluster's tie cells and two of its gates to a module, with nets that no SPEF holds."""
    text = Path(args.netlist).read_text()
    module = re.search(rf"^module {re.escape(args.module)}\b.*?^(endmodule)\b", text, re.S | re.M)
    if not module:
        sys.exit(f"bad input: no module {args.module} in {args.netlist}")
    name = f"{args.level}_spare_000"
    cluster = [f"  wire {name}_low;", f"  wire {name}_high;",
               f"  TIELOx1_ASAP7_75t_R {name}_tielo (.L({name}_low));",
               f"  TIEHIx1_ASAP7_75t_R {name}_tiehi (.H({name}_high));",
               f"  INVx1_ASAP7_75t_R {name}_inv_0 (.A({name}_low), .Y());",
               f"  NAND2x1_ASAP7_75t_R {name}_nand2_0 (.A({name}_high), .B({name}_high), .Y());"]
    text = text[:module.start(1)] + "\n".join(cluster) + "\n" + text[module.start(1):]
    Path(args.out).write_text(text)
    print(f"bad input: {args.module} holds the tie nets {name}_low and {name}_high, without parasitics")


def net_blocks(lines):
    """Name map and (first, last) line of each net block, by the net's full name."""
    names = {}
    blocks = {}
    first = None
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit() and first is None and not blocks:
            names[words[0]] = words[1]
        if words[:1] == ["*D_NET"]:
            first = number
            name = names.get(words[1], words[1])
        elif words[:1] == ["*END"] and first is not None:
            blocks[name.replace("\\", "")] = (first, number)
            first = None
    return blocks


def change_spef(args):
    lines = Path(args.spef).read_text().splitlines()
    blocks = net_blocks(lines)
    if args.net and args.net not in blocks:
        sys.exit(f"bad input: no net {args.net} in {args.spef}")
    if args.drop:
        first, last = blocks[args.net]
        lines[first:last + 1] = []
        print(f"bad input: net {args.net} left out of the SPEF")
    elif args.scale_resistance or args.scale_capacitance:
        first, last = blocks[args.net]
        section = None
        factor = args.scale_resistance or args.scale_capacitance
        wanted = "*RES" if args.scale_resistance else "*CAP"
        for number in range(first, last + 1):
            words = lines[number].split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and args.scale_capacitance:
                    lines[number] = f"{words[0]} {words[1]} {float(words[2]) * factor:g}"
            elif section == wanted and words:
                words[-1] = f"{float(words[-1]) * factor:g}"
                lines[number] = " ".join(words)
        print(f"bad input: {'resistance' if args.scale_resistance else 'capacitance'} of net {args.net} times {factor:g}")
    elif args.break_syntax:
        first = min(first for first, _ in blocks.values())
        lines.insert(first, "*D_NET")
        print("bad input: a net without a name")
    Path(args.out).write_text("\n".join(lines) + "\n")


def change_figures(args):
    """A copy of a run's figures with one of them moved."""
    figures = json.loads(Path(args.figures).read_text())
    if not isinstance(figures.get(args.key), (int, float)):
        sys.exit(f"bad input: no figure {args.key} in {args.figures}")
    figures[args.key] = round(figures[args.key] + args.add, 1)
    Path(args.out).write_text(json.dumps(figures, indent=1, sort_keys=True) + "\n")
    print(f"bad input: {args.key} moved by {args.add:+g} to {figures[args.key]:g}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)

    swap = commands.add_parser("swap-cell")
    swap.add_argument("--tile", required=True)
    swap.add_argument("--top", required=True)
    swap.add_argument("--module", required=True)
    swap.add_argument("--instance", required=True)
    swap.add_argument("--cell", required=True)
    swap.add_argument("--copy", default="", help="tile copy that takes the change; every copy if empty")
    swap.add_argument("--out-tile", required=True)
    swap.add_argument("--out-top", required=True)
    swap.set_defaults(run=swap_cell)

    spare = commands.add_parser("add-spare")
    spare.add_argument("--netlist", required=True)
    spare.add_argument("--module", required=True)
    spare.add_argument("--level", default="tile", choices=("tile", "top"))
    spare.add_argument("--out", required=True)
    spare.set_defaults(run=add_spare)

    spef = commands.add_parser("spef")
    spef.add_argument("spef")
    spef.add_argument("--net", default="")
    spef.add_argument("--drop", action="store_true")
    spef.add_argument("--scale-resistance", type=float, default=0.0)
    spef.add_argument("--scale-capacitance", type=float, default=0.0)
    spef.add_argument("--break-syntax", action="store_true")
    spef.add_argument("--out", required=True)
    spef.set_defaults(run=change_spef)

    figures = commands.add_parser("figures")
    figures.add_argument("figures")
    figures.add_argument("--key", required=True)
    figures.add_argument("--add", type=float, required=True)
    figures.add_argument("--out", required=True)
    figures.set_defaults(run=change_figures)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
