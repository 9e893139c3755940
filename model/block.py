from collections import namedtuple

import numpy as np

from . import intra, sao
from .mapper import SIZE_CODE, unit_tree

CTU_SIZE = 64
TILES_PER_CTU = 384
MODE_WORDS_PER_CTU = 16
UNIT_NUMBER_MODULUS = 32


class CtuConfig(namedtuple("CtuConfig", "lam mode_cost luma_enable chroma_enable width height32")):
    """Register values in force for one CTU, as packed in a ctu.hex word."""

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 1, (word >> 33) & 1,
                   (word >> 40) & 0x7F, (word >> 48) & 0xFF)

    def word(self):
        return (self.lam | (self.mode_cost << 16) | (self.luma_enable << 32) | (self.chroma_enable << 33)
                | (self.width << 40) | (self.height32 << 48))


CtuInput = namedtuple("CtuInput", "config modes luma cb cr")

ResidualBeat = namedtuple("ResidualBeat", "tag samples")
DeblockBeat = namedtuple("DeblockBeat", "last samples")


class CtuOutput:
    def __init__(self, index, x, y, short):
        self.index = index
        self.x = x
        self.y = y
        self.short = short
        self.residual = []
        self.units = []
        self.deblock = []
        self.entropy = []
        self.trace = []


# PACKING

def pack_samples(samples, width):
    word = 0
    mask = (1 << width) - 1
    for index, value in enumerate(samples):
        word |= (int(value) & mask) << (width * index)
    return word


def unpack_samples(word, width, signed=False):
    mask = (1 << width) - 1
    values = [(word >> (width * index)) & mask for index in range(16)]
    if signed:
        values = [value - (1 << width) if value >> (width - 1) else value for value in values]
    return values


def tiles(block):
    """4x4 tiles of a block in raster tile order, each as 16 samples."""
    height, width = block.shape
    for ty in range(0, height, 4):
        for tx in range(0, width, 4):
            yield block[ty:ty + 4, tx:tx + 4].reshape(16)


def tag(size, order, number):
    return (SIZE_CODE[size] << 6) | (order << 5) | number


