#!/usr/bin/env python3
"""AXIS and RET of the engine model, run from input bins, against exact Jones calculus below a birefringent layer."""

import cmath
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import engine  # noqa: E402
from recur import step_quaternion  # noqa: E402

DEPTHS = engine.DEPTHS
LINES = 5
ANGLE = 5
ENABLED = 0x301
AMPLITUDE = 4000.0
IDENTITY_ROWS = (16384, 16384 << 32)

# sample geometry
UPPER_DEPTHS = 100
UPPER_ORIENTATION = 0.0
REPORT_DEPTHS = (8, 100, 200, 300, 400)
LAST_DEPTH = REPORT_DEPTHS[-1]

# The averaging window and the four-depth span clear the layer boundary 8 depths below it, so
# the worst error is taken from there on.
FIRST_DEPTH = 8

# (upper step, lower step, lower orientation) in degrees
CASES = (
    (3.4, 0.5, 30.0),
    (3.4, 2.0, 30.0),
    (1.5, 1.0, 30.0),
    (0.0, 0.5, 30.0),
)
SWEEP_UPPER = 3.4
SWEEP_STEPS = (0.5, 1.0, 2.0, 3.4)
SWEEP_ORIENTATIONS = tuple(3.0 * k for k in range(60))

CODE_DEGREES = 360 / 4096


def retarder(step, orientation):
    """One-way Jones matrix of a linear retarder, step and orientation in degrees."""
    half = math.radians(step) / 2
    a1 = math.sin(math.radians(2 * orientation))
    a3 = math.cos(math.radians(2 * orientation))
    c = math.cos(half)
    s = -1j * math.sin(half)
    return ((c + s * a3, s * a1), (s * a1, c - s * a3))


def product(a, b):
    return tuple(tuple(sum(a[row][k] * b[k][column] for k in range(2)) for column in range(2))
                 for row in range(2))


def transpose(a):
    return ((a[0][0], a[1][0]), (a[0][1], a[1][1]))


def round_trip_matrices(layers):
    """J^T J at every depth, depth z lying below z steps; layers are (depths, step, orientation)."""
    steps = []
    for thickness, step, orientation in layers:
        steps += [retarder(step, orientation)] * thickness
    one_way = ((1, 0), (0, 1))
    matrices = []
    for depth in range(DEPTHS):
        if depth > 0:
            one_way = product(steps[depth - 1], one_way)
        matrices.append(product(transpose(one_way), one_way))
    return matrices


def part(value):
    return max(-32768, min(32767, round(value))) & 0xFFFF


def bin_word(h, v):
    return part(h.real) | (part(h.imag) << 16) | (part(v.real) << 32) | (part(v.imag) << 48)


def line_bins(matrices):
    """Coherent speckle of constant strength and no noise, through an identity calibration."""
    first, second = [], []
    for depth, matrix in enumerate(matrices):
        speckle = AMPLITUDE * cmath.exp(0.05j * depth)
        first.append(bin_word(matrix[0][0] * speckle, matrix[1][0] * speckle))
        second.append(bin_word(matrix[0][1] * speckle, matrix[1][1] * speckle))
    words = first + second
    return [((ANGLE << 1) | 1, words[0])] + [(0, word) for word in words[1:]]


def model_codes(upper_step, lower_step, lower_orientation):
    """(AXIS, RET) per depth of the last line, after LINES - 1 lines of the same sample fill the history."""
    layers = [(UPPER_DEPTHS, upper_step, UPPER_ORIENTATION),
              (DEPTHS - UPPER_DEPTHS, lower_step, lower_orientation)]
    bins = line_bins(round_trip_matrices(layers)) * LINES
    model = engine.Engine(DEPTHS)
    pixels = model.run(bins, [(ENABLED, 0)] * LINES, [{ANGLE: IDENTITY_ROWS}])
    return [((tdata >> 12) & 0xFFF, tdata & 0xFFF) for tdata, _, _ in pixels[-DEPTHS:]]


