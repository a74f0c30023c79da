#!/usr/bin/env python3
"""Writes stimulus and expected output of the averaging network's unit testbench.

usage: avg_vectors.py OUTPUT_FOLDER [--seed N] [--depths N]
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import avg  # noqa: E402

DEPTHS = avg.DEPTHS
PART_MIN = -512
PART_MAX = 511


def random_word(rng, zero_share=0.0):
    parts = []
    for _ in range(6):
        if rng.random() < zero_share:
            parts.append(0)
        else:
            parts.append(rng.randint(PART_MIN, PART_MAX))
    return avg.pack_word(parts)


def constant_word(value):
    return avg.pack_word([value] * 6)


class Stimulus:
    def __init__(self, rng):
        self.rng = rng
        self.pixels = []
        self.reset_pending = False

    def line(self, words, restart=False, issued=None, line_gap=None, pixel_gaps=True):
        """One line: words[depth] for the issued depths, pads after them."""
        if issued is None:
            issued = DEPTHS
        for depth in range(DEPTHS):
            pad = depth >= issued
            word = words[depth] if not pad else 0
            if depth == 0:
                gap = self.rng.randint(0, 40) if line_gap is None else line_gap
            elif pixel_gaps and self.rng.random() < 0.05:
                gap = self.rng.randint(1, 12)
            else:
                gap = 0
            self.pixels.append({
                "gap": gap,
                "reset": self.reset_pending and depth == 0,
                "restart": restart,
                "first": depth == 0,
                "pad": pad,
                "depth": depth,
                "word": word,
            })
        self.reset_pending = False

    def reset(self):
        self.reset_pending = True


def build(rng):
    stimulus = Stimulus(rng)

    # random lines after reset, one of them cut short
    for _ in range(2):
        stimulus.line([random_word(rng) for _ in range(DEPTHS)])
    stimulus.line([random_word(rng) for _ in range(DEPTHS)], issued=300)
    for _ in range(3):
        stimulus.line([random_word(rng, 0.3) for _ in range(DEPTHS)], pixel_gaps=False, line_gap=0)

    # maximum magnitudes: five equal lines give F = 20 W and U = 255
    for _ in range(5):
        stimulus.line([constant_word(PART_MIN)] * DEPTHS)
    for value in (PART_MAX, PART_MIN):
        stimulus.line([constant_word(value)] * DEPTHS)

    # zero lines after a restart: W = 0, then single samples
    stimulus.line([0] * DEPTHS, restart=True)
    words = [0] * DEPTHS
    for depth in (0, 1, 100, 200, 203, DEPTHS - 1):
        words[depth] = random_word(rng)
    stimulus.line(words)

    # identical lines, so that every window holds equal samples and U is exact
    base = [random_word(rng) for _ in range(DEPTHS)]
    for _ in range(5):
        stimulus.line(base)

    # lines cut after depth 0 and before the last depth
    stimulus.line([random_word(rng) for _ in range(DEPTHS)], issued=1)
    stimulus.line([random_word(rng) for _ in range(DEPTHS)], issued=DEPTHS - 1)
    for _ in range(2):
        stimulus.line([random_word(rng, 0.5) for _ in range(DEPTHS)])

    # reset between lines keeps the memories but clears the valid bits
    stimulus.reset()
    for _ in range(2):
        stimulus.line([random_word(rng) for _ in range(DEPTHS)])
    stimulus.line([random_word(rng) for _ in range(DEPTHS)], restart=True)
    for _ in range(4):
        stimulus.line([random_word(rng, 0.2) for _ in range(DEPTHS)])
    return stimulus.pixels


def expect(pixels):
    network = avg.AveragingNetwork(DEPTHS)
    results = []
    for pixel in pixels:
        if pixel["reset"]:
            network.reset()
        terms, uniformity = network.step(pixel["first"], pixel["pad"], pixel["depth"],
                                         pixel["word"], pixel["restart"])
        results.append((terms, uniformity))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--depths", type=int, default=avg.DEPTHS, help="depths of a line (512 or 1024)")
    arguments = parser.parse_args()

    # The model takes the line length from its module.
    global DEPTHS
    DEPTHS = arguments.depths

    rng = random.Random(arguments.seed)
    pixels = build(rng)
    results = expect(pixels)
    os.makedirs(arguments.folder, exist_ok=True)

    # stimulus: gap (81:74), reset (73), restart (72), first (71), pad (70), depth (69:60), word (59:0)
    with open(os.path.join(arguments.folder, "avg_stimulus.hex"), "w") as stream:
        for pixel in pixels:
            value = (pixel["gap"] << 74) | (int(pixel["reset"]) << 73) | (int(pixel["restart"]) << 72)
            value |= (int(pixel["first"]) << 71) | (int(pixel["pad"]) << 70) | (pixel["depth"] << 60)
            value |= pixel["word"]
            stream.write(f"{value:021x}\n")

    # expected: first (109), pad (108), depth (107:98), uniformity (97:90), terms (89:0)
    with open(os.path.join(arguments.folder, "avg_expected.hex"), "w") as stream:
        for pixel, (terms, uniformity) in zip(pixels, results):
            value = (int(pixel["first"]) << 109) | (int(pixel["pad"]) << 108) | (pixel["depth"] << 98)
            value |= (uniformity << 90) | terms
            stream.write(f"{value:028x}\n")

    with open(os.path.join(arguments.folder, "avg_count.hex"), "w") as stream:
        stream.write(f"{len(pixels):08x}\n")

    histogram = {}
    for _, uniformity in results:
        histogram[uniformity] = histogram.get(uniformity, 0) + 1
    print(f"{len(pixels)} pixels, U = 0: {histogram.get(0, 0)}, U = 255: {histogram.get(255, 0)}, "
          f"{len(histogram)} distinct values of U")


if __name__ == "__main__":
    main()