def unit_word(mode, size, x, y):
    return (mode << 8) | (SIZE_CODE[size] << 6) | ((y // 8) << 3) | (x // 8)


def neighbor_return(residual):
    """The transform neighbor of the testbench: a multiple of 4, rounded toward zero."""
    return np.where(residual >= 0, (residual >> 2) << 2, -((-residual >> 2) << 2))


# PICTURE STATE

class Picture:
    def __init__(self, width, height32):
        self.width = width
        self.height32 = height32
        self.rows = (height32 + 1) // 2
        self.ctu_count = width * self.rows
        luma_shape = (32 * height32, CTU_SIZE * width)
        chroma_shape = (16 * height32, CTU_SIZE // 2 * width)
        self.planes = [np.zeros(luma_shape, dtype=np.int64),
                       np.zeros(chroma_shape, dtype=np.int64),
                       np.zeros(chroma_shape, dtype=np.int64)]
        self.done = [np.zeros(luma_shape, dtype=bool),
                     np.zeros(chroma_shape, dtype=bool),
                     np.zeros(chroma_shape, dtype=bool)]
        self.column_params = [None] * width
        self.left_params = None

    def short(self, y):
        return self.height32 % 2 == 1 and y == self.rows - 1


class BlockModel:
    """Port-level model of the whole block from reset."""

    def __init__(self):
        self.ctu_index = 0
        self.unit_number = 0
        self.picture = None
        self.position = 0

    def run(self, ctus):
        return [self.process(ctu) for ctu in ctus]

    def process(self, ctu):
        config = ctu.config
        if self.picture is None or self.position == self.picture.ctu_count:
            self.picture = Picture(config.width, config.height32)
            self.position = 0
        picture = self.picture
        x = self.position % picture.width
        y = self.position // picture.width
        output = CtuOutput(self.ctu_index, x, y, picture.short(y))

        self.predict_ctu(ctu, output)
        self.offset_pass(ctu, output)

        self.position += 1
        self.ctu_index += 1
        return output

    # PREDICTION AND RECONSTRUCTION

    def next_unit_number(self):
        number = self.unit_number
        self.unit_number = (self.unit_number + 1) % UNIT_NUMBER_MODULUS
        return number

    def reconstruct(self, component, x0, y0, size, mode, source, output, order=0):
        plane = self.picture.planes[component]
        done = self.picture.done[component]
        luma = component == 0
        refs = intra.build_references(plane, done, x0, y0, size, mode, luma)
        pred = intra.predict(refs, mode, luma)
        residual = source - pred
        recon = np.clip(pred + neighbor_return(residual), 0, intra.MAX_SAMPLE)
        plane[y0:y0 + size, x0:x0 + size] = recon
        done[y0:y0 + size, x0:x0 + size] = True
        unit_tag = tag(size, order, self.next_unit_number())
        for samples in tiles(residual):
            output.residual.append(ResidualBeat(unit_tag, samples))

    def predict_ctu(self, ctu, output):
        config = ctu.config
        units = unit_tree(ctu.modes, output.short)
        luma_plane = self.picture.planes[0]
        luma_done = self.picture.done[0]
        base_x = CTU_SIZE * output.x
        base_y = CTU_SIZE * output.y
        for index, unit in enumerate(units):
            size = unit.size
            px = base_x + unit.x
            py = base_y + unit.y
            source = ctu.luma[unit.y:unit.y + size, unit.x:unit.x + size].astype(np.int64)

            # Candidate search
            samples, flags = intra.gather_references(luma_plane, luma_done, px, py, size)
            samples = intra.substitute(samples, flags)
            filtered = intra.smooth(samples)
            best = None
            costs = []
            for slot, mode in enumerate(unit.candidates):
                chosen = filtered if intra.filter_needed(mode, size, True) else samples
                pred = intra.predict(intra.References(size, chosen), mode, True)
                cost = intra.satd(source - pred) + (0 if slot == 0 else config.mode_cost)
                costs.append(cost)
                if best is None or cost < best[0]:
                    best = (cost, mode)
            mode = best[1]

            following = units[index + 1] if index + 1 < len(units) else None
            order = int(size == 8 and following is not None and following.x < unit.x)
            output.units.append(SIZE_CODE[size] | ((index == 0) << 2) | (output.index << 3))
            output.entropy.append(unit_word(mode, size, unit.x, unit.y))
            output.trace.append("unit %d (%d,%d) size %d candidates %s costs %s mode %d"
                                % (index, unit.x, unit.y, size, list(unit.candidates), costs, mode))

            # Luma, then Cb and Cr with the derived mode
            self.reconstruct(0, px, py, size, mode, source, output, order)
            half = size // 2
            for component, plane in ((1, ctu.cb), (2, ctu.cr)):
                cx = unit.x // 2
                cy = unit.y // 2
                chroma_source = plane[cy:cy + half, cx:cx + half].astype(np.int64)
                self.reconstruct(component, base_x // 2 + cx, base_y // 2 + cy, half, mode,
                                 chroma_source, output)

    # OFFSET PASS

    def offset_pass(self, ctu, output):
        picture = self.picture
        config = ctu.config
        luma_height = 32 if output.short else CTU_SIZE
        blocks = []
        for component, source in enumerate((ctu.luma, ctu.cb, ctu.cr)):
            scale = 1 if component == 0 else 2
            width = CTU_SIZE // scale
            height = luma_height // scale
            x0 = output.x * width
            y0 = output.y * (CTU_SIZE // scale)
            recon = picture.planes[component][y0:y0 + height, x0:x0 + width]
            blocks.append((component, x0, y0, width, height, recon, source[:height, :width]))

        # Deblocking stream
        for _, _, _, _, _, recon, _ in blocks:
            for samples in tiles(recon):
                output.deblock.append(DeblockBeat(0, samples))
        output.deblock[-1] = output.deblock[-1]._replace(last=1)

        # Statistics and decision
        stats = tuple(sao.gather(picture.planes[component], source, x0, y0, width, height)
                      for component, x0, y0, width, height, _, source in blocks)
        left = picture.left_params if output.x > 0 else None
        up = picture.column_params[output.x] if output.y > 0 else None
        decision = sao.decide(stats, config.lam, config.luma_enable, config.chroma_enable, left, up)
        final = (decision.luma, decision.cb, decision.cr)
        picture.left_params = final
        picture.column_params[output.x] = final
        output.trace.append("sao merge_left %d merge_up %d luma %s cb %s cr %s"
                            % (decision.merge_left, decision.merge_up, tuple(decision.luma),
                               tuple(decision.cb), tuple(decision.cr)))

        # Entropy words: two SAO words ahead of the unit words
        word0 = ((1 << 62) | (output.x << 55) | (output.y << 48) | (int(decision.merge_left) << 47)
                 | (int(decision.merge_up) << 46) | sao.pack_params(decision.luma))
        word1 = (2 << 62) | (sao.pack_params(decision.cr) << 31) | sao.pack_params(decision.cb)
        output.entropy[0:0] = [word0, word1]
