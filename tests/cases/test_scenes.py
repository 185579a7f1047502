import hashlib
import importlib.util
import json
import pathlib
import subprocess
import sys

import numpy as np
import pytest

from tests.cases import scenes

HERE = pathlib.Path(__file__).resolve().parent
EXPECTED = {"sensor_noise", "moving_objects", "illumination", "unplugged", "drifting_clocks",
            "incompressible", "binary_noise", "seam_columns", "seam_churn"}


def quiet(name):
    scene = scenes.scene_definition(name)
    scene["noise"] = None
    return scene


def changed_columns(first, second):
    return set(np.flatnonzero((first != second).any(axis=0)).tolist())


# Catalogue

def test_every_acceptance_scene_is_defined():
    assert set(scenes.list_scenes()) == EXPECTED
    definitions = scenes.load_definitions()
    seeds = [scene["seed"] for scene in definitions["scenes"].values()]
    assert len(set(seeds)) == len(seeds)


# Determinism, shape and range

@pytest.mark.parametrize("name", sorted(EXPECTED))
def test_same_call_gives_same_bytes(name):
    first, first_events = scenes.generate(name, 64, 16, 8)
    second, second_events = scenes.generate(name, 64, 16, 8)
    assert first.tobytes() == second.tobytes()
    assert first_events == second_events
    assert first_events["frames_sha256"] == hashlib.sha256(first.tobytes()).hexdigest()


@pytest.mark.parametrize("name", sorted(EXPECTED))
@pytest.mark.parametrize("size", [(64, 16, 8), (128, 24, 9), (96, 8, 12)])
def test_shape_and_video_range(name, size):
    width, height, frames = size
    video, events = scenes.generate(name, width, height, frames)
    assert video.shape == (frames, height, width)
    assert video.dtype == np.uint8
    assert video.min() >= 16 and video.max() <= 235
    assert (events["width"], events["height"], events["frames"]) == size


def test_scenes_differ_from_each_other():
    digests = {scenes.generate(name, 64, 16, 8)[1]["frames_sha256"] for name in EXPECTED}
    assert len(digests) == len(EXPECTED)


def test_single_frame_and_bad_sizes():
    video, _ = scenes.generate("sensor_noise", 64, 16, 1)
    assert video.shape == (1, 16, 64)
    with pytest.raises(ValueError):
        scenes.generate("sensor_noise", 4, 16, 3)
    with pytest.raises(ValueError):
        scenes.generate("no_such_scene", 64, 16, 3)


# Sensor noise

def test_static_scene_noise_matches_stated_figures():
    video, events = scenes.generate("sensor_noise", 128, 24, 32)
    matches, measured = scenes.noise_matches(video, events["noise"])
    assert matches, measured
    assert events["noise"]["read_sigma"] == 2.0
    assert events["noise"]["shot_gain"] == 0.02


@pytest.mark.parametrize("field, wrong", [("read_sigma", 3.0), ("read_sigma", 1.5), ("shot_gain", 0.0),
                                          ("shot_gain", 0.05)])
def test_noise_check_rejects_wrong_noise(field, wrong):
    stated = scenes.generate("sensor_noise", 128, 24, 2)[1]["noise"]
    scene = scenes.scene_definition("sensor_noise")
    scene["noise"][field] = wrong
    video, _ = scenes.render(scene, 128, 24, 32)
    matches, measured = scenes.noise_matches(video, stated)
    assert not matches, measured


def test_noise_check_cannot_pass_without_data():
    video, events = scenes.generate("sensor_noise", 128, 24, 4)
    with pytest.raises(ValueError):
        scenes.noise_matches(video, events["noise"])
    flat = np.full((16, 24, 128), 16, np.uint8)
    with pytest.raises(ValueError):
        scenes.noise_matches(flat, events["noise"])


# Illumination

