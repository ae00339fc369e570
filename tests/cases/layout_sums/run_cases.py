#!/usr/bin/env python3
"""Cases of the layout checksum script: small GDS and DEF files written here, and the verdict each must get."""

import struct
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[3] / "scripts" / "layout_sums.py"


def record(kind, data_type, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload


def gds(year, x):
    dates = struct.pack(">12h", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
    box = struct.pack(">10i", 0, 0, x, 0, x, 100, 0, 100, 0, 0)
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)),
        record(0x01, 0x02, dates),
        record(0x02, 0x06, b"LIB\0"),
        record(0x03, 0x05, bytes(16)),
        record(0x05, 0x02, dates),
        record(0x06, 0x06, b"TOP\0"),
        record(0x08, 0x00),
        record(0x0D, 0x02, struct.pack(">h", 7)),
        record(0x0E, 0x02, struct.pack(">h", 0)),
        record(0x10, 0x03, box),
        record(0x11, 0x00),
        record(0x07, 0x00),
        record(0x04, 0x00),
    ])


def run(arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        files = {
            "base.gds": gds(2026, 200),
            "later.gds": gds(2027, 200),
            "moved.gds": gds(2026, 210),
            "cut.gds": gds(2026, 200)[:-10],
        }
        for name, data in files.items():
            (folder / name).write_bytes(data)
        (folder / "base.def").write_text("VERSION 5.8 ;\nDESIGN TOP ;\nEND DESIGN\n")
        (folder / "changed.def").write_text("VERSION 5.8 ;\nDESIGN TOP2 ;\nEND DESIGN\n")
        code, text = run(["--name", "top", "--def", str(folder / "base.def"), "--gds", str(folder / "base.gds")])
        (folder / "sums").write_text("# written by the test\n" + text)
        (folder / "bad_table").write_text("gds top\n")

        cases = [
            ("same layout, other dates", ["--def", "base.def", "--gds", "later.gds", "--table", "sums"], 0),
            ("moved shape", ["--gds", "moved.gds", "--table", "sums"], 1),
            ("changed DEF", ["--def", "changed.def", "--table", "sums"], 1),
            ("truncated GDS", ["--gds", "cut.gds", "--table", "sums"], 1),
            ("missing GDS", ["--gds", "none.gds", "--table", "sums"], 1),
            ("malformed table", ["--gds", "base.gds", "--table", "bad_table"], 1),
            ("level not in the table", ["--gds", "base.gds", "--table", "sums", "--other"], 1),
        ]
        for title, arguments, expected in cases:
            if arguments[-1] == "--other":
                arguments = arguments[:-1]
                name = "other"
            else:
                name = "top"
            arguments = [str(folder / value) if not value.startswith("--") else value
                         for value in arguments]
            code, text = run(["--name", name, *arguments])
            verdict = "as expected" if code == expected else "WRONG"
            print(f"layout sums case: {title}: exit {code}, {verdict}")
            if code != expected:
                failures += 1
                print(text)
    print(f"layout sums cases: {'FAIL' if failures else 'PASS'} ({failures} wrong of {len(cases)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
