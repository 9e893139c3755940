#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY))

from model.block import BlockModel, CtuConfig, CtuInput, pack_samples  # noqa: E402
from model.mapper import QUADRANT_MACROBLOCKS  # noqa: E402

CASES_FOLDER = Path(__file__).resolve().parent

RESET_LAMBDA = 0x100
RESET_MODE_COST = 0x10


# PICTURE CONTENT

def natural_planes(rng, width, height32):
    """Luma, Cb and Cr of a picture, padded to whole CTU rows.

    Gradients, soft-edged regions, a few smooth waves and moderate noise.
    Rows below the picture carry random values, which the block must never
    use.
    """
    rows = (height32 + 1) // 2
    planes = []
    shapes = []
    for _ in range(int(rng.integers(3, 7))):
        # Step heights in Y, Cb and Cr: colored objects give large chroma steps
        steps = [rng.uniform(-260, 260)]
        steps += [rng.uniform(-350, 350) if rng.random() < 0.4 else rng.uniform(-40, 40) for _ in range(2)]
        if rng.random() < 0.6:
            angle = rng.uniform(0, np.pi)
            shapes.append(("line", rng.uniform(0, 64 * width), rng.uniform(0, 64 * rows),
                           np.cos(angle), np.sin(angle), steps, rng.uniform(0.3, 2.5)))
        else:
            shapes.append(("disc", rng.uniform(0, 64 * width), rng.uniform(0, 64 * rows),
                           rng.uniform(8, 48), 0.0, steps, rng.uniform(0.5, 3.0)))
    waves = [(rng.uniform(0, 2 * np.pi), rng.uniform(12, 160), rng.uniform(4, 40), rng.uniform(0, 2 * np.pi))
             for _ in range(3)]
    # Some pictures have grainy, strongly colored chroma
    busy_chroma = rng.random() < 0.4

    for component in range(3):
        scale = 1 if component == 0 else 2
        height = 64 * rows // scale
        columns = 64 * width // scale
        v, u = np.mgrid[0:height, 0:columns].astype(np.float64)
        u = u * scale + (scale - 1) / 2
        v = v * scale + (scale - 1) / 2
        if component == 0:
            level = rng.uniform(250, 750)
            amplitude = 1.0
            slope = 1.2
            noise = rng.uniform(2.5, 7.0)
        elif busy_chroma:
            level = rng.uniform(450, 570)
            amplitude = 0.5
            slope = 3.5
            noise = rng.uniform(5.0, 9.0)
        else:
            level = rng.uniform(420, 600)
            amplitude = rng.uniform(0.2, 0.5)
            slope = 0.6
            noise = rng.uniform(1.0, 3.0)
        plane = level + rng.uniform(-slope, slope) * (u - u.mean()) + rng.uniform(-slope, slope) * (v - v.mean())
        plane += rng.uniform(-0.004, 0.004) * (u - u.mean()) * (v - v.mean())
        for direction, wavelength, height_wave, phase in waves:
            plane += amplitude * height_wave * np.sin(
                2 * np.pi * (u * np.cos(direction) + v * np.sin(direction)) / wavelength + phase)
        for kind, cx, cy, a, b, steps, softness in shapes:
            if kind == "line":
                distance = (u - cx) * a + (v - cy) * b
            else:
                distance = a - np.hypot(u - cx, v - cy)
            plane += steps[component] / (1 + np.exp(np.clip(-distance / softness, -50, 50)))
        plane += rng.normal(0, noise, plane.shape)
        plane = np.clip(np.rint(plane), 0, 1023).astype(np.int64)

        visible = 32 * height32 // scale
        plane[visible:, :] = rng.integers(0, 1024, plane[visible:, :].shape)
        planes.append(plane)
    return planes


