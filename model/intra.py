import numpy as np

BIT_DEPTH = 10
MAX_SAMPLE = (1 << BIT_DEPTH) - 1
PLANAR = 0
DC = 1

INTRA_PRED_ANGLE = {
    2: 32, 3: 26, 4: 21, 5: 17, 6: 13, 7: 9, 8: 5, 9: 2, 10: 0,
    11: -2, 12: -5, 13: -9, 14: -13, 15: -17, 16: -21, 17: -26, 18: -32,
    19: -26, 20: -21, 21: -17, 22: -13, 23: -9, 24: -5, 25: -2, 26: 0,
    27: 2, 28: 5, 29: 9, 30: 13, 31: 17, 32: 21, 33: 26, 34: 32,
}

INVERSE_ANGLE = {
    11: -4096, 12: -1638, 13: -910, 14: -630, 15: -482, 16: -390, 17: -315,
    18: -256, 19: -315, 20: -390, 21: -482, 22: -630, 23: -910, 24: -1638,
    25: -4096,
}

HOR_VER_THRESHOLD = {8: 7, 16: 1, 32: 0}


class References:
    """Reference array of one block in substitution order.

    Entry 0 is p[-1][2N-1], entry 2N-1 is p[-1][0], entry 2N is the corner
    p[-1][-1] and entry 2N+1+x is p[x][-1].
    """

    def __init__(self, size, samples):
        self.size = size
        self.samples = [int(value) for value in samples]

    def left(self, y):
        return self.samples[2 * self.size - 1 - y]

    def top(self, x):
        return self.samples[2 * self.size + 1 + x]

    @property
    def corner(self):
        return self.samples[2 * self.size]


def gather_references(plane, available, x0, y0, size):
    """Samples and availability around the block at (x0, y0) of one plane."""
    height, width = plane.shape
    count = 4 * size + 1
    samples = [0] * count
    flags = [False] * count

    # LEFT COLUMN AND CORNER
    x = x0 - 1
    for index in range(2 * size + 1):
        y = y0 + 2 * size - 1 - index
        if 0 <= x < width and 0 <= y < height and available[y, x]:
            samples[index] = int(plane[y, x])
            flags[index] = True

    # TOP ROW
    y = y0 - 1
    for column in range(2 * size):
        index = 2 * size + 1 + column
        x = x0 + column
        if 0 <= x < width and 0 <= y < height and available[y, x]:
            samples[index] = int(plane[y, x])
            flags[index] = True

    return samples, flags


def substitute(samples, flags):
    """Substitution process of section 8.4.4.2.2."""
    if not any(flags):
        return [1 << (BIT_DEPTH - 1)] * len(samples)
    result = list(samples)
    if not flags[0]:
        result[0] = samples[flags.index(True)]
    for index in range(1, len(result)):
        if not flags[index]:
            result[index] = result[index - 1]
    return result


def filter_needed(mode, size, luma):
    if not luma or mode == DC or size == 4:
        return False
    distance = min(abs(mode - 26), abs(mode - 10))
    return distance > HOR_VER_THRESHOLD[size]


def smooth(samples):
    """The [1 2 1] filter of section 8.4.4.2.3; the two end samples are kept."""
    result = list(samples)
    for index in range(1, len(samples) - 1):
        result[index] = (samples[index - 1] + 2 * samples[index] + samples[index + 1] + 2) >> 2
    return result


def build_references(plane, available, x0, y0, size, mode, luma):
    samples, flags = gather_references(plane, available, x0, y0, size)
    samples = substitute(samples, flags)
    if filter_needed(mode, size, luma):
        samples = smooth(samples)
    return References(size, samples)


def clip_sample(value):
    return min(max(value, 0), MAX_SAMPLE)


# PREDICTION MODES

