# ==========================================================================
# isdbt_tables.py : carrier tables of ARIB STD-B31, chapter 3
# ==========================================================================

from functools import lru_cache

# Values are typed from ARIB STD-B31, "Transmission System for Digital
# Terrestrial Television Broadcasting", chapter 3. Each table names its
# section and table title. Segment numbers in the standard run 0 to 12.
# The part numbers its 33 segments by position, s = 0 to 32, and looks up
# segment s in the standard's column for segment number s mod 13. That
# lookup rule belongs to this part, not to the standard.

SEGMENTS_IN_STANDARD = 13

CARRIERS_PER_SEGMENT = {1: 108, 2: 216, 3: 432}
DATA_CARRIERS_PER_SEGMENT = {1: 96, 2: 192, 3: 384}
SEGMENTS_IN_BAND = 33

# Time interleaving length I for MODE bit 4 set
INTERLEAVE_LENGTH = {1: 4, 2: 2, 3: 1}


def band_carriers(mode):
    return SEGMENTS_IN_BAND * CARRIERS_PER_SEGMENT[mode] + 1


def standard_segment(segment):
    return segment % SEGMENTS_IN_STANDARD


# --------------------------------------------------------------------------
# AC and TMCC positions, synchronous modulation
# --------------------------------------------------------------------------
# Section 3.12, Table 3-15 "Arrangement of AC and TMCC carriers
# (synchronous modulation)". The standard lists the columns in the
# frequency order of the 13-segment spectrum, segment No. 11, 9, 7, 5, 3,
# 1, 0, 2, 4, 6, 8, 10, 12. Each row below is one AC or TMCC carrier
# across those columns.

TABLE_COLUMN_SEGMENTS = (11, 9, 7, 5, 3, 1, 0, 2, 4, 6, 8, 10, 12)

AC_ROWS = {
    1: (
        (10, 53, 61, 11, 20, 74, 35, 76, 4, 40, 8, 7, 98),
        (28, 83, 100, 101, 40, 100, 79, 97, 89, 89, 64, 89, 101),
    ),
    2: (
        (10, 61, 20, 35, 4, 8, 98, 53, 11, 74, 76, 40, 7),
        (28, 100, 40, 79, 89, 64, 101, 83, 101, 100, 97, 89, 89),
        (161, 119, 182, 184, 148, 115, 118, 169, 128, 143, 112, 116, 206),
        (191, 209, 208, 205, 197, 197, 136, 208, 148, 187, 197, 172, 209),
    ),
    3: (
        (10, 20, 4, 98, 11, 76, 7, 61, 35, 8, 53, 74, 40),
        (28, 40, 89, 101, 101, 97, 89, 100, 79, 64, 83, 100, 89),
        (161, 182, 148, 118, 128, 112, 206, 119, 184, 115, 169, 143, 116),
        (191, 208, 197, 136, 148, 197, 209, 209, 205, 197, 208, 187, 172),
        (277, 251, 224, 269, 290, 256, 226, 236, 220, 314, 227, 292, 223),
        (316, 295, 280, 299, 316, 305, 244, 256, 305, 317, 317, 313, 305),
        (335, 400, 331, 385, 359, 332, 377, 398, 364, 334, 344, 328, 422),
        (425, 421, 413, 424, 403, 388, 407, 424, 413, 352, 364, 413, 425),
    ),
}

TMCC_ROWS = {
    1: (
        (70, 25, 17, 86, 44, 47, 49, 31, 83, 61, 85, 101, 23),
    ),
    2: (
        (70, 17, 44, 49, 83, 85, 23, 25, 86, 47, 31, 61, 101),
        (133, 194, 155, 139, 169, 209, 178, 125, 152, 157, 191, 193, 131),
    ),
    3: (
        (70, 44, 83, 23, 86, 31, 101, 17, 49, 85, 25, 47, 61),
        (133, 155, 169, 178, 152, 191, 131, 194, 139, 209, 125, 157, 193),
        (233, 265, 301, 241, 263, 277, 286, 260, 299, 239, 302, 247, 317),
        (410, 355, 425, 341, 373, 409, 349, 371, 385, 394, 368, 407, 347),
    ),
}


def _column(rows, segment_number):
    column = TABLE_COLUMN_SEGMENTS.index(segment_number)
    return tuple(sorted(row[column] for row in rows))