def grid_ctus(rng):
    """Two CTUs of a picture whose unit borders all hold 512, so that every
    candidate of every unit predicts 512 and the candidates tie on SATD.

    The first CTU has noise between the grid lines. In the second, a three
    sample wide grid holds a 135 degree texture whose peaks alone come back
    3 above the source, which makes edge class 2 win with a category 4 offset
    of -3 over about 130 samples.
    """
    ctus = []
    v, u = np.mgrid[0:64, 0:64]
    luma = np.where((u % 8 == 7) | (v % 8 == 7), 512, 512 + rng.integers(-60, 61, size=(64, 64)))
    chroma = [np.where((u[:32, :32] % 4 == 3) | (v[:32, :32] % 4 == 3), 512,
                       512 + rng.integers(-30, 31, size=(32, 32))) for _ in range(2)]
    ctus.append((luma, chroma[0], chroma[1]))

    texture = np.array([505, 508, 504, 508])[(u + v) % 4]
    grid = (u % 8 >= 6) | (u % 8 == 0) | (v % 8 >= 6) | (v % 8 == 0)
    flat = np.full((32, 32), 512)
    ctus.append((np.where(grid, 512, texture), flat, flat))
    return ctus


def picture_ctus(rng, width, height32):
    luma, cb, cr = natural_planes(rng, width, height32)
    ctus = []
    for y in range((height32 + 1) // 2):
        for x in range(width):
            ctus.append((luma[64 * y:64 * y + 64, 64 * x:64 * x + 64],
                         cb[32 * y:32 * y + 32, 32 * x:32 * x + 32],
                         cr[32 * y:32 * y + 32, 32 * x:32 * x + 32]))
    return ctus


# MODE WORDS

def intra16_word(mode, filler=0):
    return (mode << 18) | filler


def intra_nxn_word(macroblock_type, directions, filler=0):
    word = (macroblock_type << 16) | filler
    for quadrant, direction in enumerate(directions):
        word |= direction << (4 * quadrant)
    return word


# Edge orientation of each AVC direction, in degrees from the x axis with y up
DIRECTION_ANGLES = {1: 0.0, 8: 26.6, 3: 45.0, 7: 63.4, 0: 90.0, 5: 116.6, 4: 135.0, 6: 153.4}


def orientation(block):
    """Edge angle (degrees, y up) and coherence of a source block."""
    block = block.astype(np.float64)
    gx = block[:, 2:] - block[:, :-2]
    gy = block[2:, :] - block[:-2, :]
    gx = gx[1:-1, :]
    gy = gy[:, 1:-1]
    xx = float((gx * gx).sum())
    yy = float((gy * gy).sum())
    xy = float((gx * gy).sum())
    energy = xx + yy
    if energy == 0:
        return 0.0, 0.0
    gradient = 0.5 * np.degrees(np.arctan2(2 * xy, xx - yy))
    coherence = np.hypot(xx - yy, 2 * xy) / energy
    return (-(gradient + 90.0)) % 180.0, coherence


def decoded_direction(rng, block):
    """Direction an AVC encoder would likely have found, sometimes another."""
    if rng.random() < 0.04:
        return int(rng.integers(9, 16))
    if rng.random() < 0.25:
        return int(rng.integers(0, 9))
    angle, coherence = orientation(block)
    if coherence < 0.2:
        return 2
    return min(DIRECTION_ANGLES, key=lambda code: min(abs(angle - DIRECTION_ANGLES[code]),
                                                      180 - abs(angle - DIRECTION_ANGLES[code])))


def decoded_intra16(rng, block):
    if rng.random() < 0.3:
        return int(rng.integers(0, 4))
    angle, coherence = orientation(block)
    if coherence < 0.3:
        return 3 if rng.random() < 0.6 else 2
    if angle < 30 or angle > 150:
        return 1
    if 60 < angle < 120:
        return 0
    return 3


def random_macroblock(rng, size, block):
    if size == 16:
        return intra16_word(decoded_intra16(rng, block))
    directions = []
    for part in range(4):
        x = 8 * (part & 1)
        y = 8 * (part >> 1)
        directions.append(decoded_direction(rng, block[y:y + 8, x:x + 8]))
    return intra_nxn_word(int(rng.integers(1, 4)), directions)


def random_ctu_modes(rng, luma, sizes, first=None, last=None, short=False):
    """Mode words of a CTU whose units have the given sizes; first and last
    fix the sizes of its first and last luma units."""
    words = [0] * 16
    quadrants = 2 if short else 4
    for quadrant in range(4):
        members = QUADRANT_MACROBLOCKS[quadrant]
        if quadrant >= quadrants:
            for index in members:
                words[index] = int(rng.integers(0, 1 << 63))
            continue
        wanted = {}
        if quadrant == 0 and first is not None:
            wanted[0] = first
        if quadrant == quadrants - 1 and last is not None:
            wanted[3] = last
        whole = 32 in wanted.values() or (not wanted and 32 in sizes and
                                          (len(sizes) == 1 or rng.random() < 0.35))
        if whole:
            qx = 32 * (quadrant & 1)
            qy = 32 * (quadrant >> 1)
            mode = decoded_intra16(rng, luma[qy:qy + 32, qx:qx + 32])
            for index in members:
                words[index] = intra16_word(mode)
            continue
        small = [size for size in sizes if size != 32] or [8, 16]
        for position, index in enumerate(members):
            size = wanted.get(position, small[int(rng.integers(0, len(small)))])
            mx = 16 * (index % 4)
            my = 16 * (index // 4)
            words[index] = random_macroblock(rng, size, luma[my:my + 16, mx:mx + 16])
        if all((words[index] >> 16) & 3 == 0 for index in members) and \
                len({words[index] >> 18 for index in members}) == 1:
            index = members[1]
            words[index] = intra16_word(((words[index] >> 18) + 1) % 4)
    return words


def edge_modes():
    """Every AVC direction, reserved code and macroblock type, DC, plane and
    both range ends, with the fields that the mapper ignores filled."""
    filler_low = 0xA5C3
    filler_high = 0x5A3C_96E1_F00 << 20
    first = [0] * 16
    second = [0] * 16

    # First CTU: planar 32x32 in the corner, four distinct 16x16 units,
    # every direction code 0 to 15 once, then the range ends
    for index in QUADRANT_MACROBLOCKS[0]:
        first[index] = intra16_word(3, filler_low | filler_high)
    for index, mode in zip(QUADRANT_MACROBLOCKS[1], (0, 1, 2, 3)):
        first[index] = intra16_word(mode, filler_low)
    for position, index in enumerate(QUADRANT_MACROBLOCKS[2]):
        first[index] = intra_nxn_word(1, range(4 * position, 4 * position + 4), filler_high | (3 << 18))
    first[10] = intra_nxn_word(2, (3, 3, 3, 3), 1 << 18)
    first[11] = intra_nxn_word(3, (8, 8, 8, 8), filler_high)
    first[14] = intra_nxn_word(2, (0, 1, 2, 3), 2 << 18)
    first[15] = intra_nxn_word(1, (9, 12, 15, 3))

    # Second CTU: DC, vertical and horizontal 32x32 units, then three DC
    # macroblocks and one Intra4x4 that keeps the quadrant apart
    for quadrant, mode in ((0, 2), (1, 0), (2, 1)):
        for index in QUADRANT_MACROBLOCKS[quadrant]:
            second[index] = intra16_word(mode, filler_low)
    for index in (10, 11, 14):
        second[index] = intra16_word(2, 0x8421 | filler_high)
    second[15] = intra_nxn_word(3, (3, 8, 3, 8), filler_high | (2 << 18))

    # Third CTU, under the largest MODE_COST, so that every unit keeps its nearest mode:
    # horizontal up (mode 5, whose filter decision takes its distance from 10) in 8x8 units,
    # and DC 16x16 units, whose 8x8 chroma units take the DC of every reference sample
    third = [0] * 16
    for index in range(16):
        if index % 4 < 2:
            third[index] = intra_nxn_word(1, (8, 8, 8, 8))
        else:
            third[index] = intra16_word(2 if index % 2 else 1)
    return [first, second, third]


# CASES

def stream(rng, pictures, modes, configs):
    """CTU inputs of a stream of pictures; pictures holds (width, height32,
    CTU count or None for all)."""
    ctus = []
    places = []
    for width, height32, count in pictures:
        content = picture_ctus(rng, width, height32)
        rows = (height32 + 1) // 2
        for position, planes in enumerate(content[:count]):
            y = position // width
            places.append((position % width, y, height32 % 2 == 1 and y == rows - 1))
            ctus.append(planes)
    inputs = []
    for index, (luma, cb, cr) in enumerate(ctus):
        inputs.append(CtuInput(configs[index], modes(index, places[index][2], luma), luma, cb, cr))
    return inputs, places


def plain_configs(pictures, lam=RESET_LAMBDA, mode_cost=RESET_MODE_COST):
    configs = []
    for width, height32, count in pictures:
        total = count if count is not None else width * ((height32 + 1) // 2)
        configs += [CtuConfig(lam, mode_cost, 1, 1, width, height32)] * total
    return configs


def handover_modes(rng, pairs, first_size, last_size):
    """Modes of CTU k: pairs[k-1] gives its first unit size, pairs[k] its last."""
    def modes(index, short, luma):
        first = pairs[index - 1][1] if index > 0 else first_size
        last = pairs[index][0] if index < len(pairs) else last_size
        return random_ctu_modes(rng, luma, (8, 16, 32), first, last, short)
    return modes


def case_workload(rng):
    pictures = [(4, 2, None)]
    return stream(rng, pictures, lambda index, short, luma: random_ctu_modes(rng, luma, (8,)),
                  plain_configs(pictures))


def case_mixed(rng):
    pictures = [(3, 4, None)]
    pairs = [(8, 32), (16, 8), (32, 16), (8, 16), (32, 32)]
    return stream(rng, pictures, handover_modes(rng, pairs, 16, 8), plain_configs(pictures))


def case_rows(rng):
    pictures = [(3, 6, None)]
    return stream(rng, pictures, lambda index, short, luma: random_ctu_modes(rng, luma, (8,)),
                  plain_configs(pictures, lam=160, mode_cost=24))


def case_narrow(rng):
    pictures = [(1, 6, None), (2, 4, None)]
    return stream(rng, pictures, lambda index, short, luma: random_ctu_modes(rng, luma, (8, 16, 32)),
                  plain_configs(pictures))


def case_short(rng):
    pictures = [(2, 3, None)] * 3
    # Hand-overs 2, 6 and 10 go from one short CTU to the next
    pairs = [(16, 8), (16, 16), (8, 8), (16, 32), (32, 8), (32, 16), (8, 16), (32, 32), (8, 32), (8, 16),
             (8, 32)]
    return stream(rng, pictures, handover_modes(rng, pairs, 8, 16), plain_configs(pictures))


def case_config(rng):
    pictures = [(2, 2, None), (1, 3, None), (3, 1, None), (1, 4, None)]
    configs = [
        CtuConfig(0x100, 0x10, 1, 1, 2, 2),
        CtuConfig(0, 0, 1, 0, 1, 3),              # next size written mid-picture
        CtuConfig(0xFFFF, 0xFFFF, 0, 1, 1, 3),
        CtuConfig(40, 300, 0, 0, 3, 1),           # next size written mid-picture
        CtuConfig(1000, 5, 1, 1, 3, 1),
        CtuConfig(0, 0, 1, 1, 3, 1),
        CtuConfig(7, 64, 0, 1, 1, 4),             # taken at the next picture start
        CtuConfig(0, 0x10, 1, 1, 1, 4),
        CtuConfig(0, 0x10, 0, 0, 1, 4),           # both enables off below a CTU with offsets
    ]
    inputs, places = stream(rng, pictures,
                            lambda index, short, luma: random_ctu_modes(rng, luma, (8, 16, 32), short=short),
                            configs)

    # A 2 x 2 picture of tied candidates under an odd MODE_COST
    for x, (luma, cb, cr) in enumerate(grid_ctus(rng)):
        modes = random_ctu_modes(rng, luma, (8, 16, 32))
        inputs.append(CtuInput(CtuConfig(0x100, 1, 1, 1, 2, 2), modes, luma, cb, cr))
        places.append((x, 0, False))
    return inputs, places


def case_edges(rng):
    pictures = [(3, 2, None)]
    words = edge_modes()
    configs = plain_configs(pictures)
    configs[2] = configs[2]._replace(mode_cost=0xFFFF)
    return stream(rng, pictures, lambda index, short, luma: words[index], configs)


def banks_case(width):
    def build(rng):
        # The prefetch of (0, 1) meets the offset pass of (width - 1, 0) in one
        # row-buffer bank. The stream goes on to (7, 1), so that the second row
        # reads back what the first wrote into banks 0 to 8.
        pictures = [(width, 3, width + 8)]
        return stream(rng, pictures, lambda index, short, luma: random_ctu_modes(rng, luma, (32,), short=short),
                      plain_configs(pictures))
    return build


CASES = {
    "workload": (case_workload, 101),
    "mixed": (case_mixed, 102),
    "rows": (case_rows, 103),
    "narrow": (case_narrow, 104),
    "short": (case_short, 105),
    "config": (case_config, 106),
    "edges": (case_edges, 107),
    "banks13": (banks_case(13), 113),
    "banks14": (banks_case(14), 114),
}


# FILES

def hex_lines(values, digits):
    return "".join("%0*x\n" % (digits, value) for value in values)


def case_files(name):
    build, seed = CASES[name]
    rng = np.random.default_rng(seed)
    inputs, places = build(rng)
    outputs = BlockModel().run(inputs)
    if [(out.x, out.y, out.short) for out in outputs] != places:
        raise RuntimeError("%s: the model placed the CTUs elsewhere than the stimulus" % name)

    source = []
    modes = []
    for ctu in inputs:
        for plane in (ctu.luma, ctu.cb, ctu.cr):
            for ty in range(0, plane.shape[0], 4):
                for tx in range(0, plane.shape[1], 4):
                    source.append(pack_samples(plane[ty:ty + 4, tx:tx + 4].reshape(16), 10))
        modes += ctu.modes
    residual = [(beat.tag << 176) | pack_samples(beat.samples, 11) for out in outputs for beat in out.residual]
    units = [word for out in outputs for word in out.units]
    deblock = [(beat.last << 160) | pack_samples(beat.samples, 10) for out in outputs for beat in out.deblock]
    entropy = [word for out in outputs for word in out.entropy]
    counts = [len(inputs), len(residual), len(units), len(deblock), len(entropy)]

    files = {
        "counts.hex": hex_lines(counts, 8),
        "ctu.hex": hex_lines([ctu.config.word() for ctu in inputs], 16),
        "source.hex": hex_lines(source, 40),
        "modes.hex": hex_lines(modes, 16),
        "residual.hex": hex_lines(residual, 46),
        "units.hex": hex_lines(units, 8),
        "dbk.hex": hex_lines(deblock, 41),
        "entropy.hex": hex_lines(entropy, 16),
    }
    trace = []
    for out in outputs:
        trace.append("ctu %d (%d,%d)%s" % (out.index, out.x, out.y, " short" if out.short else ""))
        trace += ["  " + line for line in out.trace]
    return files, "\n".join(trace) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the test vectors of the reference model.")
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_FOLDER, help="folder that receives the case folders")
    parser.add_argument("--check", action="store_true", help="compare with the files in place instead of writing")
    parser.add_argument("--trace", type=Path, help="folder for a decision trace of each case")
    arguments = parser.parse_args()

    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case: " + ", ".join(unknown))

    differences = []
    for name in names:
        files, trace = case_files(name)
        folder = arguments.out / name
        if arguments.trace:
            arguments.trace.mkdir(parents=True, exist_ok=True)
            (arguments.trace / (name + ".txt")).write_text(trace)
        if arguments.check:
            for file_name, text in files.items():
                path = folder / file_name
                if not path.is_file() or path.read_text() != text:
                    differences.append(str(path))
            continue
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in files.items():
            (folder / file_name).write_text(text)
        counts = [int(word, 16) for word in files["counts.hex"].split()]
        print("%-9s %3d CTUs %5d residual beats %4d luma units %5d dbk beats %4d entropy words" % (name, *counts))

    if arguments.check:
        for path in differences:
            print("differs from the model: " + path)
        print("%d of %d cases match the model" % (len(names) - len({Path(p).parent for p in differences}),
                                                  len(names)))
        return 1 if differences else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
