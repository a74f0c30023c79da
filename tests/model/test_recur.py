"""Tests of the depth recursion model, including the two-layer physics check."""

import cmath
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from fixedpoint import CORDIC_UNIT, cordic_rotate  # noqa: E402
from recur import (  # noqa: E402
    IDENTITY,
    DepthRecursion,
    axis_angle,
    pack_axis,
    renormalize,
    step_quaternion,
    unpack_axis,
)

IDENTITY_MATRIX = ((1, 0), (0, 1))


def matrix_product(a, b):
    return tuple(
        tuple(sum(a[row][k] * b[k][column] for k in range(2)) for column in range(2))
        for row in range(2)
    )


def transpose(a):
    return ((a[0][0], a[1][0]), (a[0][1], a[1][1]))


def retarder(retardation_degrees, axis_degrees):
    """One-way Jones matrix cos(d/2) I - i sin(d/2) (a . sigma) of a linear retarder."""
    half = math.radians(retardation_degrees) / 2
    a1 = math.sin(math.radians(2 * axis_degrees))
    a3 = math.cos(math.radians(2 * axis_degrees))
    c = math.cos(half)
    s = -1j * math.sin(half)
    return ((c + s * a3, s * a1), (s * a1, c - s * a3))


def local_codes(current, earlier):
    """Float differential stage: RET and the 2^10-scale axis from two round-trip matrices."""
    a, b, d = current[0][0], current[0][1], current[1][1]
    a_, b_, d_ = earlier[0][0], earlier[0][1], earlier[1][1]
    t0 = a * d_ + d * a_ - 2 * b * b_
    t3 = a * d_ - d * a_
    t1 = b * a_ - a * b_ + b * d_ - d * b_
    t2 = 1j * (b * a_ - a * b_ - b * d_ + d * b_)
    r0 = abs(t0) ** 2
    v = [t0.imag * t.real - t0.real * t.imag for t in (t1, t2, t3)]
    length = math.sqrt(sum(component * component for component in v))
    theta = math.atan2(length, r0)
    retardation = round(theta / (2 * math.pi) * 65536 / 8)
    axis = tuple(round(1024 * component / length) if length else 0 for component in v)
    return retardation, axis


def run_sample(layers, depths=512):
    """Feed the round-trip matrices of a layered sample through the recursion; returns AXIS per depth."""
    steps = []
    for thickness, retardation_per_step, axis_degrees in layers:
        steps += [retarder(retardation_per_step, axis_degrees)] * thickness
    one_way = IDENTITY_MATRIX
    round_trip = []
    for z in range(depths):
        if z > 0 and z - 1 < len(steps):
            one_way = matrix_product(steps[z - 1], one_way)
        round_trip.append(matrix_product(transpose(one_way), one_way))
    recursion = DepthRecursion()
    angles = []
    for z in range(depths):
        if z < 4:
            retardation, axis = 0, (0, 0, 0)
        else:
            retardation, axis = local_codes(round_trip[z], round_trip[z - 4])
        _, angle, _ = recursion.pixel(retardation, axis, 0, z == 0)
        angles.append(angle)
    return angles


def angle_error(code, target):
    return (code - target + 2048) % 4096 - 2048


# One AXIS code is 0.044 degrees of orientation. The step quaternion has only a few tens of
# LSBs in its vector part at 1 to 3 degrees per step, so the rounding of its direction builds
# up over a layer to about 20 codes.
TOLERANCE = 24


def test_two_layer_sample_recovers_lower_axis():
    angles = run_sample([(60, 2.0, 0.0), (200, 1.5, 45.0)], depths=300)
    for z in range(70, 260):
        assert abs(angle_error(angles[z], 1024)) <= TOLERANCE, (z, angles[z])
    for z in range(8, 58):
        assert abs(angle_error(angles[z], 0)) <= TOLERANCE, (z, angles[z])


def test_uniform_layer_gives_own_axis():
    angles = run_sample([(400, 2.0, 30.0)], depths=400)
    target = round(60 / 360 * 4096)
    for z in range(8, 400):
        assert abs(angle_error(angles[z], target)) <= TOLERANCE, (z, angles[z])


def test_first_pixel_resets_rotation():
    recursion = DepthRecursion()
    for z in range(20):
        recursion.pixel(900, (0, 0, 1024), 0, z == 0)
    assert recursion.rotation != IDENTITY
    recursion.pixel(0, (1024, 0, 0), 0, True)
    assert recursion.rotation == renormalize((1024 << 10, 0, 0, 0))


def test_zero_axis_gives_zero_angle():
    assert axis_angle(0, 0) == 0
    assert axis_angle(511, -512) == 0
    assert axis_angle(1 << 20, 0) == 1024


def test_axis_packing():
    axis = (-2048, 2047, -1)
    assert unpack_axis(pack_axis(axis)) == axis


def test_step_ranges_for_every_code():
    """Every 12-bit RET keeps the step rotation in the ranges that the RTL narrows to."""
    for retardation in range(4096):
        cosine, sine = cordic_rotate(CORDIC_UNIT, 0, retardation)
        assert 15000 <= cosine <= 16383
        assert 0 <= sine <= 6266
        for n in (-2048, 2047):
            step = step_quaternion(retardation, (n, n, n))
            assert 0 < step[0] <= 1024
            assert all(abs(component) <= 784 for component in step[1:])
