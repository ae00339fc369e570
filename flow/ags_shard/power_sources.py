#!/usr/bin/env python3
# Shard supply feed points on the M9 straps
import argparse
import re


def read_straps(path, layer):
    """Vertical straps of each supply net on one layer: (x, y_low, y_high) in um."""
    straps = {}
    units = 1000.0
    net = None
    in_special = False
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["SPECIALNETS"]:
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[:1] == ["-"]:
                net = words[1]
            elif in_special and net:
                match = segment.search(line)
                if not match or match.group(1) != layer:
                    continue
                x1, y1 = int(match.group(3)), int(match.group(4))
                x2 = x1 if match.group(5) == "*" else int(match.group(5))
                y2 = y1 if match.group(6) == "*" else int(match.group(6))
                if x1 != x2:
                    continue
                straps.setdefault(net, []).append((x1 / units, min(y1, y2) / units, max(y1, y2) / units))
    return straps


def main():
    parser = argparse.ArgumentParser(description="Print [power] sources for the shard's M9 straps")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of the die's straps above M9, um")
    parser.add_argument("--offset", type=float, required=True, help="first of them, um from the die's south edge")
    parser.add_argument("--vsrc", type=float, metavar="VOLTS",
                        help="print a source file for the layout tool's drop analysis instead, at this supply")
    arguments = parser.parse_args()

    straps = read_straps(arguments.def_file, arguments.layer)
    if not straps.get("VDD") or not straps.get("VSS"):
        raise SystemExit(f"power_sources: no {arguments.layer} straps of VDD and VSS in {arguments.def_file}")

    # One point where each of the die's straps crosses each M9 strap of its net
    for net in ("VDD", "VSS"):
        points = []
        for x, low, high in sorted(straps[net]):
            y = arguments.offset
            while y <= high:
                if y >= low:
                    points.append(f'["{arguments.layer}", {x:.3f}, {y:.3f}]')
                y += arguments.pitch
        if not points:
            raise SystemExit(f"power_sources: no feed point on the {net} straps")
        if arguments.vsrc is not None:
            if net == "VDD":
                for point in points:
                    _, x, y = point.strip("[]").split(", ")
                    print(f"{x}, {y}, 1.6, {arguments.vsrc}")
            continue
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
