import sys
from pathlib import Path

import numpy as np
import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY))
sys.path.insert(0, str(REPOSITORY / "tests" / "cases"))

from model import intra, mapper, sao  # noqa: E402
from model.block import BlockModel, CtuConfig, CtuInput, neighbor_return  # noqa: E402


def references(size, corner, top, left):
    """Reference array from p[-1][-1], p[0..2N-1][-1] and p[-1][0..2N-1]."""
    return intra.References(size, list(reversed(left)) + [corner] + list(top))


# MODE MAPPING

@pytest.mark.parametrize("direction, mode", [
    (0, 26), (1, 10), (2, 1), (3, 34), (4, 18), (5, 21), (6, 15), (7, 31), (8, 5),
    (9, 1), (12, 1), (15, 1),
])
def test_avc_direction_mapping(direction, mode):
    assert mapper.hevc_mode(direction) == mode


@pytest.mark.parametrize("mode, expected", [
    (34, (34, 33, 32, 0)),
    (2, (2, 3, 4, 0)),
    (5, (5, 4, 6, 0)),
    (26, (26, 25, 27, 0)),
    (1, (1, 0)),
    (0, (0, 1)),
])
def test_candidate_lists(mode, expected):
    assert mapper.candidates(mode) == expected


def intra16(mode):
    return mode << 18


def intra_nxn(kind, directions):
    return (kind << 16) | sum(d << (4 * i) for i, d in enumerate(directions))


def test_unit_tree_sizes_and_order():
    words = [intra16(3)] * 16
    # Quadrant 1: one Intra16x16 mode differs, so four 16x16 units
    words[3] = intra16(0)
    # Quadrant 2: an Intra4x4 macroblock (type 3 taken as 2) with a reserved code
    words[8] = intra_nxn(3, (9, 3, 8, 0))
    units = mapper.unit_tree(words)
    assert [(u.x, u.y, u.size) for u in units] == [
        (0, 0, 32),
        (32, 0, 16), (48, 0, 16), (32, 16, 16), (48, 16, 16),
        (0, 32, 8), (8, 32, 8), (0, 40, 8), (8, 40, 8), (16, 32, 16), (0, 48, 16), (16, 48, 16),
        (32, 32, 32),
    ]
    assert units[0].candidates == (0, 1)
    assert units[2].candidates == (26, 25, 27, 0)
    assert [u.candidates[0] for u in units[5:9]] == [1, 34, 5, 26]


def test_unit_tree_short_ctu():
    words = [intra_nxn(1, (0, 1, 2, 3))] * 8 + [0xFFFF_FFFF_FFFF_FFFF] * 8
    units = mapper.unit_tree(words, short=True)
    assert len(units) == 32
    assert max(u.y for u in units) == 24


# SAO OFFSETS

@pytest.mark.parametrize("count, total, offset", [
    (4, 6, 2), (4, 5, 1), (4, 2, 1), (4, -2, -1), (4, -6, -2), (3, -1, 0), (3, -2, -1), (0, 9, 0),
    (1, 100, 100),
])
def test_raw_offset_rounding(count, total, offset):
    assert sao.raw_offset(count, total) == offset


@pytest.mark.parametrize("slot, count, total, offset", [
    (0, 2, -6, 0), (0, 1, 40, 31), (1, 4, 9, 2), (2, 4, 9, 0), (2, 1, -7, -7), (3, 1, -50, -31),
])
def test_edge_offset_clipping(slot, count, total, offset):
    assert sao.edge_offset(count, total, slot) == offset


def test_band_offset_clipping():
    assert sao.band_offset(1, 40) == 31
    assert sao.band_offset(1, -40) == -31
    assert sao.band_offset(2, -7) == -4


def test_rate_bins():
    assert [sao.offset_bins(o) for o in (0, 1, -3, 30, 31, -31)] == [1, 2, 4, 31, 31, 31]


