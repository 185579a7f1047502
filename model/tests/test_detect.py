from fractions import Fraction
import math

import numpy as np
import pytest

from model import fixed
from model.params import Params
from model.tests import reference

PARAMS = Params()


def decisions(**fields):
    return fixed.Decisions(**fields)


def run_frame(luma, pre=None, params=PARAMS, **fields):
    luma = np.asarray(luma, dtype=np.int64)
    if pre is None:
        pre = fixed.learned_records(luma, params)
    return fixed.frame(luma, pre, decisions(**fields), params)


# Absolute difference

@pytest.mark.parametrize("luma, bk, expected", [
    (100, 1600, 0),
    (100, 1593, 0),
    (100, 1592, 1),
    (100, 1607, 0),
    (100, 1608, 1),
    (100, 1577, 1),
    (100, 1576, 2),
    (255, 0, 255),
    (0, 4071, 254),
    (0, 4087, 255),
    (0, 4088, 255),
    (0, 4095, 255),
])
def test_difference_rounds_and_saturates(luma, bk, expected):
    ad = np.asarray(fixed.difference(np.array([[luma]]), np.array([[bk]])))
    assert ad[0, 0] == expected


def test_difference_on_random_frame():
    rng = np.random.default_rng(21)
    luma = rng.integers(0, 256, size=(9, 13))
    bk = rng.integers(0, 4096, size=(9, 13))
    expected = reference.difference(luma.tolist(), bk.tolist())
    np.testing.assert_array_equal(np.asarray(fixed.difference(luma, bk)), np.array(expected))


# 3x3 mean and max