def ac_positions(mode, segment):
    return _column(AC_ROWS[mode], standard_segment(segment))


def tmcc_positions(mode, segment):
    return _column(TMCC_ROWS[mode], standard_segment(segment))


# --------------------------------------------------------------------------
# Pilot PRBS initial values
# --------------------------------------------------------------------------
# Section 3.13.1, Table 3-16 "Initial value of the PRBS generating
# polynomial for each segment". Generator x^11 + x^9 + 1. Each value is
# written as in the standard, stage D1 on the left and D11 on the right.

PRBS_INITIAL = {
    1: ("11001000010", "00101111010", "00010000100", "11011100101",
        "10010100000", "01000101110", "11110110000", "01101011110",
        "00001011000", "11011001111", "10100100111", "11111111111",
        "01110001001"),
    2: ("01110001001", "00001011000", "00000100100", "10010100000",
        "00100011001", "11001000010", "01100111001", "11011100101",
        "11100110110", "01101011110", "00101010001", "11111111111",
        "00100001011"),
    3: ("00100001011", "11100110110", "11100111101", "00100011001",
        "01101010011", "01110001001", "10111010010", "10010100000",
        "01100010010", "11011100101", "11110100101", "11111111111",
        "00010011100"),
}


def prbs_initial_stages(mode, segment):
    """Stages D1 to D11 as a list of bits, D1 first."""
    return [int(bit) for bit in PRBS_INITIAL[mode][standard_segment(segment)]]


def prbs_step(stages):
    """Output bit (D11) and the next register, D1 first."""
    output = stages[10]
    feedback = stages[10] ^ stages[8]
    return output, [feedback] + stages[:10]


@lru_cache(maxsize=None)
def prbs_sequence(mode, segment):
    """w(k) for local index k = 0 to Ns-1 of one segment."""
    stages = prbs_initial_stages(mode, segment)
    bits = []
    for _ in range(CARRIERS_PER_SEGMENT[mode]):
        bit, stages = prbs_step(stages)
        bits.append(bit)
    return tuple(bits)


# --------------------------------------------------------------------------
# Intra-segment carrier randomization
# --------------------------------------------------------------------------
# Section 3.11.2.2, Table 3-13 (a), (b) and (c) "Intra-segment carrier
# randomization" for modes 1, 2 and 3. Entry u is the carrier number
# after randomization of carrier u of the rotated segment.

