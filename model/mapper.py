from collections import namedtuple

from .intra import DC, PLANAR

# AVC direction codes 0 to 8; codes 9 to 15 are taken as DC
AVC_TO_HEVC = (26, 10, DC, 34, 18, 21, 15, 31, 5)

# Intra16x16 modes: vertical, horizontal, DC, plane
INTRA16_TO_HEVC = (26, 10, DC, PLANAR)

INTRA16X16 = 0

SIZE_CODE = {4: 0, 8: 1, 16: 2, 32: 3}

LumaUnit = namedtuple("LumaUnit", "x y size candidates")

# Macroblocks of each 32x32 quadrant, in z-order
QUADRANT_MACROBLOCKS = ((0, 1, 4, 5), (2, 3, 6, 7), (8, 9, 12, 13), (10, 11, 14, 15))


def hevc_mode(direction):
    return AVC_TO_HEVC[direction] if direction < len(AVC_TO_HEVC) else DC


def candidates(mode):
    if mode == PLANAR:
        return (PLANAR, DC)
    if mode == DC:
        return (DC, PLANAR)
    if mode == 34:
        return (34, 33, 32, PLANAR)
    if mode == 2:
        return (2, 3, 4, PLANAR)
    return (mode, mode - 1, mode + 1, PLANAR)


def macroblock_type(word):
    return (word >> 16) & 3


def intra16_mode(word):
    return INTRA16_TO_HEVC[(word >> 18) & 3]


def quadrant_direction(word, quadrant):
    return (word >> (4 * quadrant)) & 15


def unit_tree(words, short=False):
    """Luma units of one CTU in z-order, from its 16 mode words."""
    units = []
    quadrants = 2 if short else 4
    for quadrant in range(quadrants):
        qx = 32 * (quadrant & 1)
        qy = 32 * (quadrant >> 1)
        members = [words[index] for index in QUADRANT_MACROBLOCKS[quadrant]]
        if all(macroblock_type(word) == INTRA16X16 for word in members) and \
                len({(word >> 18) & 3 for word in members}) == 1:
            units.append(LumaUnit(qx, qy, 32, candidates(intra16_mode(members[0]))))
            continue
        for position, word in enumerate(members):
            mx = qx + 16 * (position & 1)
            my = qy + 16 * (position >> 1)
            if macroblock_type(word) == INTRA16X16:
                units.append(LumaUnit(mx, my, 16, candidates(intra16_mode(word))))
                continue
            for part in range(4):
                mode = hevc_mode(quadrant_direction(word, part))
                units.append(LumaUnit(mx + 8 * (part & 1), my + 8 * (part >> 1), 8, candidates(mode)))
    return units
