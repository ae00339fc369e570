# Committed top-level cases
import importlib.util
from pathlib import Path

import pytest

from model import ags_arith as arith

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
FILES = ("params.hex", "local.hex", "in_flits.hex", "out_stats.hex", "stats.hex")


def load_generator():
    spec = importlib.util.spec_from_file_location("gen_cases", ROOT / "scripts" / "gen_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def hex_lines(path):
    return [int(line, 16) for line in path.read_text().splitlines()[1:]]


@pytest.fixture(scope="module")
def saturate(tmp_path_factory):
    generator = load_generator()
    rng = generator.random.Random("%d/%s" % (generator.SEED, "saturate"))
    case = generator.CASES["saturate"](rng, 8)
    folder = tmp_path_factory.mktemp("cases") / "saturate"
    generator.write_case(case, folder, 8)
    return folder


def test_saturate_matches_generator(saturate):
    for name in FILES:
        assert (saturate / name).read_text() == (CASES / "saturate" / name).read_text(), name


def test_saturate_scale_has_exponent_255(saturate):
    scale = hex_lines(saturate / "params.hex")[0]
    assert (scale >> 23) & 0xFF == 0xFF
    assert arith.canonical32(scale) == arith.FP32_MAX


def test_saturate_scores_and_sums_saturate(saturate):
    beats = hex_lines(saturate / "stats.hex")
    maxima = [beats[2 * row] & 0xFFFFFFFF for row in range(32)]
    assert arith.FP32_MAX in maxima

    # the sums of the first merged STATS overflow and take the largest finite value
    flits = hex_lines(saturate / "out_stats.hex")
    sums = []
    for flit in flits[1:9]:
        sums += [(flit >> 32) & 0xFFFFFFFF, (flit >> 96) & 0xFFFFFFFF]
    assert sums.count(arith.FP32_MAX) >= 8


@pytest.fixture(scope="module")
def lowest(tmp_path_factory):
    generator = load_generator()
    rng = generator.random.Random("%d/%s" % (generator.SEED, "lowest"))
    case = generator.CASES["lowest"](rng, 8)
    folder = tmp_path_factory.mktemp("cases") / "lowest"
    generator.write_case(case, folder, 8)
    return folder


def stats_out_pairs(folder):
    flits = hex_lines(folder / "out_stats.hex")
    messages = []
    for start in range(0, len(flits), 9):
        pairs = []
        for flit in flits[start + 1:start + 9]:
            pairs += [arith.unpack_pair(flit & ((1 << 64) - 1)), arith.unpack_pair(flit >> 64)]
        messages.append(pairs)
    return messages


def test_lowest_matches_generator(lowest):
    for name in FILES:
        assert (lowest / name).read_text() == (CASES / "lowest" / name).read_text(), name


def test_lowest_columns_keep_every_score(lowest):
    # all 32 scores of a column at 0xFF7FFFFF give a sum of 32, with 3 more from column 5's incoming pair
    lowest_max = 0xFF7FFFFF
    first, second = stats_out_pairs(lowest)
    assert [first[j] for j in (0, 5, 10)] == [(lowest_max, 0x42000000), (lowest_max, 0x420C0000),
                                              (lowest_max, 0x42000000)]
    assert second == [(lowest_max, 0x42000000)] * 16
