#!/usr/bin/env python3
"""Reset reach: hold the registers of another clock that a reset reaches to an allowed list."""

import argparse
import re
import sys

LINE_FORMS = (
    ("reset", re.compile(r"reset (\S+) own (\S+) endpoints (\d+)$")),
    ("clock", re.compile(r"clock (\S+) registers (\d+)$")),
    ("other", re.compile(r"other (\S+) (\S+) (\S+)$")),
    ("unclocked", re.compile(r"unclocked (\d+)$")),
    ("loose", re.compile(r"loose (\S+) (\S+)$")),
    ("end", re.compile(r"end others (\d+)$")),
)


def fail(message):
    print(f"reset reach: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--allow", default="",
                        help="space-separated PORT:CLOCK:PREFIX entries, PREFIX the start of a register's name")
    args = parser.parse_args()

    allowed = []
    for entry in args.allow.split():
        parts = entry.split(":")
        if len(parts) != 3 or not all(parts):
            fail(f"allowed entry '{entry}' is not PORT:CLOCK:PREFIX")
        allowed.append(tuple(parts))

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.report}: {error}")

    # Read every line, and refuse any that is not understood
    others = []
    resets = []
    end = None
    for number, line in enumerate(lines, 1):
        for kind, form in LINE_FORMS:
            match = form.match(line)
            if match:
                break
        else:
            fail(f"line {number} not understood: {line}")
        if end is not None:
            fail(f"line {number} after the end line")
        if kind == "reset":
            resets.append(match.group(1))
            print(f"reset reach: {match.group(1)} ({match.group(2)}) reaches {match.group(3)} endpoints")
        elif kind == "other":
            others.append(match.groups())
        elif kind == "loose":
            print(f"reset reach: {match.group(1)} reaches {match.group(2)}, held by no clock's register (not judged)")
        elif kind == "end":
            end = int(match.group(1))
    if end is None:
        fail("the report has no end line")
    if end != len(others):
        fail(f"the end line counts {end} registers of another clock, the report lists {len(others)}")
    if not resets:
        fail("the report names no reset")

    # Judge each register of another clock
    used = set()
    misses = 0
    for port, clock, pin in others:
        entry = next((item for item in allowed if item[0] == port and item[1] == clock
                      and pin.startswith(item[2])), None)
        if entry:
            used.add(entry)
            print(f"reset reach: allowed  {port} -> {clock} {pin}")
        else:
            misses += 1
            print(f"reset reach: MISS     {port} -> {clock} {pin}")
    for entry in allowed:
        if entry not in used:
            misses += 1
            print(f"reset reach: MISS     allowed entry {':'.join(entry)} matches no register")
    if misses:
        fail(f"{misses} register inputs of another clock outside the allowed list")
    print(f"reset reach: PASS, {len(others)} register inputs of another clock, each on the allowed list")


if __name__ == "__main__":
    main()
