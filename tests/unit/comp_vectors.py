#!/usr/bin/env python3
"""Writes the compensation testbench's commands, pixels and expected S words into a folder."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import comp  # noqa: E402

DEPTHS = 512

OP_CAL_WRITE = 1
OP_CAL_READ = 2
OP_LINE = 3
OP_END = 4

MODE_PLAIN = 0
MODE_COMMIT_SAME_CYCLE = 1
MODE_READ_SAME_CYCLE = 2
MODE_COMMIT_BEFORE = 3

# Depth 0 comes at least four cycles after line_load, as ingress issues it.
LOAD_LEAD = 4

EXTREMES = [-32768, -32767, -1, 0, 1, 32767]


def fits(value):
    return -32768 <= value <= 32767


def pack_complex(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


def pack_row(entries):
    return pack_complex(*entries[0]) | (pack_complex(*entries[1]) << 32)


def pack_jones(entries):
    word = 0
    for index, entry in enumerate(entries):
        word |= pack_complex(*entry) << (32 * index)
    return word


def command(opcode, angle=0, gain=0, count=0, lead=0, gap=0, mode=0, row=0, data=0):
    word = opcode << 248
    word |= angle << 239
    word |= gain << 232
    word |= count << 216
    word |= lead << 200
    word |= gap << 184
    word |= mode << 176
    word |= row << 128
    word |= data
    return word


class Bench:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.table = {}
        self.commands = []
        self.jones = []
        self.expected = []

    def random_part(self, bits):
        return self.random.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)

    def random_matrix(self, bits=16):
        return [self.random.getrandbits(64) if bits == 16 else
                pack_row([(self.random_part(bits), self.random_part(bits)) for _ in range(2)])
                for _ in range(2)]

    def cal_write(self, angle, rows):
        self.commands.append(command(OP_CAL_WRITE, angle=angle, data=rows[0] | (rows[1] << 64)))
        self.table[angle] = tuple(rows)

    def cal_read(self, angle, row):
        self.commands.append(command(OP_CAL_READ, angle=angle, row=row, data=self.table[angle][row]))

    def line(self, angle, gain, pixels, lead=0, gap=8, mode=MODE_PLAIN, new_rows=None, read_row=0):
        """pixels: list of 128-bit Jones words; the rest of the 512 depths are pad pixels.

        Depth 0 comes LOAD_LEAD + lead cycles after line_load.
        """
        data = 0
        if mode in (MODE_COMMIT_SAME_CYCLE, MODE_COMMIT_BEFORE):
            data = new_rows[0] | (new_rows[1] << 64)
        if mode == MODE_COMMIT_BEFORE:
            self.table[angle] = tuple(new_rows)
        if mode == MODE_READ_SAME_CYCLE:
            data = self.table[angle][read_row]
        self.commands.append(command(OP_LINE, angle=angle, gain=gain, count=len(pixels),
                                     lead=LOAD_LEAD + lead, gap=gap, mode=mode, row=read_row, data=data))
        row0, row1 = self.table[angle]
        for depth in range(DEPTHS):
            pad = depth >= len(pixels)
            word = 0 if pad else pixels[depth]
            if not pad:
                self.jones.append(word)
            sym = comp.compensate_word(word, row0, row1, gain)
            first = 1 if depth == 0 else 0
            self.expected.append((first << 70) | (int(pad) << 69) | (depth << 60) | sym)
        if mode == MODE_COMMIT_SAME_CYCLE:
            self.table[angle] = tuple(new_rows)

    def random_pixels(self, count, bits):
        return [pack_jones([(self.random_part(bits), self.random_part(bits)) for _ in range(4)])
                for _ in range(count)]

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.commands.append(command(OP_END))
        with open(os.path.join(folder, "commands.hex"), "w") as handle:
            handle.writelines(f"{word:064x}\n" for word in self.commands)
        with open(os.path.join(folder, "jones.hex"), "w") as handle:
            handle.writelines(f"{word:032x}\n" for word in self.jones)
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            handle.writelines(f"{word:018x}\n" for word in self.expected)
        with open(os.path.join(folder, "sizes.hex"), "w") as handle:
            handle.write(f"{len(self.commands):08x}\n{len(self.jones):08x}\n{len(self.expected):08x}\n")


def build(seed):
    bench = Bench(seed)
    unit = 1 << 14

    # calibration memories
    identity = [pack_row([(unit, 0), (0, 0)]), pack_row([(0, 0), (unit, 0)])]
    extreme = [pack_row([(-32768, -32768), (-32768, -32768)]),
               pack_row([(-32768, 32767), (32767, -32768)])]
    bench.cal_write(0, identity)
    bench.cal_write(511, extreme)
    angles = bench.random.sample(range(1, 511), 10)
    for angle in angles:
        bench.cal_write(angle, bench.random_matrix())
    for angle in [0, 511] + angles[:4]:
        bench.cal_read(angle, 0)
        bench.cal_read(angle, 1)

    # identity matrix: S00 = H1, S11 = V2, Soff = (H2 + V1) / 2 with ties to even
    ties = []
    for value in range(-6, 7):
        ties.append(pack_jones([(value, -value), (value, value + 1), (value + 2, -value), (-value, value)]))
    small = bench.random_pixels(DEPTHS - len(ties), 10)
    bench.line(0, 0, ties + small, lead=0, gap=4)

    # identity with gain: ties at every shift, and saturation at the edge of 10 bits
    for gain in (1, 2, 5, 15):
        pixels = []
        step = 1 << gain
        for k in range(-8, 9):
            value = k * step + (step >> 1)
            if fits(value) and fits(3 * value):
                pixels.append(pack_jones([(value, -value), (value, 3 * value), (-value, value), (value, -value)]))
        for edge in (511, 512, -512, -513):
            value = edge * step
            if fits(value) and fits(value + (step >> 1)):
                pixels.append(pack_jones([(value, value + (step >> 1)), (0, 0), (0, 0), (-value, value)]))
        pixels += bench.random_pixels(DEPTHS - len(pixels), 16)
        bench.line(0, gain, pixels, lead=gain % 4, gap=0)

    # extreme matrix and extreme Jones entries
    pixels = [pack_jones([(bench.random.choice(EXTREMES), bench.random.choice(EXTREMES)) for _ in range(4)])
              for _ in range(DEPTHS)]
    for gain in (0, 15):
        bench.line(511, gain, pixels, lead=1, gap=3)

    # zero inputs that are not pads
    bench.line(angles[0], 3, [0] * 40 + bench.random_pixels(DEPTHS - 40, 14), lead=2)

    # random lines, some cut short, every gain shift
    gains = list(range(16))
    bench.random.shuffle(gains)
    leads = [0, 1, 3, 7, 40, 0, 2, 5]
    for index, gain in enumerate(gains):
        angle = bench.random.choice(angles)
        count = DEPTHS if index % 3 else bench.random.randint(1, DEPTHS - 1)
        bits = bench.random.randint(8, 16)
        bench.line(angle, gain, bench.random_pixels(count, bits), lead=leads[index % len(leads)],
                   gap=bench.random.choice([0, 1, 6, 30]))
        if index == 4:
            bench.cal_read(angle, 1)

    # commit and read meeting line_load
    target = angles[1]
    for _ in range(2):
        bench.line(target, 6, bench.random_pixels(DEPTHS, 16), mode=MODE_COMMIT_SAME_CYCLE,
                   new_rows=bench.random_matrix(), gap=0)
        bench.line(target, 6, bench.random_pixels(DEPTHS, 16), gap=0)
    bench.line(target, 7, bench.random_pixels(DEPTHS, 16), mode=MODE_COMMIT_BEFORE,
               new_rows=bench.random_matrix(), gap=2)
    bench.line(target, 7, bench.random_pixels(DEPTHS, 16), mode=MODE_READ_SAME_CYCLE, read_row=1, gap=0)
    bench.line(target, 8, bench.random_pixels(DEPTHS, 16), mode=MODE_READ_SAME_CYCLE, read_row=0, lead=3)
    bench.cal_read(target, 0)
    bench.cal_read(target, 1)
    return bench


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: comp_vectors.py OUTPUT_FOLDER [SEED]")
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    build(seed).write(sys.argv[1])


if __name__ == "__main__":
    main()