@pytest.mark.parametrize("frames", [16, 31])
def test_illumination_step_at_stated_frame(frames):
    video, events = scenes.generate("illumination", 128, 24, frames)
    step = events["illumination"]["step"]["frame"]
    assert step == round(0.5 * (frames - 1))

    means = video.reshape(frames, -1).astype(np.float64).mean(axis=1)
    jumps = np.diff(means)
    assert int(np.argmax(np.abs(jumps))) + 1 == step
    assert jumps[step - 1] > 15.0
    assert np.abs(np.delete(jumps, step - 1)).max() < 3.0


def test_illumination_ramp_brightens_its_region_only():
    scene = quiet("illumination")
    scene["objects"] = []
    scene["illumination"]["step"] = None
    video, events = scenes.render(scene, 256, 64, 12)
    x0, y0, x1, y1 = events["illumination"]["ramp"]["region"]
    change = video[-1].astype(int) - video[0].astype(int)
    inside = change[y0:y1, x0:x1]
    outside = change.copy()
    outside[y0:y1, x0:x1] = 0
    assert inside.max() >= 27
    assert np.abs(outside).max() == 0


# Seam scenes

@pytest.mark.parametrize("width, seam", [(1920, None), (128, 64), (640, 320)])
def test_seam_columns_change_exactly_the_stated_columns(width, seam):
    frames = 11
    video, events = scenes.generate("seam_columns", width, 12, frames, seam)
    plan = events["seam"]
    centre = width // 2 if seam is None else seam
    assert [entry["column"] for entry in plan["schedule"]] == [centre - 2, centre - 1, centre, centre + 1]

    expected = {frame: set() for frame in range(frames)}
    for entry in plan["schedule"]:
        for frame in range(entry["first_frame"], entry["last_frame"] + 1):
            expected[frame] = {entry["column"]}
    assert sum(1 for columns in expected.values() if columns) == frames - plan["undisturbed_frames"]

    for frame in range(frames):
        assert changed_columns(video[0], video[frame]) == expected[frame]
        for column in expected[frame]:
            step = np.abs(video[frame][:, column].astype(int) - video[0][:, column].astype(int))
            assert step.min() >= 89


def test_seam_churn_changes_only_its_band():
    frames = 12
    video, events = scenes.render(quiet("seam_churn"), 128, 24, frames, 64)
    band = set(range(60, 68))
    assert (events["seam"]["first_column"], events["seam"]["last_column"]) == (60, 67)
    for frame in range(1, frames):
        assert changed_columns(video[frame - 1], video[frame]) == band
        jump = np.abs(video[frame].astype(int) - video[frame - 1].astype(int))[:, 60:68]
        assert jump.min() >= 54

    distinct = np.array([[len(set(video[:, row, column])) for column in range(60, 68)] for row in range(24)])
    assert distinct.min() >= 3
    assert (distinct == 4).mean() > 0.5


def test_seam_churn_with_noise():
    video, events = scenes.generate("seam_churn", 1920, 16, 8)
    assert (events["seam"]["first_column"], events["seam"]["last_column"]) == (956, 963)
    jump = np.abs(np.diff(video.astype(int), axis=0))
    assert (jump[:, :, 956:964] >= 40).mean() > 0.99
    assert jump[:, :, :956].max() < 25 and jump[:, :, 964:].max() < 25


@pytest.mark.parametrize("name, width, seam", [("seam_columns", 128, 1), ("seam_columns", 128, 127),
                                               ("seam_churn", 128, 3), ("seam_churn", 128, 125)])
def test_seam_too_close_to_the_edge_is_refused(name, width, seam):
    with pytest.raises(ValueError):
        scenes.generate(name, width, 16, 10, seam)


def test_seam_columns_needs_a_frame_per_group():
    with pytest.raises(ValueError):
        scenes.generate("seam_columns", 128, 16, 4)


# Moving objects

def test_objects_move_in_short_frames():
    frames = 16
    video, events = scenes.render(quiet("moving_objects"), 64, 16, frames)
    for frame in range(1, frames):
        assert (video[frame] != video[frame - 1]).any()
    seen = [item for item in events["objects"] if item["first_frame"] is not None]
    assert len(seen) == len(events["objects"])
    assert any(item["first_frame"] > 0 for item in seen)
    assert any(item["last_frame"] < frames - 1 for item in seen)


