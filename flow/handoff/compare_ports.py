#!/usr/bin/env python3
"""Port slacks under the hand-off constraints against the project's"""

import argparse
import re
import sys

ENDPOINT = re.compile(r"(\S+) \([^)]*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)")
# Reports give three decimals, so equal slacks can differ in the last one.
ROUNDING = 0.002


def read_slacks(path):
    slacks = {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            if not line.endswith(("(MET)", "(VIOLATED)")):
                continue
            match = ENDPOINT.fullmatch(line)
            if not match:
                sys.exit(f"compare_ports: {path}: unreadable line '{line}'")
            endpoint, slack = match.group(1), float(match.group(4))
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"compare_ports: {path} holds no endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--project", required=True, help="report prefix under the project's constraints")
    parser.add_argument("--handoff", required=True, help="report prefix under the hand-off constraints")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    failed = False
    for kind in ("inputs", "outputs"):
        project = read_slacks(f"{args.project}.{kind}")
        handoff = read_slacks(f"{args.handoff}.{kind}")
        if project.keys() != handoff.keys():
            missing = sorted(project.keys() ^ handoff.keys())
            print(f"compare_ports: {args.label} {kind}: {len(missing)} endpoints timed under one set of "
                  f"constraints only, first {missing[0]}")
            failed = True
            continue
        gains = sorted((handoff[endpoint] - project[endpoint], endpoint) for endpoint in project)
        low, high = gains[0], gains[-1]
        # Inputs must time exactly as at sign-off, and outputs never better.
        if kind == "inputs" and (low[0] < -ROUNDING or high[0] > ROUNDING):
            worst = low if -low[0] > high[0] else high
            print(f"compare_ports: {args.label} inputs: {worst[1]} differs by {worst[0]:+.3f} ps")
            failed = True
        elif kind == "outputs" and high[0] > ROUNDING:
            print(f"compare_ports: {args.label} outputs: {high[1]} gains {high[0]:+.3f} ps")
            failed = True
        else:
            print(f"compare_ports: {args.label} {kind}: {len(gains)} endpoints, slack {low[0]:+.3f} to "
                  f"{high[0]:+.3f} ps against the project's constraints, worst {min(handoff.values()):.3f} ps")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
