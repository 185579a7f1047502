import numpy as np
import pytest

from model.lane import Lane
from model.params import Params
from model.split import Pair
from model.tests import reference

PARAMS = Params(graded_variance=False)
GRADED = Params(graded_variance=True)
HEIGHT, WIDTH, SEAM = 10, 640, 320
DECISION_FIELDS = ("frame_number", "abandoned", "lines_completed", "threshold_used", "threshold_next", "tg",
                   "t1", "nv", "foreground", "hc", "blocks_selected", "vr", "flag", "lines_skipped",
                   "lines_passed", "lines_learned", "first_skipped", "resume_line")


def scene(frames, seed=23):
    rng = np.random.default_rng(seed)
    rows, columns = np.mgrid[0:HEIGHT, 0:WIDTH]
    background = 40 + (columns * 7) % 150 + 2 * rows
    sequence = []
    for index in range(frames):
        luma = background + rng.normal(0, 2.0, size=(HEIGHT, WIDTH)).round().astype(np.int64)
        if index >= 1:
            # an object straddling the seam, moving one column a frame
            left = SEAM - 4 + index
            luma[3:7, left:left + 3] = 240
        if index == 3:
            luma[:, SEAM - 30:SEAM + 30] += 25
        if index == 5:
            luma = luma + 90
        sequence.append(np.clip(luma, 0, 255))
    return sequence


def compare(pair_frame, lane_frame):
    assert sorted(pair_frame.masks) == sorted(lane_frame.masks)
    for line, mask in lane_frame.masks.items():
        np.testing.assert_array_equal(np.asarray(pair_frame.masks[line]), np.asarray(mask), f"line {line}")
        np.testing.assert_array_equal(np.asarray(pair_frame.lane_masks[0][line]), np.asarray(mask)[:SEAM])
        np.testing.assert_array_equal(np.asarray(pair_frame.lane_masks[1][line]), np.asarray(mask)[SEAM:])
    for name in DECISION_FIELDS:
        assert pair_frame.stats[name] == lane_frame.stats[name], name


@pytest.mark.parametrize("params", [PARAMS, GRADED], ids=["plain", "graded"])
def test_pair_equals_lane_on_whole_frame(params):
    pair, lane = Pair(WIDTH, HEIGHT, params), Lane(WIDTH, HEIGHT, params)
    seam_bits = 0
    for luma in scene(7):
        pair_frame = pair.run_frame(luma)
        lane_frame = lane.run_frame(luma)
        compare(pair_frame, lane_frame)
        np.testing.assert_array_equal(np.asarray(pair_frame.post), np.asarray(lane_frame.result.post))
        seam_bits += sum(int(np.asarray(mask)[SEAM - 2:SEAM + 2].sum()) for mask in lane_frame.masks.values())
    assert seam_bits > 0

    # decoding single lines is slow in the model, so the slots are compared once at the end
    for line in range(HEIGHT):
        np.testing.assert_array_equal(np.asarray(pair.stored_state(line)), np.asarray(lane.stored_state(line)))


def test_graded_option_reaches_both_halves():
    plain, graded = Pair(WIDTH, HEIGHT, PARAMS), Pair(WIDTH, HEIGHT, GRADED)
    changed = np.zeros(2, dtype=np.int64)
    for luma in scene(4):
        codes = [np.asarray(pair.run_frame(luma).post)[..., 1] for pair in (plain, graded)]
        apart = (codes[0] != codes[1]).any(axis=-1)
        changed += [apart[:, :SEAM].sum(), apart[:, SEAM:].sum()]
    assert (changed > 0).all()