def test_parked_car_stays():
    frames, width, height = 24, 256, 64
    scene = quiet("moving_objects")
    video, events = scenes.render(scene, width, height, frames)
    parked = next(item for item in events["objects"] if item["name"] == "parked_car")
    first = parked["parked_frame"]
    assert 0 < first < frames - 2

    car = next(item for item in scene["objects"] if item["name"] == "parked_car")
    x0, y0, x1, y1 = scenes.object_box(car, first, frames, width, height)
    rows, cols = slice(int(y0), int(np.ceil(y1))), slice(int(x0), int(np.ceil(x1)))
    for frame in range(first + 1, frames):
        assert scenes.object_box(car, frame, frames, width, height) == (x0, y0, x1, y1)
        free = np.ones((height, width), bool)
        for other in scene["objects"]:
            box = scenes.object_box(other, frame, frames, width, height) if other is not car else None
            if box is not None:
                free[max(int(box[1]) - 1, 0):int(np.ceil(box[3])) + 1,
                     max(int(box[0]) - 1, 0):int(np.ceil(box[2])) + 1] = False
        same = video[frame][rows, cols] == video[first][rows, cols]
        assert same[free[rows, cols]].all()
        assert free[rows, cols].mean() > 0.5

    before = scenes.object_box(car, first - 1, frames, width, height)
    assert before != (x0, y0, x1, y1)


def test_slow_walker_moves_slowly():
    scene = scenes.scene_definition("moving_objects")
    walker = next(item for item in scene["objects"] if item["name"] == "slow_walker")
    runner = next(item for item in scene["objects"] if item["name"] == "dark_car")
    frames = 300
    steps = []
    for item in (walker, runner):
        boxes = [scenes.object_box(item, frame, frames, 1280, 720) for frame in range(frames)]
        moves = [abs(b[0] - a[0]) for a, b in zip(boxes, boxes[1:]) if a is not None and b is not None]
        steps.append(max(moves))
    assert 0.0 < steps[0] < 0.5 < 5.0 < steps[1]


# Incompressible scene

def test_incompressible_scene_is_uncorrelated():
    video, events = scenes.generate("incompressible", 256, 64, 4)
    assert events["noise"] is None and events["content"] == "uniform"
    data = video.astype(np.float64)
    assert abs(data.mean() - 125.5) < 1.0
    assert data.std() > 60.0
    across = np.corrcoef(data[:, :, 1:].ravel(), data[:, :, :-1].ravel())[0, 1]
    down = np.corrcoef(data[:, 1:, :].ravel(), data[:, :-1, :].ravel())[0, 1]
    later = np.corrcoef(data[1:].ravel(), data[:-1].ravel())[0, 1]
    assert max(abs(across), abs(down), abs(later)) < 0.02


# Binary noise scene

def test_binary_noise_scene_is_black_or_white_at_random():
    video, events = scenes.generate("binary_noise", 256, 64, 4)
    assert events["noise"] is None and events["content"] == "binary"
    assert set(np.unique(video).tolist()) == {16, 235}
    white = (video == 235).astype(np.float64)
    assert abs(white.mean() - 0.5) < 0.01
    across = np.corrcoef(white[:, :, 1:].ravel(), white[:, :, :-1].ravel())[0, 1]
    down = np.corrcoef(white[:, 1:, :].ravel(), white[:, :-1, :].ravel())[0, 1]
    later = np.corrcoef(white[1:].ravel(), white[:-1].ravel())[0, 1]
    assert max(abs(across), abs(down), abs(later)) < 0.02


# Timing events

