from collections import namedtuple

import numpy as np

OFF, BAND, EDGE = 0, 1, 2
MAX_OFFSET = 31
BAND_COUNT = 32
BAND_SHIFT = 5

# Neighbors a and b of each edge class as (dx, dy)
EDGE_NEIGHBORS = (
    ((-1, 0), (1, 0)),
    ((0, -1), (0, 1)),
    ((-1, -1), (1, 1)),
    ((1, -1), (-1, 1)),
)

# edgeIdx 0, 1, 3, 4 give categories 1 to 4, stored at index category - 1
EDGE_INDEX_TO_SLOT = {0: 0, 1: 1, 3: 2, 4: 3}

Params = namedtuple("Params", "type position offsets")
PARAMS_OFF = Params(OFF, 0, (0, 0, 0, 0))

Decision = namedtuple("Decision", "merge_left merge_up luma cb cr")


class Statistics:
    def __init__(self):
        self.edge_count = np.zeros((4, 4), dtype=np.int64)
        self.edge_sum = np.zeros((4, 4), dtype=np.int64)
        self.band_count = np.zeros(BAND_COUNT, dtype=np.int64)
        self.band_sum = np.zeros(BAND_COUNT, dtype=np.int64)


def gather(recon, source, x0, y0, width, height):
    """Statistics of the block at (x0, y0) of a reconstructed plane.

    A neighbor counts only inside the plane and not right of or below the
    block, so the window below holds the block, one sample row above and one
    sample column left of it.
    """
    stats = Statistics()
    plane_height, plane_width = recon.shape
    block = recon[y0:y0 + height, x0:x0 + width].astype(np.int64)
    difference = source.astype(np.int64) - block

    # BAND
    bands = (block >> BAND_SHIFT).ravel()
    np.add.at(stats.band_count, bands, 1)
    np.add.at(stats.band_sum, bands, difference.ravel())

    # NEIGHBOR WINDOW
    window = np.zeros((height + 2, width + 2), dtype=np.int64)
    inside = np.zeros((height + 2, width + 2), dtype=bool)
    top = max(y0 - 1, 0)
    left = max(x0 - 1, 0)
    row_start = top - (y0 - 1)
    column_start = left - (x0 - 1)
    rows = y0 + height - top
    columns = x0 + width - left
    window[row_start:row_start + rows, column_start:column_start + columns] = \
        recon[top:top + rows, left:left + columns]
    inside[row_start:row_start + rows, column_start:column_start + columns] = True

    # EDGE
    for edge_class, ((ax, ay), (bx, by)) in enumerate(EDGE_NEIGHBORS):
        a = window[1 + ay:1 + ay + height, 1 + ax:1 + ax + width]
        b = window[1 + by:1 + by + height, 1 + bx:1 + bx + width]
        valid = inside[1 + ay:1 + ay + height, 1 + ax:1 + ax + width] & \
            inside[1 + by:1 + by + height, 1 + bx:1 + bx + width]
        edge_index = 2 + np.sign(block - a) + np.sign(block - b)
        for index, slot in EDGE_INDEX_TO_SLOT.items():
            selected = valid & (edge_index == index)
            stats.edge_count[edge_class, slot] = int(selected.sum())
            stats.edge_sum[edge_class, slot] = int(difference[selected].sum())
    return stats


# OFFSETS, DISTORTION AND RATE

def raw_offset(count, total):
    if count == 0:
        return 0
    quotient = (2 * abs(total) + count) // (2 * count)
    return quotient if total >= 0 else -quotient


def edge_offset(count, total, slot):
    offset = raw_offset(count, total)
    if slot < 2:
        return min(max(offset, 0), MAX_OFFSET)
    return min(max(offset, -MAX_OFFSET), 0)


def band_offset(count, total):
    return min(max(raw_offset(count, total), -MAX_OFFSET), MAX_OFFSET)


def distortion_change(offset, count, total):
    return count * offset * offset - 2 * offset * total


def offset_bins(offset):
    magnitude = abs(offset)
    return MAX_OFFSET if magnitude == MAX_OFFSET else magnitude + 1


def band_of(position, index):
    return (position + index) & (BAND_COUNT - 1)


def distortion(params, stats):
    if params.type == EDGE:
        return sum(distortion_change(offset, int(stats.edge_count[params.position, slot]),
                                     int(stats.edge_sum[params.position, slot]))
                   for slot, offset in enumerate(params.offsets))
    if params.type == BAND:
        total = 0
        for index, offset in enumerate(params.offsets):
            band = band_of(params.position, index)
            total += distortion_change(offset, int(stats.band_count[band]), int(stats.band_sum[band]))
        return total
    return 0