def test_surrounding_check_crosses_the_seam():
    background = np.full((HEIGHT, WIDTH), 100)
    luma = background.copy()
    # (3, 319) and (7, 320) are level-2 pixels whose only background neighbours are across the seam
    luma[2:5, SEAM - 2], luma[2:5, SEAM - 1] = 200, 128
    luma[6:9, SEAM + 1], luma[6:9, SEAM] = 200, 128

    pair, lane = Pair(WIDTH, HEIGHT, PARAMS), Lane(WIDTH, HEIGHT, PARAMS)
    for frame in (background, luma):
        compare(pair.run_frame(frame), lane.run_frame(frame))

    assert reference.SIGMA[38] * PARAMS.k1 < 8 * 448 <= reference.SIGMA[38] * PARAMS.k2
    for line, column in ((3, SEAM - 1), (7, SEAM)):
        assert np.asarray(pair.stored_state(line))[column, 0].tolist() == [1601, 39, 26]
        assert np.asarray(lane.stored_state(line))[column, 0].tolist() == [1601, 39, 26]
    # the same level-2 pixel with its background neighbours on its own side, for contrast
    assert np.asarray(pair.stored_state(2))[SEAM - 1, 0].tolist() == [1601, 39, 26]
    assert np.asarray(pair.stored_state(3))[SEAM - 2, 0].tolist() == [1600, 38, 24]


def test_halves_are_coded_separately():
    pair = Pair(WIDTH, HEIGHT, PARAMS)
    frames = scene(3)
    for luma in frames:
        frame = pair.run_frame(luma)
    post = np.asarray(frame.post)
    assert frame.raw_words == reference.raw_word_count(SEAM) == 720

    coded_words = 0
    for line in range(HEIGHT):
        for half, columns in enumerate((slice(0, SEAM), slice(SEAM, WIDTH))):
            records = post[line, columns]
            coded = len(reference.encode_line(records))
            assert tuple(frame.stored[half][line]) == (coded >= 720, min(coded, 720))
            assert int(frame.coded_words[half][line]) == coded
            coded_words += 0 if coded >= 720 else coded
    assert frame.stats["coded_words"] == coded_words


@pytest.mark.parametrize("options", [{"skip_from": 4}, {"abandon_at": 6}, {"skip_from": 3, "abandon_at": 8},
                                     {"abandon_at": 2}, {"clear_at": 6}, {"skip_from": 3, "clear_at": 8}])
def test_pair_equals_lane_with_skips_and_abandons(options):
    pair, lane = Pair(WIDTH, HEIGHT, PARAMS), Lane(WIDTH, HEIGHT, PARAMS)
    frames = scene(5)
    for index, luma in enumerate(frames):
        given = options if index == 2 else {}
        compare(pair.run_frame(luma, **given), lane.run_frame(luma, **given))
        if index == 2 and "clear_at" in options:
            assert all(pair.stored_state(line) is None for line in range(HEIGHT))
        elif index == 2:
            for line in range(HEIGHT):
                np.testing.assert_array_equal(np.asarray(pair.stored_state(line)),
                                              np.asarray(lane.stored_state(line)))


def test_pair_table_clear_learns_every_line():
    pair, lane = Pair(WIDTH, HEIGHT, PARAMS), Lane(WIDTH, HEIGHT, PARAMS)
    frames = scene(3)
    for index, luma in enumerate(frames):
        options = {"skip_from": 5} if index == 1 else {"table_clear": index == 2}
        pair_frame = pair.run_frame(luma, **options)
        compare(pair_frame, lane.run_frame(luma, **options))
    assert pair_frame.stats["lines_learned"] == HEIGHT
    assert (pair_frame.stats["lines_passed"], pair_frame.stats["resume_line"]) == (0, 0)


def test_pair_clear_during_frame():
    pair = Pair(WIDTH, HEIGHT, PARAMS)
    frames = scene(3)
    pair.run_frame(frames[0])
    frame = pair.run_frame(frames[1], clear_at=7)
    assert frame.stats["abandoned"]
    assert frame.stats["resume_line"] == 0
    assert sorted(frame.masks) == list(range(4))
    assert all(pair.stored_state(line) is None for line in range(HEIGHT))
    following = pair.run_frame(frames[2])
    assert (following.stats["lines_learned"], following.stats["lines_passed"]) == (HEIGHT, 0)
