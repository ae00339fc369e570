#!/usr/bin/env python3
# Top-level test case generator
import argparse
import random
import struct
import sys
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import ags_model as shard                                    # noqa: E402
from model.ags_arith import EMPTY, FP32_MAX                             # noqa: E402

SEED = 20251
SIGMA = 1 / 16
TEMPERATURE_SCALE = 0x41A4D7A3          # 1 / (0.07 ln 2), about 20.6
NEG_MAX = 0xFF7FFFFF


@dataclass
class Case:
    name: str
    scale: int
    own_id: int
    block_count: int
    local: list
    messages: list = field(default_factory=list)


# Values

def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16_float(bits):
    return struct.unpack("<f", struct.pack("<I", bits << 16))[0]


def bf16(value):
    """Round a float to BF16, nearest even."""
    bits = float_bits(value)
    return ((bits + 0x7FFF + ((bits >> 16) & 1)) >> 16) & 0xFFFF


def gaussian_rows(rng, count):
    return [[bf16(rng.gauss(0, SIGMA)) for _ in range(shard.ELEMENTS)] for _ in range(count)]


def remote_block(rng, local, own_half=None):
    """16 remote rows; for a block of this shard, noisy copies of its own rows."""
    if own_half is None:
        return gaussian_rows(rng, 16)
    rows = []
    for j in range(16):
        source = local[16 * own_half + j]
        rows.append([bf16(bf16_float(v) + rng.gauss(0, SIGMA / 4)) for v in source])
    return rows


def upstream_pairs(rng, remote, scale, lanes):
    """Column partials of an upstream shard with its own local rows."""
    other = gaussian_rows(rng, shard.ROWS)
    return shard.column_chain(shard.block_scores(other, remote, scale, lanes))


# Cases

class Builder:
    def __init__(self, name, rng, scale, own_id, block_count, lanes, local=None):
        self.rng = rng
        self.lanes = lanes
        self.case = Case(name, scale, own_id, block_count, local or gaussian_rows(rng, shard.ROWS))
        self.seq = 0x100
        self.blocks = []

    def block(self, src, half, rows=None):
        own = half if src == self.case.own_id else None
        rows = rows or remote_block(self.rng, self.case.local, own)
        message = shard.block_message(src, half, self.seq, rows)
        self.seq += 1
        self.blocks.append(message)
        self.case.messages.append(message)
        return len(self.blocks) - 1

    def stats(self, index, pairs=None, lost=0):
        header = self.blocks[index].header
        if pairs is None:
            remote = shard.words_to_rows(self.blocks[index].payload())
            pairs = upstream_pairs(self.rng, remote, self.case.scale, self.lanes)
        self.case.messages.append(shard.stats_message(header.src, header.half, header.seq, pairs, lost))


def case_basic(rng, lanes):
    build = Builder("basic", rng, TEMPERATURE_SCALE, 0x05, 2, lanes)
    build.stats(build.block(0x03, 0))
    build.stats(build.block(0x05, 1))
    return build.case


def case_workload(rng, lanes):
    build = Builder("workload", rng, TEMPERATURE_SCALE, 0x02, 6, lanes)
    for src, half in ((0x00, 0), (0x01, 1), (0x02, 0), (0x03, 1), (0x02, 1), (0x00, 1)):
        build.stats(build.block(src, half))
    return build.case


def case_late_stats(rng, lanes):
    build = Builder("late_stats", rng, TEMPERATURE_SCALE, 0x07, 4, lanes)
    first = build.block(0x06, 0)
    second = build.block(0x07, 0)
    build.stats(first)
    third = build.block(0x04, 1)
    build.stats(second)
    fourth = build.block(0x07, 1)
    build.stats(third)
    build.stats(fourth)
    return build.case


def case_forward(rng, lanes):
    build = Builder("forward", rng, TEMPERATURE_SCALE, 0x0A, 1, lanes)
    first = build.block(0x09, 1)

    # block 1 is forwarded while STATS 0 waits for P7, and STATS 1 must wait behind it
    second = build.block(0x0A, 0)
    build.stats(first)
    third = build.block(0x0B, 1)

    # forwarded STATS must pass bit for bit, whatever they hold
    odd = [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(16)]
    odd[0] = (0x7FC00001, 0xFFFFFFFF)
    odd[1] = (0xFF800000, 0x00000001)
    build.stats(second, pairs=odd)

    # block 3 never gets its STATS, so STATS 4 declares it lost
    build.block(0x0C, 0)
    build.stats(third, lost=1)
    fifth = build.block(0x0D, 1)
    build.stats(fifth)
    return build.case