def edge_choice(stats, edge_class):
    offsets = tuple(edge_offset(int(stats.edge_count[edge_class, slot]),
                                int(stats.edge_sum[edge_class, slot]), slot)
                    for slot in range(4))
    params = Params(EDGE, edge_class, offsets)
    return params, distortion(params, stats), sum(offset_bins(offset) for offset in offsets)


def band_choice(stats, lam):
    """Best band position, lowest position on equal cost."""
    offsets = [band_offset(int(stats.band_count[band]), int(stats.band_sum[band])) for band in range(BAND_COUNT)]
    changes = [distortion_change(offsets[band], int(stats.band_count[band]), int(stats.band_sum[band]))
               for band in range(BAND_COUNT)]
    bins = [offset_bins(offset) + (offset != 0) for offset in offsets]
    best = None
    for position in range(BAND_COUNT):
        members = [band_of(position, index) for index in range(4)]
        cost = sum(16 * changes[band] + lam * bins[band] for band in members)
        if best is None or cost < best[0]:
            best = (cost, position, members)
    _, position, members = best
    params = Params(BAND, position, tuple(offsets[band] for band in members))
    return params, sum(changes[band] for band in members), sum(bins[band] for band in members)


# PER-COMPONENT CHOICES

TYPE_BINS_OFF = 1
TYPE_BINS_ON = 2
CLASS_BINS = 2
POSITION_BINS = 5


def choose_luma(stats, lam):
    best_cost = lam * TYPE_BINS_OFF
    best = PARAMS_OFF
    for edge_class in range(4):
        params, change, bins = edge_choice(stats, edge_class)
        cost = 16 * change + lam * (TYPE_BINS_ON + CLASS_BINS + bins)
        if cost < best_cost:
            best_cost, best = cost, params
    params, change, bins = band_choice(stats, lam)
    cost = 16 * change + lam * (TYPE_BINS_ON + POSITION_BINS + bins)
    if cost < best_cost:
        best_cost, best = cost, params
    return best_cost, best


def choose_chroma(stats_cb, stats_cr, lam):
    best_cost = lam * TYPE_BINS_OFF
    best = (PARAMS_OFF, PARAMS_OFF)
    for edge_class in range(4):
        params_cb, change_cb, bins_cb = edge_choice(stats_cb, edge_class)
        params_cr, change_cr, bins_cr = edge_choice(stats_cr, edge_class)
        cost = 16 * (change_cb + change_cr) + lam * (TYPE_BINS_ON + CLASS_BINS + bins_cb + bins_cr)
        if cost < best_cost:
            best_cost, best = cost, (params_cb, params_cr)
    params_cb, change_cb, bins_cb = band_choice(stats_cb, lam)
    params_cr, change_cr, bins_cr = band_choice(stats_cr, lam)
    cost = 16 * (change_cb + change_cr) + lam * (TYPE_BINS_ON + 2 * POSITION_BINS + bins_cb + bins_cr)
    if cost < best_cost:
        best_cost, best = cost, (params_cb, params_cr)
    return best_cost, best


# CTU DECISION

def decide(stats, lam, luma_enable, chroma_enable, left=None, up=None):
    """stats, left and up are (luma, Cb, Cr) triples; left and up are None
    when that CTU is outside the picture."""
    if not luma_enable and not chroma_enable:
        return Decision(False, False, PARAMS_OFF, PARAMS_OFF, PARAMS_OFF)

    # New parameters
    cost_luma, luma = choose_luma(stats[0], lam) if luma_enable else (0, PARAMS_OFF)
    cost_chroma, (cb, cr) = choose_chroma(stats[1], stats[2], lam) if chroma_enable \
        else (0, (PARAMS_OFF, PARAMS_OFF))
    merge_bins = (left is not None) + (up is not None)
    best_cost = cost_luma + cost_chroma + lam * merge_bins
    best = Decision(False, False, luma, cb, cr)

    def merged_change(source):
        change = 0
        if luma_enable:
            change += distortion(source[0], stats[0])
        if chroma_enable:
            change += distortion(source[1], stats[1]) + distortion(source[2], stats[2])
        return change

    # Merges, each winning only when strictly lower
    if left is not None:
        cost = 16 * merged_change(left) + lam * 1
        if cost < best_cost:
            best_cost, best = cost, Decision(True, False, *left)
    if up is not None:
        cost = 16 * merged_change(up) + lam * (1 + (left is not None))
        if cost < best_cost:
            best_cost, best = cost, Decision(False, True, *up)

    # A disabled component is reported off, merged or not
    if not luma_enable:
        best = best._replace(luma=PARAMS_OFF)
    if not chroma_enable:
        best = best._replace(cb=PARAMS_OFF, cr=PARAMS_OFF)
    return best


def pack_params(params):
    word = params.type | (params.position << 2)
    for index, offset in enumerate(params.offsets):
        word |= (offset & 63) << (7 + 6 * index)
    return word