def predict_planar(refs):
    size = refs.size
    shift = size.bit_length()
    left = np.array([refs.left(y) for y in range(size)], dtype=np.int64)
    top = np.array([refs.top(x) for x in range(size)], dtype=np.int64)
    top_right = refs.top(size)
    bottom_left = refs.left(size)
    index = np.arange(size, dtype=np.int64)
    horizontal = (size - 1 - index)[None, :] * left[:, None] + (index + 1)[None, :] * top_right
    vertical = (size - 1 - index)[:, None] * top[None, :] + (index + 1)[:, None] * bottom_left
    return (horizontal + vertical + size) >> shift


def predict_dc(refs, luma):
    size = refs.size
    shift = size.bit_length()
    total = sum(refs.top(x) for x in range(size)) + sum(refs.left(y) for y in range(size))
    value = (total + size) >> shift
    pred = np.full((size, size), value, dtype=np.int64)
    if luma and size < 32:
        pred[0, 0] = (refs.left(0) + 2 * value + refs.top(0) + 2) >> 2
        for x in range(1, size):
            pred[0, x] = (refs.top(x) + 3 * value + 2) >> 2
        for y in range(1, size):
            pred[y, 0] = (refs.left(y) + 3 * value + 2) >> 2
    return pred


def predict_angular(refs, mode, luma):
    size = refs.size
    angle = INTRA_PRED_ANGLE[mode]
    vertical = mode >= 18
    if vertical:
        main, side = refs.top, refs.left
    else:
        main, side = refs.left, refs.top

    # Reference line ref[-size .. 2*size+1], stored with an offset of size.
    # The entry after 2*size is only read with a weight of zero.
    line = [0] * (3 * size + 2)
    for x in range(size + 1):
        line[size + x] = main(x - 1)
    if angle < 0:
        last = (size * angle) >> 5
        if last < -1:
            inverse = INVERSE_ANGLE[mode]
            for x in range(last, 0):
                line[size + x] = side(-1 + ((x * inverse + 128) >> 8))
    else:
        for x in range(size + 1, 2 * size + 1):
            line[size + x] = main(x - 1)
    line = np.array(line, dtype=np.int64)

    # Row j of the vertical case, or column j of the horizontal one
    pred = np.zeros((size, size), dtype=np.int64)
    lanes = np.arange(size)
    for j in range(size):
        position = (j + 1) * angle
        index = position >> 5
        fraction = position & 31
        first = line[size + lanes + index + 1]
        second = line[size + lanes + index + 2]
        pred[j, :] = ((32 - fraction) * first + fraction * second + 16) >> 5
    if not vertical:
        pred = pred.T.copy()

    # Edge filters of the pure vertical and horizontal modes
    if luma and size < 32:
        if mode == 26:
            for y in range(size):
                pred[y, 0] = clip_sample(refs.top(0) + ((refs.left(y) - refs.corner) >> 1))
        elif mode == 10:
            for x in range(size):
                pred[0, x] = clip_sample(refs.left(0) + ((refs.top(x) - refs.corner) >> 1))
    return pred


def predict(refs, mode, luma):
    """Predicted block as an array indexed [y, x]."""
    if mode == PLANAR:
        return predict_planar(refs)
    if mode == DC:
        return predict_dc(refs, luma)
    return predict_angular(refs, mode, luma)


# COST

HADAMARD8 = np.array([[1]], dtype=np.int64)
for _ in range(3):
    HADAMARD8 = np.block([[HADAMARD8, HADAMARD8], [HADAMARD8, -HADAMARD8]])


def satd8(block):
    coefficients = HADAMARD8 @ np.asarray(block, dtype=np.int64) @ HADAMARD8.T
    return (int(np.abs(coefficients).sum()) + 2) >> 2


def satd(difference):
    """Sum of SATD8 over the 8x8 blocks of a luma unit."""
    size = difference.shape[0]
    total = 0
    for y in range(0, size, 8):
        for x in range(0, size, 8):
            total += satd8(difference[y:y + 8, x:x + 8])
    return total
