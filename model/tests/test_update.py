import math

import numpy as np
import pytest

from model import fixed, floating
from model.params import GRADED_DOWN, GRADED_UP, Params
from model.tests import reference

PARAMS = Params(graded_variance=False)
GRADED = Params(graded_variance=True)


def record(*components):
    return np.array(components, dtype=np.int64).reshape(3, 3)


def update_frame(luma, pre, flag=False, params=PARAMS):
    luma = np.array(luma, dtype=np.int64)
    pre = np.array(pre, dtype=np.int64)
    post, bk, matched = fixed.update(luma, pre, flag, params)
    return np.asarray(post), np.asarray(bk), np.asarray(matched)


def update_one(luma, pre, flag=False, params=PARAMS):
    post, bk, matched = update_frame([[luma]], [[pre]], flag, params)
    return post[0, 0].tolist(), int(bk[0, 0]), int(matched[0, 0])


# SIGMA[9] = 16 keeps the hand values small: level 1 reaches d = 40 and level 2 d = 56
CLOSE = record((1640, 9, 30), (1640, 9, 0), (1640, 9, 0))
LEVEL_TWO = record((1641, 9, 30), (1641, 9, 0), (1641, 9, 0))


# Learned records

def test_learned_records_default_parameters():
    luma = np.array([[0, 1, 255], [100, 17, 42]])
    records = np.asarray(fixed.learned_records(luma))
    assert records.shape == (2, 3, 3, 3)
    for y in range(2):
        for x in range(3):
            value = 16 * int(luma[y, x])
            assert records[y, x].tolist() == [[value, 39, 24], [value, 39, 0], [value, 39, 0]]


def test_learned_records_follow_parameters():
    params = Params(vinit=5, kbf=30)
    records = np.asarray(fixed.learned_records(np.array([[7]]), params))
    assert records[0, 0].tolist() == [[112, 5, 30], [112, 5, 0], [112, 5, 0]]


# Match

def test_match_at_level_one_boundary():
    post, bk, matched = update_one(100, CLOSE)
    assert matched == 0
    assert post == [[1639, 10, 31], [1639, 10, 0], [1639, 10, 0]]
    assert bk == 1639


def test_level_two_alone_does_not_match_without_neighbours():
    post, bk, matched = update_one(100, LEVEL_TWO)
    assert matched == -1
    assert post == [[1641, 9, 29], [1600, 39, 1], [1600, 39, 0]]
    assert bk == 1641


def test_level_two_matches_with_surrounding_check():
    background = record((800, 9, 30), (800, 9, 0), (800, 9, 0))
    post, bk, matched = update_frame([[100, 50]], [[LEVEL_TWO, background]])
    assert matched[0, 0] == 0
    assert post[0, 0].tolist() == [[1640, 10, 31], [1640, 10, 0], [1640, 10, 0]]
    assert bk[0, 0] == 1640


@pytest.mark.parametrize("distance, expected", [(56, 0), (57, -1)])
def test_level_two_boundary(distance, expected):
    pixel = record((1600 + distance, 9, 30), (1600 + distance, 9, 0), (1600 + distance, 9, 0))
    background = record((800, 9, 30), (800, 9, 0), (800, 9, 0))
    _, _, matched = update_frame([[100, 50]], [[pixel, background]])
    assert matched[0, 0] == expected


def test_level_two_fails_when_neighbour_is_not_background():
    foreground = record((3000, 9, 30), (3000, 9, 0), (3000, 9, 0))
    _, _, matched = update_frame([[100, 50]], [[LEVEL_TWO, foreground]])
    assert matched[0, 0] == -1


def test_empty_component_never_matches():
    # not canonical on purpose: components 1 and 2 hold the input exactly but are empty
    pixel = record((3000, 9, 30), (1600, 9, 0), (1600, 9, 0))
    background = record((800, 9, 30), (800, 9, 0), (800, 9, 0))
    _, _, matched = update_frame([[100, 50]], [[pixel, background]])
    assert matched[0, 0] == -1

    pixel = record((3000, 9, 30), (1600, 9, 1), (1600, 9, 0))
    _, _, matched = update_frame([[100, 50]], [[pixel, background]])
    assert matched[0, 0] == 1


def test_first_near_component_wins():
    pixel = record((1610, 9, 30), (1600, 9, 20), (1600, 9, 10))
    _, _, matched = update_one(100, pixel)
    assert matched == 0


# Update of a matched pixel