@pytest.mark.parametrize("name", sorted(EXPECTED))
@pytest.mark.parametrize("width, height, frames", [(64, 16, 16), (1280, 720, 300), (1920, 1080, 90)])
def test_timing_events_are_resolved_inside_the_frame(name, width, height, frames):
    timing = scenes.timing_plan(scenes.scene_definition(name), width, height, frames)
    for event in timing["dropouts"]:
        assert 0 < event["length"] < timing["dropout_limit_samples"]
        assert 0 <= event["line"] < height and 0 <= event["column"] <= width
        assert 0 <= event["frame"] < frames
    for event in timing["unplugs"]:
        assert 0 <= event["line"] < height and 0 <= event["column"] <= width
        assert 0 <= event["frame"] < frames
        assert event["return_frame"] == event["frame"] + event["periods"]


def test_unplug_and_dropout_scenes_carry_their_events():
    unplugged = scenes.generate("unplugged", 64, 16, 16)[1]["timing"]
    assert [(event["frame"], event["line"], event["column"], event["periods"]) for event in unplugged["unplugs"]] == \
        [(4, 8, 19, 3), (13, 0, 0, 1)]
    drifting = scenes.generate("drifting_clocks", 64, 16, 16)[1]["timing"]
    assert len(drifting["dropouts"]) == 4
    assert any(event["column"] == 64 for event in drifting["dropouts"])
    assert any(event["line"] == 15 for event in drifting["dropouts"])


def test_unplug_events_need_enough_frames():
    with pytest.raises(ValueError):
        scenes.generate("unplugged", 64, 16, 4)


def test_dropout_at_the_timeout_is_refused():
    scene = scenes.scene_definition("drifting_clocks")
    scene["dropouts"][0]["length"] = scene["dropout_limit_samples"]
    with pytest.raises(ValueError):
        scenes.render(scene, 64, 16, 16)


def test_clock_wander():
    clock = scenes.generate("drifting_clocks", 64, 16, 8)[1]["timing"]["clock"]
    assert scenes.clock_ppm(clock, 0.0) == pytest.approx(-46.0)
    assert scenes.clock_ppm(clock, 0.5) == pytest.approx(-46.0 + 0.4 + 30.0)
    assert scenes.clock_ppm(clock, 1.5) == pytest.approx(-46.0 + 1.2 - 30.0)
    offsets = {scenes.scene_definition(name)["clock"]["offset_ppm"] for name in EXPECTED}
    assert len(offsets) == len(EXPECTED)


# Command line and file import

def test_command_line_writes_frames_and_description(tmp_path):
    out = tmp_path / "churn"
    command = [sys.executable, str(HERE / "scenes.py"), "seam_churn", "--width", "128", "--height", "24",
               "--frames", "6", "--seam", "64", "--out", str(out)]
    subprocess.run(command, check=True, capture_output=True, cwd=tmp_path)

    events = json.loads((out / "scene.json").read_text())
    data = (out / "frames.u8").read_bytes()
    assert len(data) == 128 * 24 * 6
    assert hashlib.sha256(data).hexdigest() == events["frames_sha256"]
    video, expected = scenes.generate("seam_churn", 128, 24, 6, 64)
    assert data == video.tobytes()
    assert events == json.loads(json.dumps(expected))


def test_command_line_refuses_bad_requests(tmp_path):
    script = str(HERE / "scenes.py")
    bad = subprocess.run([sys.executable, script, "no_such_scene", "--width", "64", "--height", "16",
                          "--frames", "2", "--out", str(tmp_path / "x")], capture_output=True, text=True)
    assert bad.returncode == 2 and "unknown scene" in bad.stderr
    missing = subprocess.run([sys.executable, script, "sensor_noise", "--width", "64"], capture_output=True)
    assert missing.returncode == 2
    listed = subprocess.run([sys.executable, script, "--list"], capture_output=True, text=True, check=True)
    assert set(listed.stdout.split()) == EXPECTED


def test_module_loads_from_its_file_path():
    spec = importlib.util.spec_from_file_location("scenes_by_path", HERE / "scenes.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    video, _ = module.generate("moving_objects", 64, 16, 4)
    assert video.tobytes() == scenes.generate("moving_objects", 64, 16, 4)[0].tobytes()
