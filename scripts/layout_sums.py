#!/usr/bin/env python3
"""Content checksums of a level's final DEF and GDS."""

import argparse
import hashlib
import struct
import sys
from pathlib import Path

# GDS records whose data hold modification and access dates
DATED_RECORDS = {0x01: "BGNLIB", 0x05: "BGNSTR"}


def gds_sum(path):
    """MD5 of a GDS stream with the dates of its library and structures set to zero."""
    data = Path(path).read_bytes()
    digest = hashlib.md5()
    offset = 0
    records = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {offset}")
        length, record = struct.unpack_from(">HB", data, offset)
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        chunk = data[offset:offset + length]
        if record in DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
        digest.update(chunk)
        records += 1
        offset += length
        if record == 0x04:  # ENDLIB
            break
    if records == 0:
        raise ValueError(f"{path}: no GDS record")
    return digest.hexdigest()


def def_sum(path):
    return hashlib.md5(Path(path).read_bytes()).hexdigest()


def read_table(path):
    table = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("def", "gds"):
            raise ValueError(f"{path}:{number}: expected 'def|gds NAME SUM', got {line!r}")
        table[(fields[0], fields[1])] = fields[2]
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="final DEF")
    parser.add_argument("--gds", help="final GDS")
    parser.add_argument("--name", required=True, help="name of the level in the table")
    parser.add_argument("--table", help="committed table of checksums to compare with")
    args = parser.parse_args()
    if not args.def_path and not args.gds:
        parser.error("give --def, --gds or both")

    try:
        sums = []
        if args.def_path:
            sums.append(("def", def_sum(args.def_path)))
        if args.gds:
            sums.append(("gds", gds_sum(args.gds)))
        table = read_table(args.table) if args.table else None
    except (OSError, ValueError) as error:
        print(f"layout sums: FAIL: cannot run: {error}")
        return 1

    failed = False
    for kind, value in sums:
        print(f"{kind} {args.name} {value}")
        if table is None:
            continue
        expected = table.get((kind, args.name))
        if expected is None:
            print(f"layout sums: FAIL: {args.table} has no {kind} sum for {args.name}")
            failed = True
        elif expected != value:
            print(f"layout sums: FAIL: {kind} of {args.name} is {value}, {args.table} gives {expected}")
            failed = True
    if table is not None:
        print(f"layout sums: {'FAIL' if failed else 'PASS'}: {args.name} against {args.table}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
