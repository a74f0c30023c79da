#!/usr/bin/env python3
"""Stimulus and expected output of the depth recursion unit test: recur_vectors.py FOLDER [SEED]"""

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from fixedpoint import CORDIC_UNIT, cordic_rotate, cordic_vector, rne_sat  # noqa: E402
from recur import (  # noqa: E402
    DepthRecursion,
    correct_axis,
    hamilton,
    pack_axis,
    step_quaternion,
)

DEPTHS = 512
CORNER_AXES = [
    (0, 0, 0),
    (-2048, -2048, -2048),
    (2047, 2047, 2047),
    (-2048, 2047, -2048),
    (2047, -2048, 2047),
    (1024, 0, 0),
    (0, 1024, 0),
    (0, 0, 1024),
    (-1024, 0, 0),
    (0, 0, -1024),
    (1, -1, 1),
]
CORNER_RETARDATIONS = [0, 1, 7, 8, 1024, 2047, 2048, 4094, 4095]


class Pixel:
    def __init__(self, retardation, axis, uniformity, first=False, pad=False, depth=0, gap=0, rotation=None):
        self.retardation = retardation
        self.axis = axis
        self.uniformity = uniformity
        self.first = first
        self.pad = pad
        self.depth = depth
        self.gap = gap
        self.rotation = rotation


def unit_axis(rng):
    while True:
        v = [rng.gauss(0, 1) for _ in range(3)]
        length = math.sqrt(sum(c * c for c in v))
        if length > 1e-3:
            return tuple(round(1024 * c / length) for c in v)


def random_axis(rng):
    return tuple(rng.randrange(-2048, 2048) for _ in range(3))


# one-way Jones matrices of linear retarders, for a physically shaped line
def retarder(retardation_degrees, axis_degrees):
    half = math.radians(retardation_degrees) / 2
    a1 = math.sin(math.radians(2 * axis_degrees))
    a3 = math.cos(math.radians(2 * axis_degrees))
    s = -1j * math.sin(half)
    c = math.cos(half)
    return ((c + s * a3, s * a1), (s * a1, c - s * a3))


def multiply(a, b):
    return tuple(tuple(sum(a[r][k] * b[k][c] for k in range(2)) for c in range(2)) for r in range(2))


def local_codes(current, earlier):
    a, b, d = current[0][0], current[0][1], current[1][1]
    a_, b_, d_ = earlier[0][0], earlier[0][1], earlier[1][1]
    t0 = a * d_ + d * a_ - 2 * b * b_
    t3 = a * d_ - d * a_
    t1 = b * a_ - a * b_ + b * d_ - d * b_
    t2 = 1j * (b * a_ - a * b_ - b * d_ + d * b_)
    v = [t0.imag * t.real - t0.real * t.imag for t in (t1, t2, t3)]
    length = math.sqrt(sum(c * c for c in v))
    theta = math.atan2(length, abs(t0) ** 2)
    axis = tuple(round(1024 * c / length) if length else 0 for c in v)
    return min(2048, round(theta / (2 * math.pi) * 8192)), axis


def layered_line(rng):
    steps = []
    while len(steps) < DEPTHS:
        steps += [retarder(rng.uniform(0.3, 4.0), rng.uniform(0, 180))] * rng.randrange(20, 150)
    one_way = ((1, 0), (0, 1))
    round_trip = []
    for z in range(DEPTHS):
        if z > 0:
            one_way = multiply(steps[z - 1], one_way)
        transpose = ((one_way[0][0], one_way[1][0]), (one_way[0][1], one_way[1][1]))
        round_trip.append(multiply(transpose, one_way))
    pixels = []
    for z in range(DEPTHS):
        if z < 4:
            retardation, axis = 0, (0, 0, 0)
        else:
            retardation, axis = local_codes(round_trip[z], round_trip[z - 4])
        pixels.append(Pixel(retardation, axis, rng.randrange(256)))
    return pixels


def realistic_line(rng):
    return [Pixel(rng.randrange(2049), unit_axis(rng), rng.randrange(256)) for _ in range(DEPTHS)]


def random_line(rng):
    return [Pixel(rng.randrange(4096), random_axis(rng), rng.randrange(256)) for _ in range(DEPTHS)]