RANDOMIZE = {
    1: (
        80, 93, 63, 92, 94, 55, 17, 81, 6, 51, 9, 85, 89, 65, 52, 15,
        73, 66, 46, 71, 12, 70, 18, 13, 95, 34, 1, 38, 78, 59, 91, 64,
        0, 28, 11, 4, 45, 35, 16, 7, 48, 22, 23, 77, 56, 19, 8, 36,
        39, 61, 21, 3, 26, 69, 67, 20, 74, 86, 72, 25, 31, 5, 49, 42,
        54, 87, 43, 60, 29, 2, 76, 84, 83, 40, 14, 79, 27, 57, 44, 37,
        30, 68, 47, 88, 75, 41, 90, 10, 33, 32, 62, 50, 58, 82, 53, 24,
    ),
    2: (
        98, 35, 67, 116, 135, 17, 5, 93, 73, 168, 54, 143, 43, 74, 165, 48,
        37, 69, 154, 150, 107, 76, 176, 79, 175, 36, 28, 78, 47, 128, 94, 163,
        184, 72, 142, 2, 86, 14, 130, 151, 114, 68, 46, 183, 122, 112, 180, 42,
        105, 97, 33, 134, 177, 84, 170, 45, 187, 38, 167, 10, 189, 51, 117, 156,
        161, 25, 89, 125, 139, 24, 19, 57, 71, 39, 77, 191, 88, 85, 0, 162,
        181, 113, 140, 61, 75, 82, 101, 174, 118, 20, 136, 3, 121, 190, 120, 92,
        160, 52, 153, 127, 65, 60, 133, 147, 131, 87, 22, 58, 100, 111, 141, 83,
        49, 132, 12, 155, 146, 102, 164, 66, 1, 62, 178, 15, 182, 96, 80, 119,
        23, 6, 166, 56, 99, 123, 138, 137, 21, 145, 185, 18, 70, 129, 95, 90,
        149, 109, 124, 50, 11, 152, 4, 31, 172, 40, 13, 32, 55, 159, 41, 8,
        7, 144, 16, 26, 173, 81, 44, 103, 64, 9, 30, 157, 126, 179, 148, 63,
        188, 171, 106, 104, 158, 115, 34, 186, 29, 108, 53, 91, 169, 110, 27, 59,
    ),
    3: (
        62, 13, 371, 11, 285, 336, 365, 220, 226, 92, 56, 46, 120, 175, 298, 352,
        172, 235, 53, 164, 368, 187, 125, 82, 5, 45, 173, 258, 135, 182, 141, 273,
        126, 264, 286, 88, 233, 61, 249, 367, 310, 179, 155, 57, 123, 208, 14, 227,
        100, 311, 205, 79, 184, 185, 328, 77, 115, 277, 112, 20, 199, 178, 143, 152,
        215, 204, 139, 234, 358, 192, 309, 183, 81, 129, 256, 314, 101, 43, 97, 324,
        142, 157, 90, 214, 102, 29, 303, 363, 261, 31, 22, 52, 305, 301, 293, 177,
        116, 296, 85, 196, 191, 114, 58, 198, 16, 167, 145, 119, 245, 113, 295, 193,
        232, 17, 108, 283, 246, 64, 237, 189, 128, 373, 302, 320, 239, 335, 356, 39,
        347, 351, 73, 158, 276, 243, 99, 38, 287, 3, 330, 153, 315, 117, 289, 213,
        210, 149, 383, 337, 339, 151, 241, 321, 217, 30, 334, 161, 322, 49, 176, 359,
        12, 346, 60, 28, 229, 265, 288, 225, 382, 59, 181, 170, 319, 341, 86, 251,
        133, 344, 361, 109, 44, 369, 268, 257, 323, 55, 317, 381, 121, 360, 260, 275,
        190, 19, 63, 18, 248, 9, 240, 211, 150, 230, 332, 231, 71, 255, 350, 355,
        83, 87, 154, 218, 138, 269, 348, 130, 160, 278, 377, 216, 236, 308, 223, 254,
        25, 98, 300, 201, 137, 219, 36, 325, 124, 66, 353, 169, 21, 35, 107, 50,
        106, 333, 326, 262, 252, 271, 263, 372, 136, 0, 366, 206, 159, 122, 188, 6,
        284, 96, 26, 200, 197, 186, 345, 340, 349, 103, 84, 228, 212, 2, 67, 318,
        1, 74, 342, 166, 194, 33, 68, 267, 111, 118, 140, 195, 105, 202, 291, 259,
        23, 171, 65, 281, 24, 165, 8, 94, 222, 331, 34, 238, 364, 376, 266, 89,
        80, 253, 163, 280, 247, 4, 362, 379, 290, 279, 54, 78, 180, 72, 316, 282,
        131, 207, 343, 370, 306, 221, 132, 7, 148, 299, 168, 224, 48, 47, 357, 313,
        75, 104, 70, 147, 40, 110, 374, 69, 146, 37, 375, 354, 174, 41, 32, 304,
        307, 312, 15, 272, 134, 242, 203, 209, 380, 162, 297, 327, 10, 93, 42, 250,
        156, 338, 292, 144, 378, 294, 329, 127, 270, 76, 95, 91, 244, 274, 27, 51,
    ),
}


def derandomize(mode):
    """Inverse table: received data-carrier index r to rotated index u."""
    table = RANDOMIZE[mode]
    inverse = [0] * len(table)
    for before, after in enumerate(table):
        inverse[after] = before
    return inverse


# --------------------------------------------------------------------------
# Rotation, inter-segment and time interleaving
# --------------------------------------------------------------------------
# Section 3.11.2.1 "Inter-segment interleaving": afterwards carrier i of
# segment k of an n-segment layer carries layer index i n + k, where the
# layer index is segment x Nd + carrier before interleaving.
# Section 3.11.2.2 "Intra-segment interleaving": afterwards carrier i of
# segment number S carries carrier (i + S) mod Nd, which is then
# randomized by Table 3-13. The part rotates by its own segment number
# S = F + g. The standard's figures for both steps were not available, so
# both directions follow the reading of an open-source receiver.
# Section 3.11.1 "Time interleaving": carrier i of a segment is delayed
# I x m_i symbols with m_i = (5 i) mod 96.

def delay_class(index):
    return (5 * index) % 96
