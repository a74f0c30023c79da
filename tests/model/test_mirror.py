"""Tests of CTRL.AXIS_NEGATE in the line-level model."""

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from engine import Engine, pack_pixel  # noqa: E402

ENABLED = 0x301
AXIS_NEGATE = 1 << 24
ANGLE = 9

# identity calibration at 2^14 scale
IDENTITY_ROWS = (16384, 16384 << 32)
VERSIONS = [{ANGLE: IDENTITY_ROWS}]


@pytest.mark.parametrize("axis, negated", [(0, 0), (1, 0xFFF), (0x7FF, 0x801), (0x800, 0x800), (0xFFF, 1)])
def test_pack_pixel_negates_the_axis(axis, negated):
    assert pack_pixel(0x5A, axis, 0x123, 0, True) == (0x5A << 24) | (negated << 12) | 0x123
    assert pack_pixel(0x5A, axis, 0x123, 0, False) == (0x5A << 24) | (axis << 12) | 0x123


def test_masked_pixel_keeps_axis_zero():
    assert pack_pixel(7, 0x001, 0x123, 8, True) == 7 << 24
    assert pack_pixel(7, 0xABC, 0x123, 8, True) == 7 << 24
    assert pack_pixel(8, 0xABC, 0x123, 8, True) == (8 << 24) | (0x544 << 12) | 0x123


def stream(lines, seed=2):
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


def test_negation_changes_the_axis_alone():
    bins = stream([1024] * 3)
    plain = run(bins, [ENABLED] * 3)
    mirrored = run(bins, [ENABLED | AXIS_NEGATE] * 3)
    changed = 0
    for (tdata, tuser, tlast), (kept, kept_user, kept_last) in zip(mirrored, plain):
        assert (tuser, tlast) == (kept_user, kept_last)
        assert tdata & 0xFF000FFF == kept & 0xFF000FFF
        assert (tdata >> 12) & 0xFFF == -(kept >> 12) % 4096
        changed += tdata != kept
    assert changed > 1000


def test_each_line_uses_its_own_setting():
    bins = stream([1024, 1024, 1024])
    plain = run(bins, [ENABLED] * 3)
    mirrored = run(bins, [ENABLED | AXIS_NEGATE] * 3)
    mixed = run(bins, [ENABLED, ENABLED | AXIS_NEGATE, ENABLED])
    assert mirrored[512:1024] != plain[512:1024]
    assert mixed[:512] == plain[:512]
    assert mixed[512:1024] == mirrored[512:1024]
    assert mixed[1024:] == plain[1024:]


def test_masked_pixels_and_pads_stay_zero():
    bins = stream([1024, 600, 1024])
    unmasked = run(bins, [ENABLED | AXIS_NEGATE] * 3)
    uniformity_min = sorted(tdata >> 24 for tdata, _, _ in unmasked[4:512])[250]
    pixels = run(bins, [(uniformity_min << 16) | ENABLED | AXIS_NEGATE, ENABLED | AXIS_NEGATE, ENABLED])
    masked = [index for index in range(4, 512) if pixels[index][0] >> 24 < uniformity_min]
    assert any((unmasked[index][0] >> 12) & 0xFFF not in (0, 0x800) for index in masked)
    assert all(pixels[index][0] == unmasked[index][0] & 0xFF000000 for index in masked)
    assert all(tdata == 0 for tdata, _, _ in pixels[512 + 88:1024])