def corner_line(rng):
    pixels = []
    for z in range(DEPTHS):
        if z < 4:
            pixels.append(Pixel(0, (0, 0, 0), 0))
        elif z < 200:
            pixels.append(Pixel(rng.choice(CORNER_RETARDATIONS), rng.choice(CORNER_AXES), 255))
        elif z < 300:
            # drives the rotation far from unit length
            pixels.append(Pixel(4095, (-2048, -2048, -2048) if z % 7 else (2047, 2047, 2047), 0))
        else:
            pixels.append(Pixel(rng.choice(CORNER_RETARDATIONS), random_axis(rng), rng.randrange(256)))
    return pixels


# rounding ties at every narrowing of the unit
def ties(rotation, retardation, axis):
    found = set()
    cosine, sine = cordic_rotate(CORDIC_UNIT, 0, retardation)
    if cosine % 16 == 8:
        found.add("step_w")
    if any((sine * n) % 16384 == 8192 for n in axis):
        found.add("step_xyz")
    product = hamilton(step_quaternion(retardation, axis), rotation)
    if any(r % 1024 == 512 for r in product):
        found.add("u")
    u = [rne_sat(r, 10, 15) for r in product]
    magnitude = sum(c * c for c in u)
    if magnitude % 2048 == 1024:
        found.add("gain")
    gain = 1536 - rne_sat(magnitude, 11, 32)
    if any((c * gain) % 1024 == 512 for c in u):
        found.add("scale")
    qw, qx, qy, qz = rotation
    n1, n2, n3 = axis
    if any(c % 512 == 256 for c in (qy * n3 - qz * n2, qz * n1 - qx * n3, qx * n2 - qy * n1)):
        found.add("cross")
    e1, e3 = correct_axis(rotation, axis)
    if e1 % 1024 == 512 or e3 % 1024 == 512:
        found.add("corrected")
    x = rne_sat(e3, 10, 12) << 2
    y = rne_sat(e1, 10, 12) << 2
    if (x or y) and cordic_vector(x, y)[1] % 16 == 8:
        found.add("angle")
    return found


def tie_line(rng, counts):
    recursion = DepthRecursion()
    pixels = []
    for z in range(DEPTHS):
        best = None
        for _ in range(40):
            if rng.random() < 0.5:
                candidate = (rng.randrange(4096), random_axis(rng))
            else:
                candidate = (rng.randrange(2049), unit_axis(rng))
            score = sum(1.0 / (1 + counts.get(name, 0)) for name in ties(recursion.rotation, *candidate))
            if best is None or score > best[0]:
                best = (score, candidate)
        retardation, axis = best[1]
        for name in ties(recursion.rotation, retardation, axis):
            counts[name] = counts.get(name, 0) + 1
        recursion.pixel(retardation, axis, 0, z == 0)
        pixels.append(Pixel(retardation, axis, rng.randrange(256)))
    return pixels


def gain_tie_pixels(rng, count):
    """First pixels whose |u|^2 ends in an exact tie; q is the identity there, so u is q_step."""
    found = []
    while len(found) < count:
        retardation = rng.randrange(150, 600)
        component = rng.randrange(3)
        cosine, sine = cordic_rotate(CORDIC_UNIT, 0, retardation)
        w = rne_sat(cosine, 4, 12)
        for n in range(-2048, 2048):
            v = rne_sat(sine * n, 14, 12)
            if (w * w + v * v) % 2048 == 1024:
                axis = tuple(n if k == component else 0 for k in range(3))
                found.append((retardation, axis))
                break
    return found


# The step quaternion is at most 1.62 long, so from any input stream |r| stays below sqrt(3), the
# gain stays positive and no component of q passes 1.0. The testbench writes these rotations into
# the unit instead, so that the gain goes negative and each component saturates both ways.
SATURATING_ROTATIONS = [
    (-2048, -2048, -2048, -2048),
    (2047, 2047, 2047, 2047),
    (-2048, 0, 0, 0),
    (-2048, 1024, 0, 0),
    (-1536, 2047, -1024, 512),
]


