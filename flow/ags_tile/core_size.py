#!/usr/bin/env python3
# Tile core size from the synthesized netlist
import math
import re
import sys

UTILIZATION = 0.58
ASPECT = 88.0 / 57.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Width steps of 8 sites and height steps of 8 rows keep both edges on the M4 and M5 track
# grids and give an even row count, so that every tile starts and ends on a ground rail.
WIDTH_STEP = 8 * SITE_WIDTH
HEIGHT_STEP = 8 * ROW_HEIGHT
MARGIN_X = 16 * SITE_WIDTH
MARGIN_Y = 4 * ROW_HEIGHT
TAP_DISTANCE = 25.0
# Each chain pin takes three M4 tracks on the west and east edges, and each other pin two M5
# tracks on the south edge.
CHAIN_PIN_PITCH = 3 * 0.048
SOUTH_PIN_PITCH = 2 * 0.048
CHAIN = re.compile(r"(pt|rc|cs)_(in|out)_")
PORT_BUFFER = "BUFx2_ASAP7_75t_L"
TAP_CELL = "TAPCELL_ASAP7_75t_L"


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def read_netlist(path):
    masters = {}
    port_bits = 0
    chain_bits = 0
    south_bits = 0
    declaration = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            match = declaration.match(line)
            if match:
                width = 1
                if match.group(2):
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1
                if match.group(5) != "clk":
                    port_bits += width
                if not CHAIN.match(match.group(5)):
                    south_bits += width
                elif match.group(1) == "input":
                    chain_bits += width
                continue
            match = instance.match(line)
            if match:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    return masters, port_bits, chain_bits, south_bits


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    args = sys.argv[1:]
    die = None
    if args[:1] == ["--die"]:
        if len(args) < 3:
            sys.exit("core_size: --die needs a width and a height in um")
        die = (float(args[1]), float(args[2]))
        args = args[3:]
    if len(args) < 3:
        sys.exit("usage: core_size.py [--die WIDTH HEIGHT] NETLIST OUT.mk LEF...")
    netlist, out_path, lefs = args[0], args[1], args[2:]
    sizes = read_sizes(lefs)
    masters, port_bits, chain_bits, south_bits = read_netlist(netlist)
    least_height = chain_bits * CHAIN_PIN_PITCH + 2 * MARGIN_Y
    least_width = south_bits * SOUTH_PIN_PITCH + 2 * MARGIN_X

    # Cell area with scan flops
    cell_area = 0.0
    scan_growth = 0.0
    flops = 0
    for master, count in masters.items():
        if master not in sizes:
            sys.exit(f"core_size: no LEF size for {master}")
        cell_area += count * sizes[master]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if match:
            twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            scan_growth += count * (sizes[twin] - sizes[master])
            flops += count
    buffer_area = port_bits * sizes[PORT_BUFFER]

    # Core at the target utilization, taps included
    width = height = 0.0
    tap_area = 0.0
    for _ in range(4):
        area = (cell_area + scan_growth + buffer_area + tap_area) / UTILIZATION
        height = snap_up(max(math.sqrt(area * ASPECT), least_height), HEIGHT_STEP)
        width = snap_up(max(area / height, least_width), WIDTH_STEP)
        rows = round(height / ROW_HEIGHT)
        tap_area = rows * (2 + math.floor(width / TAP_DISTANCE)) * sizes[TAP_CELL]
    total = cell_area + scan_growth + buffer_area + tap_area

    # Fixed outline
    # A given die keeps its size whatever the netlist, and the utilization follows. The rows start
    # on the die's row grid at the south margin, because the M2 tracks repeat every row from the
    # die's origin, so a height that is not a whole number of rows leaves its rest at the north.
    if die is not None:
        print(f"core_size: core for {100 * UTILIZATION:.0f}% would be {width:.3f} x {height:.3f} um")
        width = die[0] - 2 * MARGIN_X
        height = math.floor((die[1] - 2 * MARGIN_Y) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
        if width < least_width or height < least_height:
            sys.exit(f"core_size: the die {die[0]} x {die[1]} um leaves no room for the pins")
        rows = round(height / ROW_HEIGHT)
        tap_area = rows * (2 + math.floor(width / TAP_DISTANCE)) * sizes[TAP_CELL]
        total = cell_area + scan_growth + buffer_area + tap_area

    print(f"core_size: {sum(masters.values())} cells, {flops} flops, {port_bits} port bits, "
          f"{chain_bits} chain pins an edge")
    print(f"core_size: cells {cell_area:.1f} um2, scan growth {scan_growth:.1f}, port buffers "
          f"{buffer_area:.1f}, taps {tap_area:.1f}")
    print(f"core_size: core {width:.3f} x {height:.3f} um ({round(height / ROW_HEIGHT)} rows), "
          f"utilization {100 * total / (width * height):.1f}%")

    die_width = width + 2 * MARGIN_X
    die_height = height + 2 * MARGIN_Y
    if die is not None:
        die_width, die_height = die
        print(f"core_size: die {die_width:.3f} x {die_height:.3f} um, north margin "
              f"{die_height - height - MARGIN_Y:.3f} um")
    with open(out_path, "w") as out:
        source = "the fixed outline" if die is not None else "the synthesized netlist"
        out.write(f"# Generated by flow/ags_tile/core_size.py from {source}\n")
        out.write(f"DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        out.write(f"CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} {MARGIN_X + width:.3f} {MARGIN_Y + height:.3f}\n")


if __name__ == "__main__":
    main()