def special_local(rng):
    local = gaussian_rows(rng, shard.ROWS)

    # subnormals in every other element
    for k in range(0, 256, 2):
        local[1][k] = rng.choice([0x0001, 0x007F, 0x8001, 0x8040, 0x0055])

    # exponent 255 values count as zero
    for k in range(3, 256, 5):
        local[2][k] = rng.choice([0x7F80, 0xFF80, 0x7FC0, 0xFFFF, 0x7F81])

    # equal neighbours, for cancellation against remote rows 2 and 3
    for k in range(0, 256, 2):
        local[3][k + 1] = local[3][k]

    # exponents spread over 30 binades
    for k in range(256):
        biased = 127 + (k * 37) % 31 - 26
        local[4][k] = (rng.getrandbits(1) << 15) | (biased << 7) | rng.getrandbits(7)

    # values near the bottom of the range, whose products flush
    for k in range(256):
        local[5][k] = (rng.getrandbits(1) << 15) | (rng.randint(1, 5) << 7) | rng.getrandbits(7)
    for k in range(0, 256, 2):
        local[6][k] = (rng.getrandbits(1) << 15) | (rng.randint(1, 60) << 7) | rng.getrandbits(7)

    # zeros of both signs
    local[7] = [rng.choice([0x0000, 0x8000]) for _ in range(256)]

    # elements 0 to 7 saturate in row 0 against remote rows 5 and 6 and are zero elsewhere
    for row in local:
        row[0:8] = [0x0000] * 8
    local[0][0:8] = [0x7F7F] * 8
    return local


def clear_head(rows):
    for row in rows:
        row[0:8] = [0x0000] * 8
    return rows


def special_remote(rng):
    remote = gaussian_rows(rng, 16)
    for k in range(0, 256, 2):
        remote[0][k] = rng.choice([0x0001, 0x807F, 0x0023])
    for k in range(1, 256, 7):
        remote[1][k] = rng.choice([0x7F80, 0xFF80, 0xFFC0, 0x7FFF])

    # exact and near cancellation against local row 3
    for k in range(0, 256, 2):
        remote[2][k + 1] = remote[2][k] ^ 0x8000
        remote[3][k + 1] = ((remote[3][k] ^ 0x8000) + rng.choice([1, -1])) & 0xFFFF

    # spread exponents, then saturation
    for k in range(256):
        biased = 127 + (k * 53) % 23 - 20
        remote[4][k] = (rng.getrandbits(1) << 15) | (biased << 7) | rng.getrandbits(7)
    clear_head(remote)
    remote[5][0:8] = [0x7F7F] * 8
    remote[6][0:8] = [0xFF7F] * 8
    remote[7] = [0x0000] * 256
    return remote


def case_special(rng, lanes):
    scale = 0xC1C40000                  # -24.5
    build = Builder("special", rng, scale, 0x40, 3, lanes, local=special_local(rng))

    # outside pairs: empty markers, exponent 0 and 255, extremes
    incoming = [
        EMPTY,
        (0xFF800000, 0x3F800000),
        (0xFFC00001, 0x7FC00000),
        (0x7F800000, 0x3F800000),
        (0x7FC00000, 0x40000000),
        (0x00000001, 0x00000003),
        (0x80000000, 0x3F800000),
        (NEG_MAX, 0x40400000),
        (FP32_MAX, 0x7F800000),
        (0x42F00000, 0x41800000),
        (0xC2F00000, 0x41800000),
        (0x80400000, 0x807FFFFF),
    ]
    first = build.block(0x40, 0, rows=special_remote(rng))
    upstream = upstream_pairs(rng, shard.words_to_rows(build.blocks[first].payload()), scale, lanes)
    build.stats(first, pairs=incoming + upstream[len(incoming):], lost=1)

    # block 1 never gets its STATS, so STATS 2 declares it lost
    build.block(0x11, 1, rows=clear_head(gaussian_rows(rng, 16)))
    third = build.block(0x12, 0, rows=clear_head(gaussian_rows(rng, 16)))
    build.stats(third, pairs=[EMPTY] * 16)
    return build.case


