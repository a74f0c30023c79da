"""Tests of the CTRL.UNIFORMITY_MIN mask in the line-level model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from engine import Engine, pack_pixel  # noqa: E402

ENABLED = 0x301
ANGLE = 9

# identity calibration at 2^14 scale
IDENTITY_ROWS = (16384, 16384 << 32)
VERSIONS = [{ANGLE: IDENTITY_ROWS}]


def test_pack_pixel_threshold_edges():
    assert pack_pixel(7, 0xABC, 0x123, 8) == 7 << 24
    assert pack_pixel(8, 0xABC, 0x123, 8) == 0x08ABC123
    assert pack_pixel(0, 0xABC, 0x123, 0) == 0x00ABC123
    assert pack_pixel(0, 0xABC, 0x123, 1) == 0
    assert pack_pixel(254, 0xABC, 0x123, 255) == 254 << 24
    assert pack_pixel(255, 0xABC, 0x123, 255) == 0xFFABC123


def stream(lines, seed=1):
    """Line starts and bins of a random sample, each line cut to its given length."""
    rng = random.Random(seed)
    bins = []
    for length in lines:
        for index in range(length):
            word = 0
            for part in range(4):
                word |= (rng.randint(-3000, 3000) & 0xFFFF) << (16 * part)
            bins.append(((ANGLE << 1) | 1 if index == 0 else 0, word))
    return bins


def run(bins, ctrls):
    return Engine().run(bins, [(ctrl, 0) for ctrl in ctrls], VERSIONS)


def test_mask_keeps_uniformity_and_clears_the_rest():
    bins = stream([1024] * 6)
    plain = run(bins, [ENABLED] * 6)
    uniformities = sorted(tdata >> 24 for tdata, _, _ in plain[-512:])
    uniformity_min = uniformities[256]
    masked = run(bins, [ENABLED] * 5 + [(uniformity_min << 16) | ENABLED])
    assert masked[:-512] == plain[:-512]
    cleared = 0
    for (tdata, tuser, tlast), (kept, kept_user, kept_last) in zip(masked[-512:], plain[-512:]):
        assert (tuser, tlast) == (kept_user, kept_last)
        assert tdata >> 24 == kept >> 24
        if kept >> 24 < uniformity_min:
            assert tdata == kept & 0xFF000000
            cleared += tdata != kept
        else:
            assert tdata == kept
    assert cleared > 100


def test_other_ctrl_bits_leave_pixels_alone():
    bins = stream([1024] * 2)
    assert run(bins, [ENABLED | 0xFE00F000] * 2) == run(bins, [ENABLED] * 2)


def test_each_line_uses_its_own_threshold():
    bins = stream([1024, 1024, 1024])
    plain = run(bins, [ENABLED] * 3)
    masked = run(bins, [ENABLED, (255 << 16) | ENABLED, ENABLED])
    assert masked[:512] == plain[:512]
    assert masked[1024:] == plain[1024:]
    assert all(tdata >> 24 == 255 or tdata & 0xFFFFFF == 0 for tdata, _, _ in masked[512:1024])


def test_pads_of_a_cut_line_stay_zero():
    bins = stream([1024, 600, 1024])
    pixels = run(bins, [ENABLED, (1 << 16) | ENABLED, (255 << 16) | ENABLED])
    assert len(pixels) == 3 * 512
    assert all(tdata == 0 for tdata, _, _ in pixels[512 + 88:1024])
    assert pixels[1023][2] == 1