def exact_axis(orientation):
    return (2 * orientation / 360 * 4096) % 4096


def exact_retardation(step):
    return 8 * step / 360 * 4096


def axis_error(code, exact):
    return (code - exact + 2048) % 4096 - 2048


def step_lsb(retardation):
    """Vector part of the model's q_step for a unit axis, in LSBs."""
    return step_quaternion(retardation, (1024, 0, 0))[1]


def errors_below(codes, orientation):
    exact = exact_axis(orientation)
    return [axis_error(codes[UPPER_DEPTHS + below][0], exact) for below in range(FIRST_DEPTH, LAST_DEPTH + 1)]


def report_case(upper_step, lower_step, lower_orientation):
    codes = model_codes(upper_step, lower_step, lower_orientation)
    axis = exact_axis(lower_orientation)
    retardation = exact_retardation(lower_step)
    last_retardation = codes[UPPER_DEPTHS + LAST_DEPTH][1]
    print(f"Upper {upper_step:.1f} deg a step at {UPPER_ORIENTATION:.0f} deg over lower {lower_step:.1f} deg "
          f"a step at {lower_orientation:.0f} deg, q_step vector {step_lsb(last_retardation)} LSB")
    print("   below  depth  AXIS exact  model   error codes  sphere deg  orient deg   RET exact  model")
    for below in REPORT_DEPTHS:
        depth = UPPER_DEPTHS + below
        code, ret = codes[depth]
        error = axis_error(code, axis)
        print(f"   {below:5d}  {depth:5d}  {axis:10.1f}  {code:5d}  {error:12.1f}  {error * CODE_DEGREES:10.2f}"
              f"  {error * CODE_DEGREES / 2:10.2f}  {retardation:10.1f}  {ret:5d}")
    errors = errors_below(codes, lower_orientation)
    worst = max(range(len(errors)), key=lambda k: abs(errors[k]))
    print(f"   worst {FIRST_DEPTH} to {LAST_DEPTH} below: {errors[worst]:.1f} codes "
          f"({errors[worst] * CODE_DEGREES:.2f} deg on the sphere) at {worst + FIRST_DEPTH} below")
    print()


def report_sweep():
    print(f"Upper {SWEEP_UPPER:.1f} deg a step at {UPPER_ORIENTATION:.0f} deg over lower layers at "
          f"{len(SWEEP_ORIENTATIONS)} orientations, {SWEEP_ORIENTATIONS[0]:.0f} to {SWEEP_ORIENTATIONS[-1]:.0f} deg")
    print("   lower step  q_step  worst codes  sphere deg  orient deg  orient  below"
          f"  {LAST_DEPTH} below median    max")
    for step in SWEEP_STEPS:
        worst = (0.0, 0.0, 0)
        finals = []
        for orientation in SWEEP_ORIENTATIONS:
            codes = model_codes(SWEEP_UPPER, step, orientation)
            errors = errors_below(codes, orientation)
            index = max(range(len(errors)), key=lambda k: abs(errors[k]))
            if abs(errors[index]) > abs(worst[0]):
                worst = (errors[index], orientation, index + FIRST_DEPTH)
            finals.append(abs(errors[-1]))
        finals.sort()
        error, orientation, below = worst
        lsb = step_lsb(round(exact_retardation(step)))
        print(f"   {step:10.1f}  {lsb:6d}  {error:11.1f}  {error * CODE_DEGREES:10.2f}  "
              f"{error * CODE_DEGREES / 2:10.2f}  {orientation:6.0f}  {below:5d}"
              f"  {finals[len(finals) // 2]:16.1f}  {finals[-1]:5.1f}")


print(f"psoct_engine model from input bins, {DEPTHS} depths, {UPPER_DEPTHS} depths of the upper layer, "
      f"line {LINES} of {LINES}")
print("AXIS in 12-bit codes on the Poincare sphere, RET in 12-bit codes of the four-depth round trip")
print()
for case in CASES:
    report_case(*case)
report_sweep()
