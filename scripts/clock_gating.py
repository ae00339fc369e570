#!/usr/bin/env python3
# Clock gating and flop power
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}$')
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", re.S)
DECLARATION = ("input", "output", "inout", "wire", "reg", "supply0", "supply1")


class InputError(Exception):
    pass


def note(message):
    print(f"clock_gating: {message}", flush=True)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path, top):
    if not path.is_file():
        raise InputError(f"netlist {path} not found")
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise InputError(f"netlist {path} has no module {top}")

    # Split the module into statements; its header is the first
    cells = {}
    aliases = {}
    statements = match.group(1).split(";")[1:]
    for number, statement in enumerate(statements, 1):
        statement = statement.strip()
        if not statement or statement.split()[0] in DECLARATION:
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise InputError(f"netlist {path}: statement {number} of {top} not understood: {statement[:80]}")
        pins = {pin: net_name(net) for pin, net in PIN.findall(instance.group(3))}
        if not pins and instance.group(3).strip():
            raise InputError(f"netlist {path}: instance {net_name(instance.group(2))} has no named pins")
        cells[net_name(instance.group(2))] = (instance.group(1), pins)
    if not cells:
        raise InputError(f"netlist {path}: module {top} has no cells")
    return cells, aliases


def read_power(path):
    if not path.is_file():
        raise InputError(f"power table {path} not found")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        raise InputError(f"power table {path}: header is not {' '.join(POWER_COLUMNS)}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(POWER_COLUMNS):
            raise InputError(f"power table {path}:{number}: {len(fields)} fields, expected {len(POWER_COLUMNS)}")
        try:
            power[fields[0]] = float(fields[5])
        except ValueError:
            raise InputError(f"power table {path}:{number}: total_w {fields[5]!r} is not a number") from None
    if not power:
        raise InputError(f"power table {path} has no rows")
    return power


def read_activity(path):
    if not path.is_file():
        raise InputError(f"activity file {path} not found")
    activity = {}
    applying = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue

        # Skip the loop that hands the figures to the power analysis; no figure may follow it
        if line.startswith("foreach "):
            applying = True
        if applying:
            if line.startswith("set \"::so::activity("):
                raise InputError(f"activity file {path}:{number}: figure after the loop that applies them")
            continue

        match = ACTIVITY_LINE.match(line)
        if not match:
            raise InputError(f"activity file {path}:{number}: line not understood: {line[:80]}")
        try:
            toggles, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            raise InputError(f"activity file {path}:{number}: figures are not numbers") from None
        if not 0.0 <= duty <= 1.0:
            raise InputError(f"activity file {path}:{number}: duty {duty} outside 0 to 1")
        activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, duty)
    if not activity:
        raise InputError(f"activity file {path} has no pins")
    return activity


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def module_of(instance, depth):
    parts = [part for part in instance.split(".")[:-1] if part.startswith("u_")]
    return ".".join(parts[:depth]) or "(top)"


def main():
    parser = argparse.ArgumentParser(description="Share of flops behind clock gates, gate enables and flop power")
    parser.add_argument("--netlist", type=Path, required=True, help="gate-level netlist of the tile")
    parser.add_argument("--power", type=Path, help="per-instance power table (TSV)")
    parser.add_argument("--activity", type=Path, help="pin activity of the workload run (Tcl)")
    parser.add_argument("--top", default="ags_tile")
    parser.add_argument("--depth", type=int, default=3, help="levels of instance names that make a module")
    parser.add_argument("--valid", action="append", default=[], help="flop whose high share is printed")
    parser.add_argument("--flop-cells", default=r"^(ASYNC_)?S?DFF|^SDF")
    parser.add_argument("--buffer-cells", default=r"^(BUF|HB|INV|CKINV)")
    parser.add_argument("--gate-cells", default=r"^ICG")
    args = parser.parse_args()
    if (args.power is None) != (args.activity is None):
        parser.error("--power and --activity go together")

    try:
        note(f"reading {args.netlist}")
        cells, aliases = read_netlist(args.netlist, args.top)
        power = activity = None
        if args.power:
            note(f"reading {args.power}")
            power = read_power(args.power)
            note(f"reading {args.activity}")
            activity = read_activity(args.activity)
        report(args, cells, aliases, power, activity)
    except InputError as error:
        print(f"clock_gating: ERROR: {error}", file=sys.stderr)
        return 1
    return 0