def case_saturate(rng, lanes):
    # SCALE with exponent 255 reads as the largest finite value, so the scores saturate
    build = Builder("saturate", rng, 0x7F800000, 0x21, 2, lanes)
    first = build.block(0x21, 0)

    # incoming sums at the top of the range, whose merged sums saturate
    build.stats(first, pairs=[(FP32_MAX, FP32_MAX)] * 8 + [(0x7F000000, 0x7F7FFFFF)] * 8)
    build.stats(build.block(0x22, 1))
    return build.case


def lowest_remote(rng, columns):
    """Gaussian remote rows, except that each row in columns holds 2^64 in element 0 and zeros elsewhere."""
    remote = clear_head(gaussian_rows(rng, 16))
    for j in columns:
        remote[j] = [0x0000] * 256
        remote[j][0] = 0x5F80
    return remote


def case_lowest(rng, lanes):
    # element 0 of every local row is 2^64, so against a remote 2^64 the raw score saturates and a
    # negative SCALE gives every local row the score 0xFF7FFFFF in that column
    local = clear_head(gaussian_rows(rng, shard.ROWS))
    for row in local:
        row[0] = 0x5F80
    build = Builder("lowest", rng, TEMPERATURE_SCALE | 0x80000000, 0x31, 2, lanes, local=local)

    # the incoming pairs of columns 0, 5 and 10 do not lift their maximum
    first = build.block(0x30, 0, rows=lowest_remote(rng, (0, 5, 10, 15)))
    upstream = upstream_pairs(rng, shard.words_to_rows(build.blocks[first].payload()), build.case.scale, lanes)
    upstream[0] = EMPTY
    upstream[5] = (NEG_MAX, 0x40400000)
    upstream[10] = (0xFFC00000, 0x3F800000)
    build.stats(first, pairs=upstream)

    # every column at the lowest value, empty incoming pairs, and the positive pair
    build.stats(build.block(0x31, 1, rows=lowest_remote(rng, range(16))), pairs=[EMPTY] * 16)
    return build.case


CASES = {
    "basic": case_basic,
    "workload": case_workload,
    "late_stats": case_late_stats,
    "forward": case_forward,
    "special": case_special,
    "saturate": case_saturate,
    "lowest": case_lowest,
}


# Files

def flit_line(head, data):
    return "%033x" % ((head << 128) | data)


def write_hex(path, title, lines):
    path.write_text("\n".join([title] + lines) + "\n")


def write_case(case, directory, lanes):
    flits = [flit for message in case.messages for flit in message.flits]
    result = shard.run_shard(case.local, flits, case.scale, case.own_id, case.block_count, lanes)
    if not result.complete or result.pending:
        raise SystemExit("case %s: pass incomplete or STATS pending" % case.name)

    # a STATS that matches no slot may leave anywhere among the others
    if result.passed:
        raise SystemExit("case %s: a STATS matches no slot, so no single order" % case.name)

    directory.mkdir(parents=True, exist_ok=True)
    title = "// generated by scripts/gen_cases.py (case %s, LANES %d), do not edit" % (case.name, lanes)
    params = [case.scale, case.own_id, case.block_count, len(flits), len(result.stats_out), lanes]
    write_hex(directory / "params.hex", title, ["%08x" % value for value in params])
    write_hex(directory / "local.hex", title, ["%032x" % word for word in shard.rows_to_words(case.local)])
    write_hex(directory / "in_flits.hex", title, [flit_line(*flit) for flit in flits])
    write_hex(directory / "out_stats.hex", title,
              [flit_line(*flit) for message in result.stats_out for flit in message.flits])
    write_hex(directory / "stats.hex", title, ["%016x" % beat for beat in result.stat_beats])
    return result, len(flits)


def main():
    parser = argparse.ArgumentParser(description="Write the top-level test cases.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--lanes", type=int, default=8, choices=(4, 8, 16))
    parser.add_argument("--case", action="append", choices=sorted(CASES))
    arguments = parser.parse_args()

    for name in arguments.case or CASES:
        # seed each case on its own, so one case can change alone
        rng = random.Random("%d/%s" % (SEED, name))
        case = CASES[name](rng, arguments.lanes)
        result, count = write_case(case, arguments.out / name, arguments.lanes)
        lost = sum(message.header.lost for message in result.stats_out)
        print("%-10s %4d flits, %d computed, %d STATS out (%d merged, %d lost), errors: %s"
              % (name, count, len(result.computed), len(result.stats_out), sum(result.merged),
                 lost, ", ".join(sorted(result.errors)) or "none"))
        print("%-10s STATS leave in the order of seq %s"
              % ("", " ".join("%x" % message.header.seq for message in result.stats_out)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
