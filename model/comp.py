"""Compensation: K = C J with the line's calibration matrix, transpose symmetry, 60-bit S word."""

from fixedpoint import rne_sat, to_signed

PART_WIDTH = 10
CAL_SCALE_SHIFT = 14


def split_complex(word):
    """(I, Q) of a 32-bit complex value, I in the low half."""
    return to_signed(word, 16), to_signed(word >> 16, 16)


def calibration_matrix(row0, row1):
    """C as ((C00, C01), (C10, C11)) from the two 64-bit calibration rows."""
    return (
        (split_complex(row0), split_complex(row0 >> 32)),
        (split_complex(row1), split_complex(row1 >> 32)),
    )


def unpack_jones(word):
    """(H1, V1, H2, V2) from the 128-bit pix_jones word."""
    return tuple(split_complex(word >> (32 * k)) for k in range(4))


def complex_product(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def complex_sum(x, y):
    return (x[0] + y[0], x[1] + y[1])


def product_matrix(matrix, h1, v1, h2, v2):
    """K = C J, exact, as ((K00, K01), (K10, K11)) of (I, Q) pairs."""
    jones = ((h1, h2), (v1, v2))
    return tuple(
        tuple(
            complex_sum(complex_product(matrix[row][0], jones[0][column]),
                        complex_product(matrix[row][1], jones[1][column]))
            for column in range(2)
        )
        for row in range(2)
    )


def symmetrize(k, gain_shift):
    """Six 10-bit parts (S00.I, S00.Q, Soff.I, Soff.Q, S11.I, S11.Q)."""
    shift = CAL_SCALE_SHIFT + gain_shift
    off = complex_sum(k[0][1], k[1][0])
    return (
        rne_sat(k[0][0][0], shift, PART_WIDTH),
        rne_sat(k[0][0][1], shift, PART_WIDTH),
        rne_sat(off[0], shift + 1, PART_WIDTH),
        rne_sat(off[1], shift + 1, PART_WIDTH),
        rne_sat(k[1][1][0], shift, PART_WIDTH),
        rne_sat(k[1][1][1], shift, PART_WIDTH),
    )


def pack_sym(parts):
    """The 60-bit S word, S00.I in bits 9:0 up to S11.Q in bits 59:50."""
    word = 0
    for index, part in enumerate(parts):
        word |= (part & 0x3FF) << (PART_WIDTH * index)
    return word


def compensate(h1, v1, h2, v2, calibration, gain_shift):
    """S(z) of one pixel: compensate((I, Q) x4, (row0, row1), g) -> 60-bit word.

    A pad pixel has every Jones entry zero and gives zero.
    """
    matrix = calibration_matrix(*calibration)
    return pack_sym(symmetrize(product_matrix(matrix, h1, v1, h2, v2), gain_shift))


def compensate_word(jones_word, row0, row1, gain_shift):
    """The same on the packed buses: 128-bit pix_jones and the two rows."""
    h1, v1, h2, v2 = unpack_jones(jones_word)
    return compensate(h1, v1, h2, v2, (row0, row1), gain_shift)