def report(args, cells, aliases, power, activity):
    flop_cell = re.compile(args.flop_cells)
    buffer_cell = re.compile(args.buffer_cells)
    gate_cell = re.compile(args.gate_cells)

    # Find the driver of every net
    driver = {}
    for name, (cell, pins) in cells.items():
        if gate_cell.search(cell) and "GCLK" in pins:
            driver[pins["GCLK"]] = name
        elif buffer_cell.search(cell) and "Y" in pins:
            driver[pins["Y"]] = name

    def source_gate(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            net = aliases.get(net, net)
            name = driver.get(net)
            if name is None:
                return None
            cell, pins = cells[name]
            if gate_cell.search(cell):
                return name
            net = pins.get("A")
            if net is None:
                return None
        return None

    flops = {name: pins for name, (cell, pins) in cells.items() if flop_cell.search(cell)}
    gates = [name for name, (cell, _) in cells.items() if gate_cell.search(cell)]
    if not flops:
        raise InputError(f"netlist {args.netlist}: no flop matches {args.flop_cells}")
    note(f"{len(cells)} cells, {len(flops)} flops, {len(gates)} clock gates")

    gate_of = {}
    for name, pins in flops.items():
        if "CLK" not in pins:
            raise InputError(f"flop {name} has no CLK pin")
        gate_of[name] = source_gate(pins["CLK"])

    def flop_power(name):
        if power is None:
            return 0.0
        if name not in power:
            raise InputError(f"flop {name} is not in the power table")
        return power[name]

    # Flops by module, gated and ungated
    groups = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, gate in gate_of.items():
        group = groups[module_of(name, args.depth)]
        column = 0 if gate else 2
        group[column] += 1
        group[column + 1] += flop_power(name)

    gated = sum(group[0] for group in groups.values())
    print()
    print(f"Flops behind a clock gate: {gated} of {len(flops)} ({100.0 * gated / len(flops):.1f}%)")
    print()
    if power is None:
        print(f"{'module':<36} {'gated':>7} {'ungated':>8}")
        for module in sorted(groups):
            print(f"{module:<36} {groups[module][0]:>7} {groups[module][2]:>8}")
        print(f"{'total':<36} {gated:>7} {len(flops) - gated:>8}")
        return

    print(f"{'module':<36} {'gated':>7} {'gated mW':>9} {'ungated':>8} {'ungated mW':>11} {'uW/flop':>8}")
    totals = [0, 0.0, 0, 0.0]
    for module in sorted(groups):
        group = groups[module]
        per_flop = 1e6 * (group[1] + group[3]) / (group[0] + group[2])
        print(f"{module:<36} {group[0]:>7} {1e3 * group[1]:>9.3f} {group[2]:>8} {1e3 * group[3]:>11.3f} {per_flop:>8.2f}")
        totals = [a + b for a, b in zip(totals, group)]
    print(f"{'total':<36} {totals[0]:>7} {1e3 * totals[1]:>9.3f} {totals[2]:>8} {1e3 * totals[3]:>11.3f}")

    gate_power = sum(power.get(name, 0.0) for name in gates)
    print(f"clock gates' own power: {1e3 * gate_power:.3f} mW")
    print(f"power table total: {1e3 * sum(power.values()):.3f} mW")

    # Enable-high share of every gate
    behind = defaultdict(list)
    for name, gate in gate_of.items():
        if gate:
            behind[gate].append(name)
    clock = activity.get("clk")
    if clock:
        note(f"clock {clock[0]:.4g} toggles/s")
    print()
    print(f"{'clock gate':<52} {'enable high':>11} {'flops':>6} {'flops mW':>9}")
    for gate in sorted(gates, key=natural):
        if f"{gate}.ENA" not in activity:
            raise InputError(f"clock gate {gate} has no ENA activity")
        duty = activity[f"{gate}.ENA"][1]
        load = sum(flop_power(name) for name in behind[gate])
        print(f"{gate:<52} {100.0 * duty:>10.1f}% {len(behind[gate]):>6} {1e3 * load:>9.3f}")

    # High share of the named valid flops
    for valid in args.valid:
        found = [name for name in flops if name == valid or re.match(re.escape(valid) + r"[\[$]", name)]
        if not found:
            raise InputError(f"no flop named {valid}")
        for name in sorted(found):
            if f"{name}.Q" in activity:
                share = activity[f"{name}.Q"][1]
            elif f"{name}.QN" in activity:
                share = 1.0 - activity[f"{name}.QN"][1]
            else:
                raise InputError(f"flop {name} has no Q or QN activity")
            print(f"valid {name}: high {100.0 * share:.1f}% of the time")


if __name__ == "__main__":
    sys.exit(main())
