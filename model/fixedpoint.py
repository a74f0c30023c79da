"""Fixed-point primitives shared by every unit of the reference model."""

import math

# CORDIC angle table, 16-bit binary angle (65536 is one turn)
ATAN16 = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]

CORDIC_ITERATIONS = 14

# 1/K for 14 iterations: start value of a gain-free shadow or rotation (2^14 scale)
CORDIC_UNIT = 9949

# 1/K in 2^15 scale, used to remove the gain of a vectoring result
CORDIC_GAIN_INVERSE = 19898


def rne(value, shift):
    """Divide by 2^shift and round to nearest, ties to even."""
    if shift <= 0:
        return value << (-shift)
    floor = value >> shift
    remainder = value - (floor << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (floor & 1)):
        floor += 1
    return floor


def saturate(value, width):
    """Clamp to a signed two's-complement range of the given width."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def rne_sat(value, shift, width):
    return saturate(rne(value, shift), width)


def signed_bits(value):
    """Smallest two's-complement width that holds the value."""
    if value >= 0:
        return value.bit_length() + 1
    return (-value - 1).bit_length() + 1


def block_normalize(values, width):
    """Shift a group right by one common amount so that every member fits the width.

    The shift is the smallest that makes the widest member fit before rounding;
    each member is then rounded to nearest even and saturated.
    """
    widest = max(signed_bits(v) for v in values)
    shift = max(0, widest - width)
    return [rne_sat(v, shift, width) for v in values], shift


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def cordic_vector(x, y, shadow_x=0, shadow_y=0, iterations=CORDIC_ITERATIONS):
    """Vectoring CORDIC with an optional shadow vector.

    Drives y to zero. Returns (x, angle, shadow_x, shadow_y): x is the length
    times the gain K, angle is atan2(y, x) as a 16-bit binary angle, and the
    shadow vector has been turned by minus that angle and scaled by K.
    """
    angle = 0
    if x < 0:
        x, y = -x, -y
        shadow_x, shadow_y = -shadow_x, -shadow_y
        angle = 32768
    for i in range(iterations):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            shadow_x, shadow_y = shadow_x + (shadow_y >> i), shadow_y - (shadow_x >> i)
            angle += ATAN16[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            shadow_x, shadow_y = shadow_x - (shadow_y >> i), shadow_y + (shadow_x >> i)
            angle -= ATAN16[i]
    return x, angle & 0xFFFF, shadow_x, shadow_y


def cordic_rotate(x, y, angle, iterations=CORDIC_ITERATIONS):
    """Rotation CORDIC: turns (x, y) by a signed 16-bit binary angle, gain K."""
    angle = to_signed(angle, 16)
    for i in range(iterations):
        if angle >= 0:
            x, y = x - (y >> i), y + (x >> i)
            angle -= ATAN16[i]
        else:
            x, y = x + (y >> i), y - (x >> i)
            angle += ATAN16[i]
    return x, y