@pytest.mark.parametrize("mean, expected", [(1590, 1591), (1610, 1609), (1600, 1600)])
def test_mean_steps_one_lsb(mean, expected):
    post, _, matched = update_one(100, record((mean, 9, 30), (mean, 9, 0), (mean, 9, 0)))
    assert matched == 0
    assert post[0][0] == expected


@pytest.mark.parametrize("code, distance, expected", [
    (9, 17, 10),
    (9, 16, 9),
    (9, 8, 9),
    (9, 7, 8),
    (63, 1100, 63),
    (0, 0, 0),
])
def test_variance_step(code, distance, expected):
    mean = 1600 + distance
    post, _, matched = update_one(100, record((mean, code, 30), (mean, code, 0), (mean, code, 0)))
    assert matched == 0
    assert post[0][1] == expected


def test_graded_variance_step_is_the_default():
    assert Params().graded_variance is True


# SIGMA[9] = 16, so the graded bounds in sixteenths of sigma fall on whole LSBs of d
@pytest.mark.parametrize("distance, expected", [
    (0, 8), (10, 8), (11, 9), (20, 9), (21, 10), (27, 10), (28, 11),
    (33, 11), (34, 12), (39, 12), (40, 13),
])
def test_graded_variance_step(distance, expected):
    mean = 1600 + distance
    pixel = record((mean, 9, 30), (mean, 9, 0), (mean, 9, 0))
    post, _, matched = update_one(100, pixel, params=GRADED)
    assert matched == 0
    assert post[0][1] == expected


@pytest.mark.parametrize("distance, expected", [(45, 13), (46, 14), (51, 14), (52, 15), (56, 15)])
def test_graded_variance_step_at_level_two(distance, expected):
    pixel = record((1600 + distance, 9, 30), (1600 + distance, 9, 0), (1600 + distance, 9, 0))
    background = record((800, 9, 30), (800, 9, 0), (800, 9, 0))
    post, _, matched = update_frame([[100, 50]], [[pixel, background]], params=GRADED)
    assert matched[0, 0] == 0
    assert post[0, 0, 0, 1] == expected


def test_graded_variance_step_saturates():
    post, _, _ = update_one(0, record((2000, 60, 30), (2000, 60, 0), (2000, 60, 0)), params=GRADED)
    assert post[0][1] == 63
    post, _, _ = update_one(100, record((1600, 0, 30), (1600, 0, 0), (1600, 0, 0)), params=GRADED)
    assert post[0][1] == 0


def rounded_recursive_step(ratio):
    # the floating model's update of sigma^2 in codes of 2^(1/9), rounded to whole codes
    return round(4.5 * math.log2(1 + floating.ALPHA * (ratio * ratio - 1)))


def crossing(low, high, step):
    for _ in range(60):
        middle = (low + high) / 2
        if rounded_recursive_step(middle) >= step:
            high = middle
        else:
            low = middle
    return high


def test_graded_bounds_are_the_nearest_sixteenths():
    for step, bound in enumerate(GRADED_UP, start=1):
        assert abs(16 * crossing(1.0, 4.0, step) - bound) < 0.5
    assert abs(16 * crossing(0.0, 1.0, 0) - GRADED_DOWN) < 0.5


def test_weight_saturates_at_63_and_0():
    post, _, matched = update_one(100, record((1600, 9, 63), (3000, 9, 63), (3000, 9, 0)))
    assert matched == 0
    assert [component[2] for component in post] == [63, 62, 0]

    post, _, matched = update_one(100, record((3000, 9, 1), (3000, 9, 0), (3000, 9, 0)))
    assert matched == -1
    assert [component[2] for component in post] == [1, 0, 0]


def test_sudden_flag_raises_weight_to_strongest():
    pixel = record((3000, 9, 30), (1600, 9, 5), (1600, 9, 0))

    post, bk, matched = update_one(100, pixel, flag=False)
    assert matched == 1
    assert post == [[3000, 9, 29], [1600, 8, 6], [1600, 8, 0]]
    assert bk == 3000

    post, bk, matched = update_one(100, pixel, flag=True)
    assert matched == 1
    assert post == [[1600, 8, 30], [3000, 9, 29], [3000, 9, 0]]
    assert bk == 1600


def test_sudden_flag_on_strongest_component_and_at_saturation():
    post, _, _ = update_one(100, record((1600, 9, 30), (3000, 9, 10), (3000, 9, 0)), flag=True)
    assert post[0][2] == 31
    post, _, _ = update_one(100, record((1600, 9, 63), (3000, 9, 10), (3000, 9, 0)), flag=True)
    assert post[0][2] == 63


