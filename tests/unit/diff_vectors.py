#!/usr/bin/env python3
"""Writes the differential stage testbench's pixels and expected outputs into a folder."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import diff  # noqa: E402
from fixedpoint import (  # noqa: E402
    CORDIC_GAIN_INVERSE,
    CORDIC_UNIT,
    block_normalize,
    cordic_vector,
    rne,
    signed_bits,
)

DEPTHS = 512
LOW = -16384
HIGH = 16383


def pack_terms(terms):
    word = 0
    for index, value in enumerate(terms):
        word |= (value & 0x7FFF) << (15 * index)
    return word


def is_tie(value, shift):
    return shift > 0 and (value & ((1 << shift) - 1)) == 1 << (shift - 1)


def events(current, previous):
    """Names of the rare arithmetic cases that one pixel pair reaches."""
    found = set()
    t0, t1, t2, t3 = diff.pauli_components(current, previous)
    parts = list(t0 + t1 + t2 + t3)
    normalized, shift = block_normalize(parts, 15)
    if any(is_tie(value, shift) for value in parts):
        found.add("tie in the first normalization")
    if any(rne(value, shift) > HIGH for value in parts):
        found.add("saturation in the first normalization")
    if shift == 17:
        found.add("largest first shift")
    t0n = normalized[0:2]
    power = t0n[0] * t0n[0] + t0n[1] * t0n[1]
    cross = [t0n[1] * t[0] - t0n[0] * t[1] for t in (normalized[2:4], normalized[4:6], normalized[6:8])]
    scaled, second_shift = block_normalize([power] + cross, 16)
    if any(is_tie(value, second_shift) for value in [power] + cross):
        found.add("tie in the second normalization")
    if any(rne(value, second_shift) > 32767 for value in [power] + cross):
        found.add("saturation in the second normalization")
    if scaled[1] < 0:
        found.add("first CORDIC turned")
    if cross[0] < 0 and scaled[1] == 0:
        found.add("negative v1 rounded to zero")
    if scaled[1] == -32768:
        found.add("most negative v1")
    x1, _, ca, minus_sa = cordic_vector(scaled[1] << 2, scaled[2] << 2, CORDIC_UNIT, 0)
    if is_tie(x1 * CORDIC_GAIN_INVERSE, 15):
        found.add("tie in the first gain correction")
    x2, _, cb, minus_sb = cordic_vector(rne(x1 * CORDIC_GAIN_INVERSE, 15), scaled[3] << 2, CORDIC_UNIT, 0)
    if is_tie(x2 * CORDIC_GAIN_INVERSE, 15):
        found.add("tie in the second gain correction")
    _, theta, _, _ = cordic_vector(scaled[0] << 2, rne(x2 * CORDIC_GAIN_INVERSE, 15))
    if is_tie(theta, 3):
        found.add("tie in the retardation")
    if theta > 32768:
        found.add("theta below zero")
    if 16384 < theta <= 32768:
        found.add("theta above a quarter turn")
    if is_tie(cb * ca, 18) or is_tie(-cb * minus_sa, 18):
        found.add("tie in the axis products")
    if is_tie(minus_sb, 4):
        found.add("tie in n3")
    if max(signed_bits(v) for v in parts) <= 1:
        found.add("zero components")
    return found


def random_terms(rng, style):
    if style == "full":
        return tuple(rng.randint(LOW, HIGH) for _ in range(6))
    if style == "extreme":
        return tuple(rng.choice((LOW, HIGH, LOW + 1, -1, 0, 1)) for _ in range(6))
    if style == "small":
        shift = rng.randint(2, 14)
        return tuple(rng.randint(LOW, HIGH) >> shift for _ in range(6))
    if style == "sparse":
        return tuple(rng.choice((0, 0, 0, rng.randint(-8, 8), rng.randint(LOW, HIGH))) for _ in range(6))
    return (0,) * 6


def constructed_pairs():
    """Pairs (A(z), A(z-4)) built to reach both saturations exactly."""
    pairs = []
    # t0.I = t3.I = 217 x 151 = 32767 rounds to 16384 at shift 1
    pairs.append(((217, 0, 0, 0, 0, 0), (0, 0, 0, 0, 151, 0)))
    pairs.append(((-217, 0, 0, 0, 0, 0), (0, 0, 0, 0, 151, 0)))
    # t0 = -2 b b' with |t0|^2 just below a power of two, so r0 saturates
    for x in range(2, 16384, 2):
        for y in range(0, x + 1, 2):
            power = x * x + y * y
            shift = max(0, signed_bits(power) - 16)
            if shift and rne(power, shift) > 32767:
                pairs.append(((0, 0, 1, 0, 0, 0), (0, 0, -x // 2, -y // 2, 0, 0)))
                if len(pairs) >= 6:
                    return pairs
    return pairs


class Stream:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.stage = diff.DifferentialStage()
        self.pixels = []
        self.expected = []

    def pixel(self, terms, depth, pad, gap):
        uniformity = self.rng.randint(0, 255)
        retardation, (n1, n2, n3) = self.stage.step(terms, depth)
        first = int(depth == 0)
        word = pack_terms(terms)
        word |= uniformity << 90
        word |= depth << 98
        word |= pad << 107
        word |= first << 108
        word |= gap << 112
        self.pixels.append(word)
        result = diff.pack_axis(n1, n2, n3)
        result |= retardation << 36
        result |= uniformity << 48
        result |= depth << 56
        result |= pad << 65
        result |= first << 66
        self.expected.append(result)

    def gap(self):
        draw = self.rng.random()
        if draw < 0.8:
            return 0
        if draw < 0.97:
            return self.rng.randint(1, 5)
        return self.rng.randint(6, 60)

    def line(self, make_terms, pad_from=DEPTHS, pad_terms=None):
        for depth in range(DEPTHS):
            pad = int(depth >= pad_from)
            if pad:
                terms = pad_terms(depth) if pad_terms else (0,) * 6
            else:
                terms = make_terms(depth)
            self.pixel(terms, depth, pad, self.gap())

    def directed_line(self, pairs):
        """Each pair sits four depths apart: A(z-4) in the first half of eight depths, A(z) in the second."""
        pool = list(pairs)
        terms = [None] * DEPTHS
        for group in range(DEPTHS // 8):
            for lane in range(4):
                if pool:
                    current, previous = pool.pop(0)
                else:
                    current = random_terms(self.rng, "sparse")
                    previous = random_terms(self.rng, "sparse")
                terms[8 * group + lane] = previous
                terms[8 * group + 4 + lane] = current
        self.line(lambda depth: terms[depth])
        return len(pool)


def search_pairs(rng, tries):
    """Pairs from structured random inputs that reach each rare case, a few of each."""
    wanted = {}
    styles = ("full", "extreme", "small", "sparse")
    for attempt in range(tries):
        current = random_terms(rng, styles[attempt % 4])
        previous = random_terms(rng, styles[(attempt // 4) % 4])
        for name in events(current, previous):
            hits = wanted.setdefault(name, [])
            if len(hits) < 8:
                hits.append((current, previous))
    return wanted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--search", type=int, default=40000, help="random pairs tried for rare cases")
    args = parser.parse_args()

    stream = Stream(args.seed)
    rng = stream.rng

    found = search_pairs(rng, args.search)
    pairs = constructed_pairs()
    for name in sorted(found):
        pairs.extend(found[name])
    stream.directed_line(pairs[:256])

    stream.line(lambda depth: random_terms(rng, "full"))
    stream.line(lambda depth: random_terms(rng, "extreme"))
    stream.line(lambda depth: random_terms(rng, "small"))
    stream.line(lambda depth: random_terms(rng, "sparse"), pad_from=300)
    stream.line(lambda depth: (0,) * 6 if depth % 16 < 8 else random_terms(rng, "sparse"))
    stream.line(lambda depth: random_terms(rng, "full"), pad_from=5,
                pad_terms=lambda depth: random_terms(rng, "small"))

    # a smooth line, as from tissue, whose A varies slowly with depth
    base = [rng.randint(-4000, 4000) for _ in range(6)]
    stream.line(lambda depth: tuple(max(LOW, min(HIGH, b + (depth * (k + 3) * 7) % 2001 - 1000))
                                    for k, b in enumerate(base)))

    reached = set()
    for current, previous in pairs[:256]:
        reached |= events(current, previous)
    print("rare cases in the directed line:", ", ".join(sorted(reached)))

    os.makedirs(args.folder, exist_ok=True)
    with open(os.path.join(args.folder, "sizes.hex"), "w") as sizes:
        sizes.write(f"{len(stream.pixels):08x}\n")
    with open(os.path.join(args.folder, "pixels.hex"), "w") as pixels:
        for word in stream.pixels:
            pixels.write(f"{word:030x}\n")
    with open(os.path.join(args.folder, "expected.hex"), "w") as expected:
        for word in stream.expected:
            expected.write(f"{word:017x}\n")
    print(f"{len(stream.pixels)} pixels written to {args.folder}")


if __name__ == "__main__":
    main()
