"""Differential stage: local round-trip matrix between depths z-4 and z, retardation and axis."""

from fixedpoint import (
    CORDIC_GAIN_INVERSE,
    CORDIC_UNIT,
    block_normalize,
    cordic_vector,
    rne,
    rne_sat,
    to_signed,
)

HISTORY_DEPTHS = 4
TERM_WIDTH = 15


def unpack_terms(word):
    """Split the 90-bit avg_terms word into six signed parts in S order."""
    return tuple(to_signed(word >> (TERM_WIDTH * k), TERM_WIDTH) for k in range(6))


def pack_axis(n1, n2, n3):
    """The 36-bit loc_axis word {n3, n2, n1}."""
    return ((n3 & 0xFFF) << 24) | ((n2 & 0xFFF) << 12) | (n1 & 0xFFF)


def complex_product(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def pauli_components(current, previous):
    """Doubled Pauli components t0, t1, t2, t3 of A(z) adj(A(z-4)), each as (I, Q)."""
    a = current[0:2]
    b = current[2:4]
    d = current[4:6]
    a_prev = previous[0:2]
    b_prev = previous[2:4]
    d_prev = previous[4:6]

    ad = complex_product(a, d_prev)
    da = complex_product(d, a_prev)
    bb = complex_product(b, b_prev)
    ba = complex_product(b, a_prev)
    ab = complex_product(a, b_prev)
    bd = complex_product(b, d_prev)
    db = complex_product(d, b_prev)

    t0 = tuple(ad[k] + da[k] - 2 * bb[k] for k in range(2))
    t3 = tuple(ad[k] - da[k] for k in range(2))
    upper = tuple(ba[k] - ab[k] for k in range(2))
    lower = tuple(bd[k] - db[k] for k in range(2))
    t1 = tuple(upper[k] + lower[k] for k in range(2))
    difference = tuple(upper[k] - lower[k] for k in range(2))
    t2 = (-difference[1], difference[0])
    return t0, t1, t2, t3


def local_retardation(current, previous):
    """RET and (n1, n2, n3) for one pixel at z >= 4, from A(z) and A(z-4) as six-part tuples.

    theta is clamped to 0 to 90 degrees, so RET lies in 0 to 2048.
    """
    t0, t1, t2, t3 = pauli_components(current, previous)
    parts, _ = block_normalize(list(t0 + t1 + t2 + t3), 15)
    t0 = parts[0:2]
    components = (parts[2:4], parts[4:6], parts[6:8])

    r0 = t0[0] * t0[0] + t0[1] * t0[1]
    v = [t0[1] * t[0] - t0[0] * t[1] for t in components]
    (r0, v1, v2, v3), _ = block_normalize([r0] + v, 16)

    x1, _, ca, minus_sa = cordic_vector(v1 << 2, v2 << 2, CORDIC_UNIT, 0)
    sa = -minus_sa
    x2, _, cb, minus_sb = cordic_vector(rne(x1 * CORDIC_GAIN_INVERSE, 15), v3 << 2, CORDIC_UNIT, 0)
    sb = -minus_sb
    _, theta, _, _ = cordic_vector(r0 << 2, rne(x2 * CORDIC_GAIN_INVERSE, 15))

    theta = min(max(to_signed(theta, 16), 0), 16384)
    retardation = rne(theta, 3)
    n1 = rne_sat(cb * ca, 18, 12)
    n2 = rne_sat(cb * sa, 18, 12)
    n3 = rne_sat(sb, 4, 12)
    return retardation, (n1, n2, n3)


class DifferentialStage:
    """Per-line depth history. step(terms, depth) -> (RET, (n1, n2, n3)) for every pixel, pads included.

    terms is the six signed 15-bit parts of A(z) (A00.I, A00.Q, Aoff.I, Aoff.Q, A11.I, A11.Q).
    The uniformity and the flags pass through the stage unchanged and are not modelled here.
    """

    def __init__(self):
        self.history = [(0,) * 6] * HISTORY_DEPTHS

    def step(self, terms, depth):
        previous = self.history[0]
        self.history = self.history[1:] + [tuple(terms)]
        if depth < HISTORY_DEPTHS:
            return 0, (0, 0, 0)
        return local_retardation(terms, previous)