def test_sudden_flag_does_not_change_a_miss():
    pixel = record((3000, 9, 30), (2500, 9, 5), (2000, 9, 2))
    assert update_one(100, pixel, flag=True) == update_one(100, pixel, flag=False)
    post, _, _ = update_one(100, pixel, flag=True)
    assert post[2] == [1600, 39, 1]


# Update of an unmatched pixel

def test_miss_replaces_component_two():
    post, bk, matched = update_one(100, record((3000, 9, 10), (2500, 12, 3), (2000, 15, 2)))
    assert matched == -1
    assert post == [[3000, 9, 9], [2500, 12, 2], [1600, 39, 1]]
    assert bk == 3000


def test_miss_keeps_order_on_equal_weights():
    post, _, _ = update_one(100, record((3000, 9, 10), (2500, 12, 2), (2000, 15, 2)))
    assert post == [[3000, 9, 9], [2500, 12, 1], [1600, 39, 1]]


def test_miss_uses_initial_parameters():
    params = Params(vinit=20, winit=5)
    post, _, _ = update_one(100, record((3000, 9, 10), (2500, 12, 3), (2000, 15, 2)), params=params)
    assert post == [[3000, 9, 9], [1600, 20, 5], [2500, 12, 2]]


# Reordering

def test_reorder_is_stable():
    post, _, matched = update_one(100, record((3000, 9, 20), (2500, 9, 6), (1600, 9, 4)))
    assert matched == 2
    assert post == [[3000, 9, 19], [2500, 9, 5], [1600, 8, 5]]


def test_matched_component_moves_up():
    post, _, matched = update_one(100, record((3000, 9, 20), (2500, 9, 5), (1600, 9, 5)))
    assert matched == 2
    assert post == [[3000, 9, 19], [1600, 8, 6], [2500, 9, 4]]


def test_empty_components_take_canonical_form():
    post, _, _ = update_one(100, record((1600, 9, 30), (3000, 20, 1), (3000, 20, 0)))
    assert post == [[1600, 8, 31], [1600, 8, 0], [1600, 8, 0]]


def test_canonical_form_fills_component_one_before_two():
    post, bk, matched = update_one(100, record((3000, 9, 1), (2500, 12, 0), (2500, 12, 0)))
    assert matched == -1
    assert post == [[1600, 39, 1], [1600, 39, 0], [1600, 39, 0]]
    assert bk == 1600


# Background value

def test_background_from_matched_component_at_kbf():
    post, bk, matched = update_one(100, record((3000, 9, 40), (1605, 9, 23), (1605, 9, 0)))
    assert matched == 1
    assert post == [[3000, 9, 39], [1604, 8, 24], [1604, 8, 0]]
    assert bk == 1604


def test_background_from_component_zero_below_kbf():
    post, bk, matched = update_one(100, record((3000, 9, 40), (1605, 9, 22), (1605, 9, 0)))
    assert matched == 1
    assert post[1] == [1604, 8, 23]
    assert bk == 3000


def test_background_follows_kbf_parameter():
    _, bk, _ = update_one(100, record((3000, 9, 40), (1605, 9, 22), (1605, 9, 0)), params=Params(kbf=23))
    assert bk == 1604


# Surrounding check

def ring(centre, neighbour):
    return [[neighbour, neighbour, neighbour], [neighbour, centre, neighbour],
            [neighbour, neighbour, neighbour]]


def test_surrounding_check_uses_pre_update_state():
    # every neighbour matches its component 1 and promotes it, so its updated component 0 is background
    neighbour = record((2000, 9, 10), (800, 9, 10), (800, 9, 0))
    luma = ring(100, 50)
    post, _, matched = update_frame(luma, ring(LEVEL_TWO, neighbour))
    assert post[0, 0].tolist()[0] == [800, 8, 11]
    assert matched[1, 1] == -1

    pre = np.array(ring(LEVEL_TWO, neighbour))
    pre[2, 2] = record((800, 9, 30), (800, 9, 0), (800, 9, 0))
    _, _, matched = update_frame(luma, pre)
    assert matched[1, 1] == 0


def test_surrounding_check_uses_neighbour_input():
    # with the centre's own input, 1600, the neighbours would be background
    neighbour = record((1600, 9, 30), (1600, 9, 0), (1600, 9, 0))
    _, _, matched = update_frame(ring(100, 200), ring(LEVEL_TWO, neighbour))
    assert matched[1, 1] == -1


