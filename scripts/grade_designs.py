#!/usr/bin/env python3
# Design descriptions of a speed grade
import argparse
import json
import sys
from pathlib import Path


def grade_copy(text, period_ns, source):
    """The description with every clock at the grade's period and target, and nothing else changed."""
    design = json.loads(text)
    clocks = design.get("clocks")
    if not clocks:
        raise ValueError(f"{source} lists no clocks")
    for clock in clocks:
        if "period_ns" not in clock or "target_ns" not in clock:
            raise ValueError(f"{source}: clock {clock.get('port')} has no period_ns or target_ns")
        clock["period_ns"] = period_ns
        clock["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Writes or checks the design description of a speed grade.")
    parser.add_argument("--period-ps", type=float, required=True, help="the grade's core clock period")
    parser.add_argument("--pair", action="append", required=True, help="SOURCE=COPY, the description and its copy")
    parser.add_argument("--check", action="store_true", help="compare each copy with the source, write nothing")
    arguments = parser.parse_args()

    period_ns = round(arguments.period_ps / 1000, 6)
    failures = 0
    for pair in arguments.pair:
        if "=" not in pair:
            print(f"grade designs: FAIL expected SOURCE=COPY, got {pair}")
            return 1
        source, copy = (Path(part) for part in pair.split("=", 1))

        # Build the copy from the source
        try:
            expected = grade_copy(source.read_text(), period_ns, source)
        except (OSError, ValueError) as error:
            print(f"grade designs: FAIL cannot read {source}: {error}")
            failures += 1
            continue
        if not arguments.check:
            copy.write_text(expected)
            print(f"grade designs: wrote {copy} from {source} at {period_ns:g} ns")
            continue

        # Compare it with the committed copy
        try:
            found = copy.read_text()
        except OSError as error:
            print(f"grade designs: FAIL cannot read {copy}: {error.strerror}")
            failures += 1
            continue
        if found != expected:
            print(f"grade designs: FAIL {copy} is not {source} with its clocks at {period_ns:g} ns; "
                  f"rewrite it with make grade-designs")
            failures += 1
        else:
            print(f"grade designs: {copy} equals {source} but for its clocks at {period_ns:g} ns")
    if failures:
        return 1
    print("grade designs: PASS" if arguments.check else "grade designs: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