def test_band_position_wraps():
    stats = sao.Statistics()
    for band, total in ((29, 40), (30, 40), (31, 40), (0, 60), (1, 8)):
        stats.band_count[band] = 10
        stats.band_sum[band] = total
    params, change, bins = sao.band_choice(stats, 16)
    assert params == sao.Params(sao.BAND, 29, (4, 4, 4, 6))
    assert change == 3 * (10 * 16 - 2 * 4 * 40) + (10 * 36 - 2 * 6 * 60)
    assert bins == 3 * (5 + 1) + (7 + 1)


def test_band_position_tie_takes_lowest():
    params, change, _ = sao.band_choice(sao.Statistics(), 256)
    assert params == sao.Params(sao.BAND, 0, (0, 0, 0, 0))
    assert change == 0


def test_both_enables_off():
    stats = (sao.Statistics(),) * 3
    decision = sao.decide(stats, 256, 0, 0, left=None, up=None)
    assert decision == sao.Decision(False, False, sao.PARAMS_OFF, sao.PARAMS_OFF, sao.PARAMS_OFF)


def test_merge_ties_keep_new_parameters():
    band = sao.Params(sao.BAND, 4, (2, 2, 2, 2))
    stats = (sao.Statistics(),) * 3
    decision = sao.decide(stats, 0, 1, 1, left=(band,) * 3, up=(band,) * 3)
    assert (decision.merge_left, decision.merge_up, decision.luma) == (False, False, sao.PARAMS_OFF)
    decision = sao.decide(stats, 256, 1, 1, left=(band,) * 3, up=(band,) * 3)
    assert (decision.merge_left, decision.merge_up) == (True, False)


def test_merge_up_pays_for_merge_left_bin():
    # Up gains exactly one bin of distortion over left, so the two tie and
    # left wins
    stats = sao.Statistics()
    stats.band_count[4:8] = 10
    stats.band_sum[4:8] = 20
    left = sao.Params(sao.BAND, 4, (2, 2, 2, 1))
    up = sao.Params(sao.BAND, 4, (2, 2, 2, 2))
    empty = sao.Statistics()
    decision = sao.decide((stats, empty, empty), 160, 1, 0,
                          left=(left, sao.PARAMS_OFF, sao.PARAMS_OFF), up=(up, sao.PARAMS_OFF, sao.PARAMS_OFF))
    assert (decision.merge_left, decision.merge_up, decision.luma) == (True, False, left)


def test_merge_reports_disabled_component_off():
    stats = sao.Statistics()
    stats.band_count[:] = 10
    stats.band_sum[:] = 20
    band = sao.Params(sao.BAND, 4, (2, 2, 2, 2))
    decision = sao.decide((stats,) * 3, 256, 0, 1, left=(band, band, band), up=None)
    assert decision.merge_left
    assert decision.luma == sao.PARAMS_OFF
    assert decision.cb == band


def test_pack_params():
    params = sao.Params(sao.EDGE, 3, (1, 31, -1, -31))
    assert sao.pack_params(params) == 2 | (3 << 2) | (1 << 7) | (31 << 13) | (63 << 19) | (33 << 25)


# PREDICTION

def test_dc_with_edge_filter_4x4_luma():
    refs = references(4, 0, [10, 20, 30, 40, 0, 0, 0, 0], [50, 60, 70, 80, 0, 0, 0, 0])
    expected = [[38, 39, 41, 44],
                [49, 45, 45, 45],
                [51, 45, 45, 45],
                [54, 45, 45, 45]]
    assert intra.predict(refs, intra.DC, luma=True).tolist() == expected


def test_dc_chroma_has_no_edge_filter():
    refs = references(4, 0, [10, 20, 30, 40, 0, 0, 0, 0], [50, 60, 70, 80, 0, 0, 0, 0])
    assert intra.predict(refs, intra.DC, luma=False).tolist() == [[45] * 4] * 4


def test_vertical_edge_filter_4x4_luma():
    refs = references(4, 900, [1000, 110, 120, 130, 0, 0, 0, 0], [980, 1000, 71, 1023, 0, 0, 0, 0])
    expected = [[1023, 110, 120, 130],
                [1023, 110, 120, 130],
                [585, 110, 120, 130],
                [1023, 110, 120, 130]]
    assert intra.predict(refs, 26, luma=True).tolist() == expected