@pytest.mark.parametrize("total", range(0, 300))
def test_mean_rounds_half_up_at_every_sum(total):
    cells = [total // 9 + (1 if index < total % 9 else 0) for index in range(9)]
    ad = np.array(cells, dtype=np.int64).reshape(3, 3)
    a = np.asarray(fixed.mean3x3(ad))
    assert a[1, 1] == math.floor(Fraction(total, 9) + Fraction(1, 2))


def test_mean_replicates_corners():
    ad = np.zeros((4, 4), dtype=np.int64)
    ad[0, 0] = 9
    expected = np.zeros((4, 4), dtype=np.int64)
    expected[0, 0], expected[0, 1], expected[1, 0], expected[1, 1] = 4, 2, 2, 1

    for flips in ((), (0,), (1,), (0, 1)):
        a = np.asarray(fixed.mean3x3(np.flip(ad, flips) if flips else ad))
        np.testing.assert_array_equal(a, np.flip(expected, flips) if flips else expected)


def test_mean_replicates_edges():
    ad = np.zeros((4, 5), dtype=np.int64)
    ad[0, 2] = 9
    expected = np.zeros((4, 5), dtype=np.int64)
    expected[0, 1:4] = 2
    expected[1, 1:4] = 1

    for flips in ((), (0,), (1,), (0, 1)):
        a = np.asarray(fixed.mean3x3(np.flip(ad, flips) if flips else ad))
        np.testing.assert_array_equal(a, np.flip(expected, flips) if flips else expected)

    column = ad.T.copy()
    np.testing.assert_array_equal(np.asarray(fixed.mean3x3(column)), expected.T)


@pytest.mark.parametrize("shape", [(2, 3), (3, 3), (4, 7), (8, 16), (13, 10)])
def test_mean_on_random_frames(shape):
    rng = np.random.default_rng(shape[0] * 100 + shape[1])
    ad = rng.integers(0, 256, size=shape)
    expected = reference.mean3x3(ad.tolist())
    np.testing.assert_array_equal(np.asarray(fixed.mean3x3(ad)), np.array(expected))


def test_max_by_hand():
    a = np.zeros((4, 4), dtype=np.int64)
    a[0, 0] = 5
    a[3, 3] = 7
    expected = np.array([[5, 5, 0, 0],
                         [5, 5, 0, 0],
                         [0, 0, 7, 7],
                         [0, 0, 7, 7]])
    np.testing.assert_array_equal(np.asarray(fixed.max3x3(a)), expected)


@pytest.mark.parametrize("shape", [(2, 3), (3, 3), (5, 9), (11, 8)])
def test_max_on_random_frames(shape):
    rng = np.random.default_rng(7 * shape[0] + shape[1])
    a = rng.integers(0, 256, size=shape)
    expected = reference.max3x3(a.tolist())
    np.testing.assert_array_equal(np.asarray(fixed.max3x3(a)), np.array(expected))


# Mask comparison

@pytest.mark.parametrize("t_index, step, expected", [(1, 12, False), (1, 13, True), (0, 8, False),
                                                     (0, 9, True), (2, 17, False), (2, 18, True)])
def test_mask_is_strictly_above_threshold(t_index, step, expected):
    background = np.full((8, 8), 100)
    pre = fixed.learned_records(background)
    result = run_frame(background + step, pre, t_index=t_index)
    assert result.t == PARAMS.q[t_index]
    np.testing.assert_array_equal(np.asarray(result.d), np.full((8, 8), step))
    assert np.all(np.asarray(result.mask) == expected)
    assert result.fg == (64 if expected else 0)


# Threshold

def test_threshold_ties_take_the_lower_bin():
    # bins 3 and 4 hold 32 each, so the peaks are 3, 8, 16, 24 and mu is 3.5, rounded to 4
    d = np.array([3] * 32 + [4] * 32).reshape(8, 8)
    assert fixed.threshold_stats(d)["tg"] == (2 * (3 + 8 + 16 + 24 + 4) + 5) // 10 == 11


def test_threshold_empty_sections_take_their_first_bin():
    # 48 / 5 is 9.6
    assert fixed.threshold_stats(np.zeros((8, 8), dtype=np.int64))["tg"] == (2 * 48 + 5) // 10 == 10


def test_threshold_mean_is_rounded_and_not_clipped():
    # mu is 240 / 64 = 3.75
    d = np.array([3] * 30 + [4] * 20 + [5] * 14).reshape(8, 8)
    assert fixed.threshold_stats(d)["tg"] == (2 * (3 + 8 + 16 + 24 + 4) + 5) // 10 == 11

    d = np.full((8, 8), 100)
    assert fixed.threshold_stats(d)["tg"] == (2 * (0 + 8 + 16 + 31 + 100) + 5) // 10 == 31


@pytest.mark.parametrize("threes, tg", [(31, 10), (32, 11), (33, 11)])
def test_threshold_mean_rounds_half_up(threes, tg):
    # bin 2 stays the peak up to the tie at 32, and mu is 2.48, 2.5 or 2.52, so G is 52, 53 or 54
    d = np.array([2] * (64 - threes) + [3] * threes).reshape(8, 8)
    assert fixed.threshold_stats(d)["tg"] == tg


def test_threshold_mean_is_rounded_per_block():
    # every mu is about 2.6, so rounding each block gives 158 and 10.53 rounds up to 11, where
    # floored means (155) or rounding only the sum of exact means (156.8) would give 10
    d = np.zeros((8, 136), dtype=np.int64)
    d[:, :64] = np.array([2] * 451 + [7] * 61).reshape(8, 64)
    d[:, 64:128] = np.array([2] * 450 + [7] * 62).reshape(8, 64)
    d[:, 128:] = np.array([1] * 47 + [7] * 17).reshape(8, 8)
    means = [(2 * 1329 + 512) // 1024, (2 * 1334 + 512) // 1024, (2 * 166 + 64) // 128]
    assert means == [3, 3, 3]
    total = (2 + 48 + 3) + (2 + 48 + 3) + (1 + 48 + 3)
    assert fixed.threshold_stats(d)["tg"] == (2 * total + 15) // 30 == 11


@pytest.mark.parametrize("right, tg", [(0, 10), (2, 11)])
def test_threshold_rounds_half_up(right, tg):
    # G is 56 + 48 = 104 or 56 + 49 = 105 over two blocks, and 105 / 10 is exactly 10.5
    d = np.zeros((8, 72), dtype=np.int64)
    d[:, :64] = 4
    d[:, 64:] = np.array([0] * 32 + [right] * 32).reshape(8, 8)
    assert fixed.threshold_stats(d)["tg"] == tg


def test_threshold_four_blocks_by_hand():
    # blocks: 64x64, 64x16 at the right, 6x64 at the bottom and 6x16 in the corner
    d = np.zeros((70, 80), dtype=np.int64)
    first = d[:64, :64].reshape(-1)
    first[:2000], first[2000:4000], first[4000:] = 3, 5, 12
    d[:64, :64] = first.reshape(64, 64)
    second = d[:64, 64:].reshape(-1)
    second[:500], second[500:1000], second[1000:] = 40, 28, 0
    d[:64, 64:] = second.reshape(64, 16)
    d[64:, :64] = 20
    d[64:, 64:] = 250

    # peaks and mu per block: 3 12 16 24 | 4, 0 8 16 28 | 33, 0 8 20 24 | 20, 0 8 16 31 | 250
    # where mu is 17152 / 4096 and 34000 / 1024, the nearest integers being 4 and 33
    sums = [3 + 12 + 16 + 24 + 4, 0 + 8 + 16 + 28 + 33, 0 + 8 + 20 + 24 + 20, 0 + 8 + 16 + 31 + 250]
    assert sums == [59, 85, 72, 305]
    assert fixed.threshold_stats(d)["tg"] == (2 * 521 + 20) // 40 == 26


@pytest.mark.parametrize("shape", [(8, 16), (64, 64), (65, 130), (100, 70)])
def test_threshold_on_random_frames(shape):
    rng = np.random.default_rng(shape[0] + 1000 * shape[1])
    d = np.minimum(rng.geometric(0.08, size=shape) - 1, 255)
    assert fixed.threshold_stats(d)["tg"] == reference.global_threshold(d.tolist())


# 26 * NV / 4096 passes 0.5 between 78 and 79, 1.5 between 236 and 237, and is 6.5 at 1024
@pytest.mark.parametrize("nv, t1", [(0, 10), (78, 10), (79, 11), (236, 11), (237, 12), (1023, 16),
                                    (1024, 17)])
def test_noise_term_of_t1(nv, t1):
    assert fixed.decide(10, nv, 1, PARAMS)["t1"] == t1


@pytest.mark.parametrize("a, nv, term", [(128, 15, 0), (128, 16, 1), (128, 48, 2), (256, 7, 0),
                                         (256, 8, 1), (256, 24, 2), (1, 2047, 0), (1, 2048, 1)])
def test_noise_term_rounds_half_up(a, nv, term):
    assert fixed.decide(5, nv, 1, Params(a=a))["t1"] == 5 + term


@pytest.mark.parametrize("tg, tq", [(0, 8), (10, 8), (11, 12), (14, 12), (15, 17), (200, 17)])
def test_quantization_takes_lower_level_on_tie(tg, tq):
    # 10 lies exactly between 8 and 12, while 12 and 17 have no integer midpoint
    assert fixed.decide(tg, 0, 1, PARAMS)["tq"] == tq


def test_quantization_follows_levels():
    params = Params(q=(5, 9, 30))
    assert [fixed.decide(tg, 0, 1, params)["tq"] for tg in (7, 8, 19, 20)] == [5, 9, 9, 30]


@pytest.mark.parametrize("previous, tg, index", [(0, 30, 1), (1, 30, 2), (2, 30, 2), (2, 0, 1),
                                                  (1, 0, 0), (0, 0, 0), (0, 12, 1), (2, 12, 1),
                                                  (1, 12, 1)])
def test_threshold_moves_one_level(previous, tg, index):
    result = fixed.decide(tg, 0, previous, PARAMS)
    assert result["t_index"] == index
    assert result["t"] == PARAMS.q[index]


def test_threshold_held_over_frames():
    index = fixed.Decisions().t_index
    thresholds = []
    for tg in (30, 30, 30, 0, 0, 0, 12, 12):
        index = fixed.decide(tg, 0, index, PARAMS)["t_index"]
        thresholds.append(PARAMS.q[index])
    assert thresholds == [17, 17, 17, 12, 8, 8, 12, 12]


def test_reset_levels_and_threshold():
    assert Params().q == (8, 12, 17)
    assert PARAMS.q[fixed.Decisions().t_index] == 12


@pytest.mark.parametrize("step, expected", [(12, False), (13, True)])
def test_reset_threshold_on_a_frame(step, expected):
    background = np.full((8, 8), 100)
    result = fixed.frame(background + step, fixed.learned_records(background), fixed.Decisions(), PARAMS)
    assert result.t == 12
    np.testing.assert_array_equal(np.asarray(result.d), np.full((8, 8), step))
    assert np.all(np.asarray(result.mask) == expected)


# Noise estimate

def ramp(slope):
    return [[100 + slope * c for c in range(5)] for _ in range(5)]


def single(row, column, value=1, base=0):
    block = [[base] * 5 for _ in range(5)]
    block[row][column] += value
    return block


def checker(high):
    return [[high if (r + c) % 2 == 0 else 0 for c in range(5)] for r in range(5)]


def constant(value):
    return [[value] * 5 for _ in range(5)]


def blocks_in_a_row(*blocks):
    return np.hstack([np.array(block, dtype=np.int64) for block in blocks])


@pytest.mark.parametrize("block, h, v", [
    (constant(77), 0, 0),
    (single(2, 2), 16, 24),
    (single(0, 0), 1, 24),
    (single(0, 4), 1, 24),
    (single(1, 2), 5, 24),
    (single(1, 1), 3, 24),
    (single(1, 3, 3, 50), 9, 24 * 9),
    (checker(10), 120, 15600),
    (ramp(1), 0, 1250),
    ([[100 + 3 * r for _ in range(5)] for r in range(5)], 0, 11250),
])
def test_noise_block_measures(block, h, v):
    stats = fixed.noise_stats(np.array(block, dtype=np.int64), 1023, 0)
    assert list(stats["h"]) == [h]
    assert list(stats["v"]) == [v]


def test_noise_block_with_two_pixels():
    block = single(1, 1, 7)
    block[2][2] = 3
    stats = fixed.noise_stats(np.array(block), 1023, 0)
    assert (list(stats["h"]), list(stats["v"])) == ([7 + 7 + 5 + 12 + 12 + 12], [25 * 58 - 100])


def test_noise_blocks_raster_order_and_whole_blocks_only():
    luma = np.zeros((13, 12), dtype=np.int64)
    luma[:5, :5] = single(2, 2, 1)
    luma[:5, 5:10] = single(0, 0, 1)
    luma[5:10, :5] = checker(10)
    luma[5:10, 5:10] = ramp(1)
    # rows 10 to 12 and columns 10 and 11 are not whole blocks
    rng = np.random.default_rng(4)
    luma[10:, :] = rng.integers(0, 256, size=(3, 12))
    luma[:, 10:] = rng.integers(0, 256, size=(13, 2))
    stats = fixed.noise_stats(luma, 1023, 0)
    assert list(stats["h"]) == [16, 1, 120, 0]
    assert list(stats["v"]) == [24, 24, 15600, 1250]


def test_noise_blocks_on_random_frame():
    rng = np.random.default_rng(8)
    luma = rng.integers(0, 256, size=(17, 23))
    stats = fixed.noise_stats(luma, 1023, 0)
    measures = reference.noise_blocks(luma.tolist())
    assert list(stats["h"]) == [h for h, _ in measures]
    assert list(stats["v"]) == [v for _, v in measures]


@pytest.mark.parametrize("count, rank", [(1, 1), (9, 1), (10, 1), (11, 2), (20, 2), (21, 3)])
def test_cutoff_counts_ceil_of_a_tenth(count, rank):
    rng = np.random.default_rng(count)
    h_values = rng.permutation(np.arange(1, count + 1) * 7)
    luma = blocks_in_a_row(*[single(0, 0, int(h)) for h in h_values])
    stats = fixed.noise_stats(luma, 1023, 0)
    assert sorted(stats["h"]) == sorted(h_values)
    assert stats["hc"] == 7 * rank


def test_cutoff_saturates_at_1023():
    luma = blocks_in_a_row(checker(100), checker(200), checker(90))
    assert fixed.noise_stats(luma, 1023, 0)["hc"] == 1023


def test_reference_variance_is_median_of_three_most_homogeneous():
    # h is 0 for every ramp and the constant, so the block index breaks the tie
    luma = blocks_in_a_row(checker(10), ramp(3), ramp(2), single(2, 2), ramp(1), constant(50))
    stats = fixed.noise_stats(luma, 1023, 0)
    assert list(stats["h"]) == [120, 0, 0, 16, 0, 0]
    assert list(stats["v"]) == [15600, 11250, 5000, 24, 1250, 0]
    assert stats["vr"] == 5000
    assert stats["hc"] == 0


def test_reference_variance_orders_by_h_beyond_1023():
    luma = blocks_in_a_row(checker(200), checker(120), checker(90), checker(100))
    stats = fixed.noise_stats(luma, 1023, 0)
    assert list(stats["h"]) == [2400, 1440, 1080, 1200]
    assert stats["vr"] == 156 * 100 * 100


def test_reference_variance_with_two_and_one_blocks():
    stats = fixed.noise_stats(blocks_in_a_row(single(2, 2), ramp(1)), 1023, 0)
    assert stats["vr"] == 24
    stats = fixed.noise_stats(blocks_in_a_row(ramp(2), single(2, 2)), 1023, 0)
    assert stats["vr"] == 24
    stats = fixed.noise_stats(np.array(ramp(2)), 1023, 0)
    assert stats["vr"] == 5000


SELECTION_FRAME = blocks_in_a_row(ramp(1), ramp(2), ramp(3), constant(60), checker(10))


@pytest.mark.parametrize("hc, vr, total, count", [
    (0, 2500, 1250 + 5000, 2),
    (0, 2501, 5000, 1),
    (0, 2499, 1250, 1),
    (0, 0, 0, 1),
    (119, 15600, 11250, 1),
    (120, 15600, 11250 + 15600, 2),
    (0, 1, 0, 0),
])
def test_selection_boundaries_are_inclusive(hc, vr, total, count):
    stats = fixed.noise_stats(SELECTION_FRAME, hc, vr)
    assert (stats["nv_sum"], stats["nv_count"]) == (total, count)


def test_noise_variance_of_selected_blocks():
    luma = blocks_in_a_row(single(2, 2, 5, 100), ramp(1), checker(10))
    result = run_frame(luma, hc=1023, vr=1000, nv=777)
    assert result.selected == 2
    assert result.nv == (16 * (600 + 1250)) // (625 * 2) == 23
    assert result.next_decisions.nv == 23


def test_noise_variance_kept_when_nothing_selected():
    luma = blocks_in_a_row(single(2, 2, 5, 100), ramp(1), checker(10))
    result = run_frame(luma, hc=1023, vr=1, nv=777)
    assert result.selected == 0
    assert result.nv == 777
    assert result.next_decisions.nv == 777


def test_noise_reset_values():
    initial = fixed.Decisions()
    assert (initial.hc, initial.vr, initial.nv, initial.flag) == (1023, 0, 0, False)

    # after a reset only blocks of zero variance pass the 3 dB test
    luma = blocks_in_a_row(ramp(1), constant(60), ramp(2), constant(61))
    result = fixed.frame(luma, fixed.learned_records(luma), initial, PARAMS)
    assert result.selected == 2
    assert result.nv == 0
    assert result.next_decisions.hc == 0
    assert result.next_decisions.vr == 1250


# Sudden illumination

def patch_frame():
    background = np.full((16, 16), 40)
    luma = background.copy()
    luma[5:9, 6:9] = 200
    return background, luma


def test_foreground_count_by_hand():
    background, luma = patch_frame()
    result = run_frame(luma, fixed.learned_records(background))
    # AD is 160 on the 4x3 patch, so even one patch pixel in a window lifts A above T = 12
    # and the mean and max together spread the patch to 8x7
    mask = np.asarray(result.mask)
    assert result.fg == int(mask.sum()) == 56
    assert mask[3:11, 4:11].all()


@pytest.mark.parametrize("fraction, expected", [(56, False), (55, True), (57, False), (0, True)])
def test_sudden_flag_is_strict(fraction, expected):
    # 256 * fg > F * W * H with W * H = 256 reduces to fg > F
    background, luma = patch_frame()
    params = Params(f=fraction)
    result = run_frame(luma, fixed.learned_records(background, params), params=params)
    assert result.fg == 56
    assert result.next_decisions.flag == expected


# Whole frames against the scalar rules

def scene(frames, height=20, width=30, seed=17):
    rng = np.random.default_rng(seed)
    rows, columns = np.mgrid[0:height, 0:width]
    background = 60 + 3 * columns + (rows // 5) * 4
    background[:, 20:] = 150
    sequence = []
    for index in range(frames):
        luma = background + rng.normal(0, 2.5, size=(height, width)).round().astype(np.int64)
        if 1 <= index <= 3:
            luma[4 + index:9 + index, 3 * index:3 * index + 6] = 220
        if index == 3:
            luma[12:18, 2:14] += 24
        if index >= 4:
            luma = luma + 70
        sequence.append(np.clip(luma, 0, 255))
    return sequence


def test_frames_match_scalar_rules():
    fields = ("t", "tg", "t1", "tq", "fg", "selected")
    state = dict(reference.RESET_DECISIONS)
    pre = None
    flags, selections, hysteresis = [], [], 0

    for luma in scene(8):
        if pre is None:
            pre = [[reference.learned_record(value, PARAMS) for value in row] for row in luma.tolist()]
        result = fixed.frame(luma, np.array(pre, dtype=np.int64), fixed.Decisions(**state), PARAMS)
        expected = reference.run_frame(luma, pre, state, PARAMS)

        for name in ("post", "bk", "matched", "ad", "a", "d", "mask"):
            np.testing.assert_array_equal(np.asarray(getattr(result, name)), np.array(expected[name]), name)
        for name in fields:
            assert getattr(result, name) == expected[name], name
        assert result.nv == expected["next"]["nv"]
        assert result.hc == expected["next"]["hc"]
        assert result.vr == expected["next"]["vr"]
        following = result.next_decisions
        for name, value in expected["next"].items():
            assert getattr(following, name) == value, name

        surround = reference.surround_check(luma.tolist(), pre, PARAMS)
        hysteresis += sum(1 for y, row in enumerate(expected["matched"]) for x, index in enumerate(row)
                          if index >= 0 and surround[y][x]
                          and not reference.near(16 * int(luma[y, x]), pre[y][x][index], PARAMS.k1))
        flags.append(state["flag"])
        selections.append(expected["selected"])
        pre = expected["post"]
        state = expected["next"]

    # the scene has to reach the sudden flag, the noise selection and the level-2 match
    assert any(flags)
    assert any(selections)
    assert hysteresis > 0
