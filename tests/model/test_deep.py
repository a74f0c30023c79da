"""Tests of the line-level model at psoct_engine_deep's 1,024 depths."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from avg import AveragingNetwork, pack_word  # noqa: E402
from engine import DEEP_DEPTHS, DEPTHS, Engine  # noqa: E402

ENABLED = 0x301
DISABLED = 0x300
ANGLE = 9
LINE_BINS = 2 * DEEP_DEPTHS

# identity calibration at 2^14 scale
IDENTITY_ROWS = (16384, 16384 << 32)
VERSIONS = [{ANGLE: IDENTITY_ROWS}]


def random_bins(count, rng):
    words = []
    for _ in range(count):
        word = 0
        for part in range(4):
            word |= (rng.randint(-3000, 3000) & 0xFFFF) << (16 * part)
        words.append(word)
    return words


def stream(lines, seed=3):
    """Line starts and bins of a random sample, each line cut to its given length."""
    rng = random.Random(seed)
    bins = []
    for length in lines:
        for index, word in enumerate(random_bins(length, rng)):
            bins.append(((ANGLE << 1) | 1 if index == 0 else 0, word))
    return bins


def run(bins, ctrls, depths=DEEP_DEPTHS):
    engine = Engine(depths)
    pixels = engine.run(bins, [(ctrl, 0) for ctrl in ctrls], VERSIONS)
    return pixels, engine.counters


def test_default_is_512_depths():
    bins = stream([2 * DEPTHS] * 2)
    assert Engine().run(bins, [(ENABLED, 0)] * 2, VERSIONS) == run(bins, [ENABLED] * 2, DEPTHS)[0]


def test_whole_line_framing():
    pixels, counters = run(stream([LINE_BINS] * 2), [ENABLED] * 2)
    assert len(pixels) == 2 * DEEP_DEPTHS
    for line in range(2):
        framing = [(tuser, tlast) for _, tuser, tlast in pixels[line * DEEP_DEPTHS:(line + 1) * DEEP_DEPTHS]]
        assert framing[0] == ((ANGLE << 1) | 1, 0)
        assert framing[-1] == (0, 1)
        assert all(frame == (0, 0) for frame in framing[1:-1])
    assert counters == {"lines": 2, "early_starts": 0, "dropped_bins": 0, "dropped_lines": 0}


@pytest.mark.parametrize("length, issued", [(1023, 0), (1024, 0), (1025, 1), (2000, 976), (2047, 1023)])
def test_early_start_pads_to_depth_1023(length, issued):
    pixels, counters = run(stream([length, LINE_BINS]), [ENABLED] * 2)
    whole, _ = run(stream([LINE_BINS]), [ENABLED])
    assert counters["early_starts"] == 1
    if issued == 0:
        assert len(pixels) == DEEP_DEPTHS
        assert counters["lines"] == 1
        return
    assert len(pixels) == 2 * DEEP_DEPTHS
    assert counters["lines"] == 2
    cut = pixels[:DEEP_DEPTHS]
    assert cut[:issued] == whole[:issued]
    assert all(pixel == (0, 0, 0) for pixel in cut[issued:-1])
    assert cut[-1] == (0, 0, 1)
    assert sum(tlast for _, _, tlast in pixels) == 2


def test_bins_outside_a_line_are_dropped():
    rng = random.Random(4)
    strays = [(0, word) for word in random_bins(5, rng)]
    bins = strays + stream([LINE_BINS]) + strays[:3]
    pixels, counters = run(bins, [ENABLED])
    assert len(pixels) == DEEP_DEPTHS
    assert counters["dropped_bins"] == 8
    assert counters["early_starts"] == 0


def test_first_512_depths_match_the_shorter_line():
    """Every unit looks at depths up to z only, so a deep line whose first 512 depths carry a short
    line's bins gives that line's pixels there, history included."""
    short = stream([2 * DEPTHS] * 6, seed=5)
    rng = random.Random(6)
    deep = []
    for line in range(6):
        first = [word for _, word in short[line * 2 * DEPTHS:line * 2 * DEPTHS + DEPTHS]]
        second = [word for _, word in short[line * 2 * DEPTHS + DEPTHS:(line + 1) * 2 * DEPTHS]]
        words = first + random_bins(DEPTHS, rng) + second + random_bins(DEPTHS, rng)
        deep += [((ANGLE << 1) | 1 if index == 0 else 0, word) for index, word in enumerate(words)]
    short_pixels, _ = run(short, [ENABLED] * 6, DEPTHS)
    deep_pixels, _ = run(deep, [ENABLED] * 6)
    for line in range(6):
        kept = [(tdata, tuser) for tdata, tuser, _ in short_pixels[line * DEPTHS:(line + 1) * DEPTHS]]
        start = line * DEEP_DEPTHS
        assert [(tdata, tuser) for tdata, tuser, _ in deep_pixels[start:start + DEPTHS]] == kept


def write_line(network, words, restart=False, issued=DEEP_DEPTHS):
    network.start_line(restart)
    for depth in range(DEEP_DEPTHS):
        if depth < issued:
            network.pixel(depth, words[depth])
        else:
            network.pad_pixel(depth)


def test_history_spans_1024_depths():
    network = AveragingNetwork(DEEP_DEPTHS)
    lines = [[pack_word([line + 1, depth % 500, -line, 0, depth // 4, 1]) for depth in range(DEEP_DEPTHS)]
             for line in range(4)]
    for words in lines:
        write_line(network, words)
    assert network.valid == [True] * 4
    network.start_line(False)
    for depth in (0, 511, 512, 1000, DEEP_DEPTHS - 1):
        history = network.history(depth)
        assert history[0] == (1, depth % 500, 0, 0, depth // 4, 1)
        assert history[3] == (4, depth % 500, -3, 0, depth // 4, 1)


@pytest.mark.parametrize("issued, valid", [(DEPTHS, False), (DEEP_DEPTHS - 1, False), (DEEP_DEPTHS, True)])
def test_valid_bit_waits_for_depth_1023(issued, valid):
    network = AveragingNetwork(DEEP_DEPTHS)
    write_line(network, [pack_word([1] * 6)] * DEEP_DEPTHS, issued=issued)
    assert network.valid[network.slot] is valid


def test_cut_line_leaves_the_window():
    """A line cut at bin 2,000 counts as zero in the lines after it, as a dropped one does."""
    bins = stream([LINE_BINS, LINE_BINS, 2000, LINE_BINS])
    without = stream([LINE_BINS, LINE_BINS, LINE_BINS])
    pixels, _ = run(bins, [ENABLED] * 4)
    without_pixels, _ = run(without[:2 * LINE_BINS] + bins[-LINE_BINS:], [ENABLED] * 3)
    assert pixels[3 * DEEP_DEPTHS:] == without_pixels[2 * DEEP_DEPTHS:]


def test_dropped_line_restarts_the_history():
    bins = stream([LINE_BINS] * 4)
    pixels, counters = run(bins, [ENABLED, ENABLED, DISABLED, ENABLED])
    alone, _ = run(bins[-LINE_BINS:], [ENABLED])
    assert counters["dropped_lines"] == 1
    assert len(pixels) == 3 * DEEP_DEPTHS
    assert pixels[2 * DEEP_DEPTHS:] == alone