def test_planar_flat_block():
    refs = intra.References(8, [700] * 33)
    assert intra.predict(refs, intra.PLANAR, luma=True).tolist() == [[700] * 8] * 8


def test_planar_top_right_ramp():
    refs = references(4, 0, [0, 0, 0, 0, 64, 0, 0, 0], [0] * 8)
    assert intra.predict(refs, intra.PLANAR, luma=False).tolist() == [[8, 16, 24, 32]] * 4


def test_angular_negative_angle_projects_left_references():
    # Mode 21: angle -17, inverse angle -482, so ref[-1], ref[-2] and ref[-3]
    # are p[-1][1], p[-1][3] and p[-1][5]
    refs = references(4, 100, [200, 300, 400, 500, 0, 0, 0, 0], [110, 120, 130, 140, 150, 160, 170, 180])
    expected = [[147, 247, 347, 447],
                [101, 194, 294, 394],
                [112, 141, 241, 341],
                [123, 103, 188, 288]]
    assert intra.predict(refs, 21, luma=True).tolist() == expected


@pytest.mark.parametrize("mode, size, luma, needed", [
    (0, 8, True, True), (18, 8, True, True), (17, 8, True, False), (11, 16, True, False),
    (11, 32, True, True), (26, 32, True, False), (1, 32, True, False), (0, 16, False, False),
    (0, 4, True, False),
])
def test_filter_decision(mode, size, luma, needed):
    assert intra.filter_needed(mode, size, luma) == needed


def test_reference_substitution():
    assert intra.substitute([0] * 9, [False] * 9) == [512] * 9
    samples = [0, 0, 0, 0, 0, 7, 0, 9, 0]
    flags = [False, False, False, False, False, True, False, True, False]
    assert intra.substitute(samples, flags) == [7, 7, 7, 7, 7, 7, 7, 9, 9]


# COST

def test_satd8_constant_and_impulse():
    block = np.ones((8, 8), dtype=np.int64)
    block[2, 5] = -2
    assert intra.satd8(block) == 63
    assert intra.satd8(np.full((8, 8), -3)) == 48


def test_satd_sums_8x8_blocks():
    difference = np.zeros((16, 16), dtype=np.int64)
    difference[8:, 8:] = 1
    difference[0, 0] = 5
    assert intra.satd(difference) == 80 + 16


# BLOCK

def test_neighbor_return():
    assert [int(neighbor_return(r)) for r in (5, 4, -1, -4, -5, 1023, -1023)] == [4, 4, 0, -4, -4, 1020, -1020]


def test_config_word_round_trip():
    config = CtuConfig(0x1234, 0xFFFF, 1, 0, 120, 136)
    assert config.word() == 0x0088_7801_FFFF_1234
    assert CtuConfig.from_word(config.word()) == config


def test_tags_and_return_order():
    flat = np.full((64, 64), 512)
    chroma = np.full((32, 32), 512)
    words = [intra_nxn(1, (2, 2, 2, 2))] * 16
    config = CtuConfig(256, 16, 1, 1, 1, 2)
    out = BlockModel().run([CtuInput(config, words, flat, chroma, chroma)])[0]
    tags = []
    for beat in out.residual:
        if not tags or tags[-1] != beat.tag:
            tags.append(beat.tag)
    assert len(out.residual) == 384
    assert tags[:6] == [0x40, 0x01, 0x02, 0x63, 0x04, 0x05]
    assert tags[-3:] == [0x5d, 0x1e, 0x1f]
    assert out.units[0] == 0b101 and out.units[1] == 0b001
    assert out.entropy[2] == (1 << 8) | (1 << 6)
    assert out.entropy[0] >> 62 == 1 and out.entropy[1] >> 62 == 2


def test_committed_edges_case_matches_model():
    import generate
    files, _ = generate.case_files("edges")
    folder = REPOSITORY / "tests" / "cases" / "edges"
    for name, text in files.items():
        assert (folder / name).read_text() == text, name
