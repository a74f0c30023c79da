"""Depth recursion: overlying rotation as a unit quaternion, axis correction and axis angle."""

from fixedpoint import (
    CORDIC_UNIT,
    cordic_rotate,
    cordic_vector,
    rne,
    rne_sat,
    to_signed,
)

IDENTITY = (1024, 0, 0, 0)


def unpack_axis(word):
    """Split loc_axis[35:0] into (n1, n2, n3), n1 in the low 12 bits."""
    return tuple(to_signed(word >> (12 * k), 12) for k in range(3))


def pack_axis(axis):
    return sum((component & 0xFFF) << (12 * k) for k, component in enumerate(axis))


def step_quaternion(retardation, axis):
    """One depth step's one-way rotation, RET read as the 16-bit half-angle."""
    cosine, sine = cordic_rotate(CORDIC_UNIT, 0, retardation)
    n1, n2, n3 = axis
    return (
        rne_sat(cosine, 4, 12),
        rne_sat(sine * n1, 14, 12),
        rne_sat(sine * n2, 14, 12),
        rne_sat(sine * n3, 14, 12),
    )


def hamilton(p, q):
    pw, px, py, pz = p
    qw, qx, qy, qz = q
    return (
        pw * qw - px * qx - py * qy - pz * qz,
        pw * qx + px * qw + py * qz - pz * qy,
        pw * qy - px * qz + py * qw + pz * qx,
        pw * qz + px * qy - py * qx + pz * qw,
    )


def renormalize(product):
    """First-order renormalization q = u (3 - |u|^2) / 2 of a 2^20-scale product."""
    u = [rne_sat(component, 10, 15) for component in product]
    magnitude = sum(component * component for component in u)
    gain = rne(3 * (1 << 20) - magnitude, 11)
    return tuple(rne_sat(component * gain, 10, 12) for component in u)


def correct_axis(rotation, axis):
    """Turn the measured axis back by the overlying rotation; returns (e1, e3) at 2^20 scale."""
    w = rotation[0]
    ux, uy, uz = (-component for component in rotation[1:])
    n1, n2, n3 = axis
    t1 = rne(2 * (uy * n3 - uz * n2), 10)
    t2 = rne(2 * (uz * n1 - ux * n3), 10)
    t3 = rne(2 * (ux * n2 - uy * n1), 10)
    e1 = (n1 << 10) + w * t1 + (uy * t3 - uz * t2)
    e3 = (n3 << 10) + w * t3 + (ux * t2 - uy * t1)
    return e1, e3


def axis_angle(e1, e3):
    """12-bit axis angle from the corrected axis, 0 for a zero vector."""
    x = rne_sat(e3, 10, 12) << 2
    y = rne_sat(e1, 10, 12) << 2
    if x == 0 and y == 0:
        return 0
    _, angle, _, _ = cordic_vector(x, y)
    return rne(angle, 4) % 4096


class DepthRecursion:
    """DepthRecursion().pixel(retardation, axis, uniformity, first) -> (retardation, axis_angle, uniformity)

    One object per engine. retardation and uniformity are the unsigned loc_* codes, axis is
    (n1, n2, n3) signed. A first pixel resets the rotation to the identity before it is used.
    Pad pixels go through the same arithmetic as any other pixel.
    """

    def __init__(self):
        self.rotation = IDENTITY

    def pixel(self, retardation, axis, uniformity, first):
        if first:
            self.rotation = IDENTITY
        previous = self.rotation
        step = step_quaternion(retardation, axis)
        self.rotation = renormalize(hamilton(step, previous))
        e1, e3 = correct_axis(previous, axis)
        return retardation, axis_angle(e1, e3), uniformity