@pytest.mark.parametrize("position", [(0, 0), (0, 1), (0, 2), (1, 0), (1, 2), (2, 0), (2, 1), (2, 2)])
def test_each_neighbour_counts(position):
    foreground = record((3000, 9, 30), (3000, 9, 0), (3000, 9, 0))
    pre = np.array(ring(LEVEL_TWO, foreground))
    pre[position] = record((800, 9, 30), (800, 9, 0), (800, 9, 0))
    _, _, matched = update_frame(ring(100, 50), pre)
    assert matched[1, 1] == 0


def test_neighbours_outside_frame_do_not_count():
    foreground = record((3000, 9, 30), (3000, 9, 0), (3000, 9, 0))
    background = record((800, 9, 30), (800, 9, 0), (800, 9, 0))

    # a wrap-around window would see the far end of the row or column
    _, _, matched = update_frame([[100, 50, 50]], [[LEVEL_TWO, foreground, background]])
    assert matched[0, 0] == -1
    _, _, matched = update_frame([[100], [50], [50]], [[LEVEL_TWO], [foreground], [background]])
    assert matched[0, 0] == -1
    _, _, matched = update_frame([[50, 50, 100]], [[background, foreground, LEVEL_TWO]])
    assert matched[0, 2] == -1

    # corner: only (1, 1) is a neighbour of (0, 0)
    pre = np.array([[foreground] * 3] * 3)
    pre[0, 0] = LEVEL_TWO
    pre[2, 2] = background
    luma = [[100, 50, 50], [50, 50, 50], [50, 50, 50]]
    _, _, matched = update_frame(luma, pre)
    assert matched[0, 0] == -1
    pre[1, 1] = background
    _, _, matched = update_frame(luma, pre)
    assert matched[0, 0] == 0


# Random frames against the scalar rules

def random_pre(rng, luma):
    height, width = luma.shape
    pre = np.empty((height, width, 3, 3), dtype=np.int64)
    for y in range(height):
        for x in range(width):
            weights = sorted(rng.integers(0, 64, size=3), reverse=True)
            weights[0] = max(weights[0], 1)
            if rng.random() < 0.3:
                weights[1:] = [0, 0]
            components = []
            for index in range(3):
                mean = int(np.clip(16 * luma[y, x] + rng.integers(-120, 121), 0, 4095))
                code = int(rng.integers(0, 64) if rng.random() < 0.2 else rng.integers(5, 25))
                components.append([mean, code, int(weights[index])])
            for index in (1, 2):
                if components[index][2] == 0:
                    components[index][:2] = components[index - 1][:2]
            pre[y, x] = components
    return pre


@pytest.mark.parametrize("seed", [1, 2, 3])
@pytest.mark.parametrize("flag", [False, True])
@pytest.mark.parametrize("params", [PARAMS, GRADED], ids=["plain", "graded"])
def test_update_matches_scalar_rules(seed, flag, params):
    rng = np.random.default_rng(seed)
    luma = rng.integers(0, 256, size=(12, 14))
    pre = random_pre(rng, luma)

    post, bk, matched = update_frame(luma, pre, flag, params)
    expected_post, expected_bk, expected_matched = reference.update_frame(luma, pre.tolist(), flag, params)
    np.testing.assert_array_equal(matched, np.array(expected_matched))
    np.testing.assert_array_equal(post, np.array(expected_post))
    np.testing.assert_array_equal(bk, np.array(expected_bk))

    # the draw has to reach every branch for the comparison to mean anything
    surround = reference.surround_check(luma.tolist(), pre.tolist(), PARAMS)
    level_two = sum(1 for y in range(12) for x in range(14)
                    if expected_matched[y][x] >= 0 and surround[y][x]
                    and not reference.near(16 * int(luma[y, x]), pre[y, x, expected_matched[y][x]].tolist(),
                                           PARAMS.k1))
    outcomes = set(value for row in expected_matched for value in row)
    assert outcomes == {-1, 0, 1, 2}
    assert level_two > 0

    rule = reference.graded_step if params.graded_variance else reference.plain_step
    steps = set()
    for y in range(12):
        for x in range(14):
            if expected_matched[y][x] >= 0:
                mean, code, _ = pre[y, x, expected_matched[y][x]].tolist()
                steps.add(rule(abs(16 * int(luma[y, x]) - mean), reference.SIGMA[code]))
    assert steps == (set(range(-1, 7)) if params.graded_variance else {-1, 0, 1})