def saturation_line(rng):
    pixels = [Pixel(0, (0, 0, 0), rng.randrange(256))]
    rotations = SATURATING_ROTATIONS + [
        tuple(rng.randrange(-2048, 2048) for _ in range(4)) for _ in range(27)
    ]
    for index, rotation in enumerate(rotations):
        if index < len(SATURATING_ROTATIONS):
            retardation, axis = 0, (0, 0, 0)
        else:
            retardation, axis = rng.randrange(4096), random_axis(rng)
        pixels.append(Pixel(retardation, axis, rng.randrange(256), rotation=rotation))

        # small axes keep the corrected axis clear of saturation, so the rotation shows in AXIS
        for _ in range(3):
            small_axis = tuple(rng.randrange(-16, 17) for _ in range(3))
            pixels.append(Pixel(rng.randrange(4096), small_axis, rng.randrange(256)))
    return pixels


def frame(pixels, rng, cut=None):
    """Marks depth 0, numbers the depths, turns the tail after a cut into pad pixels and sets gaps."""
    for z, pixel in enumerate(pixels):
        pixel.depth = z
        pixel.first = z == 0
        pixel.pad = cut is not None and z >= cut
        roll = rng.random()
        pixel.gap = 0 if roll < 0.8 else rng.randrange(1, 4) if roll < 0.97 else rng.randrange(4, 40)
    return pixels


def build(seed):
    rng = random.Random(seed)
    search = {}
    lines = [
        frame(layered_line(rng), rng),
        frame(corner_line(rng), rng),
        frame(random_line(rng), rng, cut=300),
        frame(realistic_line(rng), rng),
        frame(tie_line(rng, search), rng),
        frame(layered_line(rng), rng, cut=5),
        frame(random_line(rng), rng),
        frame(tie_line(rng, search), rng),
    ]
    for line, (retardation, axis) in zip(lines[1::2], gain_tie_pixels(rng, 4)):
        line[0].retardation = retardation
        line[0].axis = axis
    # back to back: the next line starts at the minimum spacing after a line's last pixel
    lines[3][0].gap = 0

    # the pixel before a written rotation must have left the loop
    lines.append(frame(saturation_line(rng), rng))
    for pixel in lines[-1]:
        if pixel.rotation is not None:
            pixel.gap = 16

    recursion = DepthRecursion()
    stimulus = []
    expected = []
    counts = {}
    for line in lines:
        for pixel in line:
            if pixel.rotation is not None:
                recursion.rotation = pixel.rotation
            rotation = (1024, 0, 0, 0) if pixel.first else recursion.rotation
            for name in ties(rotation, pixel.retardation, pixel.axis):
                counts[name] = counts.get(name, 0) + 1
            retardation, angle, uniformity = recursion.pixel(
                pixel.retardation, pixel.axis, pixel.uniformity, pixel.first
            )
            stimulus.append(
                (int(pixel.rotation is not None) << 123)
                | (pack_rotation(pixel.rotation or (0, 0, 0, 0)) << 75)
                | (pixel.gap << 67)
                | (int(pixel.first) << 66)
                | (int(pixel.pad) << 65)
                | (pixel.depth << 56)
                | (pixel.retardation << 44)
                | (pack_axis(pixel.axis) << 8)
                | pixel.uniformity
            )
            expected.append(
                (int(pixel.first) << 42)
                | (int(pixel.pad) << 41)
                | (pixel.depth << 32)
                | (retardation << 20)
                | (angle << 8)
                | uniformity
            )
    return stimulus, expected, counts


def pack_rotation(rotation):
    """(w, x, y, z) as 48 bits, w in the top 12."""
    return sum((component & 0xFFF) << (12 * (3 - k)) for k, component in enumerate(rotation))


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: recur_vectors.py FOLDER [SEED]")
    folder = Path(sys.argv[1])
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    stimulus, expected, counts = build(seed)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "sizes.hex").write_text(f"{len(stimulus):08x}\n")
    (folder / "stimulus.hex").write_text("".join(f"{word:031x}\n" for word in stimulus))
    (folder / "expected.hex").write_text("".join(f"{word:011x}\n" for word in expected))
    print(f"{len(stimulus)} pixels; ties hit: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))


if __name__ == "__main__":
    main()
