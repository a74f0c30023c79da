"""Averaging network: five-line, four-depth sums of S, sample power and uniformity."""

from fixedpoint import to_signed

PART_WIDTH = 10
TERM_WIDTH = 15
HISTORY_LINES = 4
DEPTHS = 512
WINDOW_DEPTHS = 4
SAMPLES = 20
UNIFORMITY_MAX = 255

# weight of each part in a squared norm, in S order
PART_WEIGHTS = (1, 1, 2, 2, 1, 1)


def unpack_word(word):
    """Six signed parts (S00.I, S00.Q, Soff.I, Soff.Q, S11.I, S11.Q) of a 60-bit S word."""
    return tuple(to_signed(word >> (PART_WIDTH * k), PART_WIDTH) for k in range(6))


def pack_word(parts):
    word = 0
    for k, part in enumerate(parts):
        word |= (part & ((1 << PART_WIDTH) - 1)) << (PART_WIDTH * k)
    return word


def pack_terms(terms):
    """avg_terms: six 15-bit parts in S order, A00.I in the low bits."""
    word = 0
    for k, term in enumerate(terms):
        word |= (term & ((1 << TERM_WIDTH) - 1)) << (TERM_WIDTH * k)
    return word


def squared_norm(parts):
    """|x00|^2 + 2 |xoff|^2 + |x11|^2 over the six parts."""
    return sum(weight * part * part for weight, part in zip(PART_WEIGHTS, parts))


def uniformity(coherent_power, window_power):
    if window_power == 0:
        return 0
    return min(UNIFORMITY_MAX, (256 * coherent_power) // (SAMPLES * window_power))


class AveragingNetwork:
    """Per-pixel model: start_line(restart) at each depth-0 pixel, then pixel(depth, word, pad) -> (terms, U).

    The object holds the four history memories, the write slot, the valid bits
    and the last three depths of the line. The memories keep their contents
    over reset(), as the SRAMs do.
    """

    def __init__(self, depths=DEPTHS):
        self.depths = depths
        self.memory = [[None] * depths for _ in range(HISTORY_LINES)]
        self.reset()

    def reset(self):
        self.slot = HISTORY_LINES - 1
        self.valid = [False] * HISTORY_LINES
        self.snapshot = [False] * HISTORY_LINES
        self.line_sums = []
        self.powers = []

    def start_line(self, restart):
        self.slot = (self.slot + 1) % HISTORY_LINES
        if restart:
            self.valid = [False] * HISTORY_LINES
            self.snapshot = [False] * HISTORY_LINES
        else:
            self.snapshot = list(self.valid)
            self.valid[self.slot] = False
        self.line_sums = []
        self.powers = []

    def history(self, depth):
        """The S parts of the four history lines at a depth, zero where a line does not count."""
        samples = []
        for index in range(HISTORY_LINES):
            if not self.snapshot[index]:
                samples.append((0,) * 6)
                continue
            word = self.memory[index][depth]
            if word is None:
                raise ValueError(f"history {index} read at depth {depth} before it was written")
            samples.append(unpack_word(word))
        return samples

    def pixel(self, depth, word, pad=False):
        """One depth of the line. Returns (A as six parts, U)."""
        current = unpack_word(word)
        samples = [current] + self.history(depth)

        # sums over five lines and four depths
        line_sum = tuple(sum(sample[k] for sample in samples) for k in range(6))
        self.line_sums = ([line_sum] + self.line_sums)[:WINDOW_DEPTHS]
        terms = tuple(sum(line[k] for line in self.line_sums) for k in range(6))

        # powers
        sample_power = sum(squared_norm(sample) for sample in samples)
        self.powers = ([sample_power] + self.powers)[:WINDOW_DEPTHS]
        window_power = sum(self.powers)
        coherent_power = squared_norm(terms)

        # history write, after the reads
        if not pad:
            self.memory[self.slot][depth] = word & ((1 << (6 * PART_WIDTH)) - 1)
            if depth == self.depths - 1:
                self.valid[self.slot] = True

        return terms, uniformity(coherent_power, window_power)

    def pad_pixel(self, depth, word=0):
        return self.pixel(depth, word, pad=True)

    def step(self, first, pad, depth, word, restart):
        """One pixel as the unit sees it on the sym bus; returns (avg_terms word, U)."""
        if first:
            self.start_line(restart)
        terms, value = self.pixel(depth, word, pad)
        return pack_terms(terms), value
