#!/usr/bin/env python3
"""Acceptance scene generator for luma frames and camera timing events."""

import argparse
import copy
import hashlib
import json
import math
import pathlib
import sys

import numpy as np

DEFINITIONS = pathlib.Path(__file__).resolve().with_name("scenes.json")
LUMA_MIN = 16
LUMA_MAX = 235
MIN_OBJECT_PIXELS = 2.0


# Definitions

def load_definitions(path=DEFINITIONS):
    with open(path, encoding="utf-8") as handle:
        return json.load(handle)


def list_scenes():
    return list(load_definitions()["scenes"])


def scene_definition(name, definitions=None):
    definitions = definitions or load_definitions()
    scenes = definitions["scenes"]
    if name not in scenes:
        raise ValueError(f"unknown scene {name!r}, known scenes: {', '.join(scenes)}")

    scene = copy.deepcopy(definitions["defaults"])
    for key, value in copy.deepcopy(scenes[name]).items():
        if isinstance(value, dict) and isinstance(scene.get(key), dict):
            scene[key].update(value)
        else:
            scene[key] = value
    scene["name"] = name
    scene["frame_rate"] = definitions["frame_rate"]
    scene["dropout_limit_samples"] = definitions["dropout_limit_samples"]
    return scene


# Run time and positions

def frame_at(fraction, frames):
    return int(round(fraction * (frames - 1))) if frames > 1 else 0


def run_time(frame, frames):
    return frame / (frames - 1) if frames > 1 else 0.0


def line_at(fraction, height):
    return min(int(fraction * height), height - 1)


def column_at(fraction, width):
    # A column equal to the width is the first sample after active video (the EAV).
    return min(int(fraction * width), width)


# Drawing

def span_coverage(start, stop, count):
    left = np.arange(count, dtype=np.float64)
    return np.clip(np.minimum(left + 1.0, stop) - np.maximum(left, start), 0.0, 1.0)


def pulse_integral(position, phase, duty):
    whole = np.floor(position)
    return whole * duty + np.clip(position - whole - phase, 0.0, duty)


def pulse_coverage(count, origin, period, phase, duty):
    # Exact area of a periodic pulse train over each pixel, so fine patterns do not alias.
    edges = (np.arange(count + 1, dtype=np.float64) - origin) / period
    integral = pulse_integral(edges, phase, duty)
    return (integral[1:] - integral[:-1]) * period


def blend(image, top, left, coverage, value):
    rows, cols = coverage.shape
    window = image[top:top + rows, left:left + cols]
    window += coverage * (value - window)


def pink_field(rng, height, width, exponent=1.0):
    white = rng.standard_normal((height, width))
    spectrum = np.fft.rfft2(white)
    frequency = np.hypot(np.fft.fftfreq(height)[:, None], np.fft.rfftfreq(width)[None, :])
    frequency[0, 0] = 1.0
    spectrum /= frequency ** exponent
    spectrum[0, 0] = 0.0
    field = np.fft.irfft2(spectrum, s=(height, width))
    deviation = field.std()
    return field / deviation if deviation > 0 else field


def smooth_grain(rng, height, width):
    white = rng.standard_normal((height + 2, width + 2))
    grain = (white[:-2, 1:-1] + white[2:, 1:-1] + white[1:-1, :-2] + white[1:-1, 2:]
             + 2.0 * white[1:-1, 1:-1]) / math.sqrt(8.0)
    return grain


# Background

def render_background(spec, height, width, rng):
    rows = (np.arange(height) + 0.5) / height
    cols = (np.arange(width) + 0.5) / width
    horizon, ground = spec["horizon"], spec["ground"]
    road_top, road_bottom = spec["road"]

    # sky and far field
    sky_top, sky_low = spec["sky"]
    sky = sky_top + (sky_low - sky_top) * np.clip(rows / horizon, 0.0, 1.0)
    image = np.repeat(sky[:, None], width, axis=1) + 6.0 * (cols[None, :] - 0.5)
    region = np.zeros((height, width), np.int8)

    far = span_coverage(horizon * height, ground * height, height)[:, None]
    image += far * (spec["far_field"] - image)
    region[far[:, 0] > 0.5, :] = 1

    # ground bands
    bands = [
        (ground, road_top, spec["sidewalk"], 2),
        (road_top, road_bottom, spec["road_level"], 3),
        (road_bottom, 1.0, spec["verge"], 2),
    ]
    for top, bottom, level, kind in bands:
        coverage = span_coverage(top * height, bottom * height, height)[:, None]
        shade = level * (1.0 + 0.15 * (rows[:, None] - top))
        image += coverage * (shade - image)
        region[(coverage[:, 0] > 0.5), :] = kind

    # curb line and lane dashes
    curb = span_coverage(road_top * height, road_top * height + max(1.0, 0.008 * height), height)
    image += curb[:, None] * (172.0 - image)
    lane = 0.5 * (road_top + road_bottom)
    dash_rows = span_coverage(lane * height, lane * height + max(1.0, 0.012 * height), height)
    dash_cols = pulse_coverage(width, 0.0, 0.09 * width, 0.0, 0.5)
    image += np.outer(dash_rows, dash_cols) * (188.0 - image)

    # buildings along the skyline
    narrow, wide = spec["buildings"]
    dark, light = spec["building_levels"]
    position = -rng.uniform(0.0, narrow)
    while position < 1.0:
        span = rng.uniform(narrow, wide)
        top = rng.uniform(0.08, horizon - 0.04)
        level = rng.uniform(dark, light)
        x0, x1 = position * width, (position + span) * width
        y0, y1 = top * height, ground * height
        left, right = max(int(x0), 0), min(int(math.ceil(x1)), width)
        upper, lower = max(int(y0), 0), min(int(math.ceil(y1)), height)
        if right > left and lower > upper:
            cov_x = span_coverage(x0 - left, x1 - left, right - left)
            cov_y = span_coverage(y0 - upper, y1 - upper, lower - upper)
            shading = level * (1.0 - 0.12 * (rows[upper:lower, None] - top))
            blend(image, upper, left, np.outer(cov_y, cov_x), shading)
            region[upper:lower, left:right][np.outer(cov_y, cov_x) > 0.5] = 1

            # windows, lit or dark per building
            window_level = level + rng.choice([-1.0, 1.0]) * rng.uniform(18.0, 40.0)
            pitch_x, pitch_y = 0.022 * width, 0.05 * height
            start_x, start_y = x0 - left + 0.1 * (x1 - x0), y0 - upper + 0.03 * height
            count_x = math.floor(0.8 * (x1 - x0) / pitch_x)
            count_y = math.floor((y1 - y0 - 0.1 * height) / pitch_y)
            win_x = pulse_coverage(right - left, start_x, pitch_x, 0.25, 0.5)
            win_x *= span_coverage(start_x, start_x + count_x * pitch_x, right - left)
            win_y = pulse_coverage(lower - upper, start_y, pitch_y, 0.2, 0.55)
            win_y *= span_coverage(start_y, start_y + count_y * pitch_y, lower - upper)
            blend(image, upper, left, np.outer(win_y, win_x), window_level)
        position += span + (rng.uniform(0.0, 0.05) if rng.uniform() < 0.4 else 0.0)

    # texture by region: sky, buildings, sidewalk and verge, road
    amplitude = np.asarray(spec["texture_sigma"], np.float64)[region]
    image += amplitude * pink_field(rng, height, width)
    fine = (region >= 2) * spec["grain_sigma"]
    image += fine * smooth_grain(rng, height, width)

    # lens falloff
    radius = ((rows[:, None] - 0.5) ** 2 + (cols[None, :] - 0.5) ** 2) / 0.5
    image = LUMA_MIN + (image - LUMA_MIN) * (1.0 - spec["vignette"] * radius)
    return np.clip(image, 24.0, 215.0), region


# Objects

def object_box(item, frame, frames, width, height):
    path = item["path"]
    time = run_time(frame, frames)
    if time < path[0][0]:
        return None
    if time > path[-1][0]:
        if not item.get("hold", False):
            return None
        time = path[-1][0]

    for (t0, x0, y0), (t1, x1, y1) in zip(path, path[1:] + [path[-1]]):
        if t0 <= time <= t1:
            share = (time - t0) / (t1 - t0) if t1 > t0 else 0.0
            centre_x = (x0 + share * (x1 - x0)) * width
            centre_y = (y0 + share * (y1 - y0)) * height
            break

    size_x = max(item["size"][0] * width, MIN_OBJECT_PIXELS)
    size_y = max(item["size"][1] * height, MIN_OBJECT_PIXELS)
    return (centre_x - size_x / 2, centre_y - size_y / 2, centre_x + size_x / 2, centre_y + size_y / 2)


def object_coverage(shape, box, width, height):
    x0, y0, x1, y1 = box
    left, right = max(int(math.floor(x0)), 0), min(int(math.ceil(x1)), width)
    top, bottom = max(int(math.floor(y0)), 0), min(int(math.ceil(y1)), height)
    if right <= left or bottom <= top:
        return None

    if shape == "box":
        coverage = np.outer(span_coverage(y0 - top, y1 - top, bottom - top),
                            span_coverage(x0 - left, x1 - left, right - left))
    elif shape == "ellipse":
        radius_x, radius_y = (x1 - x0) / 2, (y1 - y0) / 2
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        cols = (np.arange(left, right) + 0.5 - centre_x) / radius_x
        rows = (np.arange(top, bottom) + 0.5 - centre_y) / radius_y
        distance = np.sqrt(rows[:, None] ** 2 + cols[None, :] ** 2)
        coverage = np.clip((1.0 - distance) * min(radius_x, radius_y) + 0.5, 0.0, 1.0)
    else:
        raise ValueError(f"unknown object shape {shape!r}")
    return top, left, coverage


def paint_object(image, item, box):
    height, width = image.shape
    placed = object_coverage(item["shape"], box, width, height)
    if placed is None:
        return
    top, left, coverage = placed
    rows, cols = coverage.shape
    window = image[top:top + rows, left:left + cols]
    if "level" in item:
        # light from above: the top of an object is a little brighter than its base
        height_share = (np.arange(top, top + rows) + 0.5 - box[1]) / (box[3] - box[1])
        shaded = item["level"] * (1.08 - 0.16 * np.clip(height_share, 0.0, 1.0))[:, None]
        window += coverage * (shaded - window)
    else:
        window += coverage * item["contrast"]


# Illumination

def illumination_plan(light, region, width, height, frames):
    if not light:
        return None
    plan = {}
    step = light.get("step")
    if step:
        first = frame_at(step["at"], frames)
        if frames > 1:
            first = max(first, 1)
        plan["step"] = {"frame": first, "gain": step["gain"], "offset": step["offset"]}
    ramp = light.get("ramp")
    if ramp:
        x0, y0, x1, y1 = ramp["region"]
        edge = ramp["edge"]
        rows = (np.arange(height) + 0.5) / height
        cols = (np.arange(width) + 0.5) / width
        weight_y = np.clip(np.minimum(rows - y0, y1 - rows) / edge + 0.5, 0.0, 1.0)
        weight_x = np.clip(np.minimum(cols - x0, x1 - cols) / edge + 0.5, 0.0, 1.0)
        weight = np.outer(weight_y, weight_x)
        if ramp.get("surface") == "buildings":
            weight *= region == 1
        plan["ramp"] = {
            "map": weight.astype(np.float32),
            "first": frame_at(ramp["from"], frames),
            "last": frame_at(ramp["to"], frames),
            "delta": ramp["delta"],
            "region": [max(int((x0 - edge / 2) * width), 0), max(int((y0 - edge / 2) * height), 0),
                       min(int(math.ceil((x1 + edge / 2) * width)), width),
                       min(int(math.ceil((y1 + edge / 2) * height)), height)],
        }
    return plan


def ramp_value(ramp, frame):
    if frame <= ramp["first"]:
        return 0.0
    if frame >= ramp["last"]:
        return ramp["delta"]
    return ramp["delta"] * (frame - ramp["first"]) / (ramp["last"] - ramp["first"])


# Seam patterns

def seam_plan(seam, seam_column, width, frames):
    if not seam:
        return None
    if seam["mode"] == "columns":
        columns = [seam_column + offset for offset in seam["offsets"]]
        if min(columns) < 0 or max(columns) >= width:
            raise ValueError(f"seam column {seam_column} leaves the stepped columns outside a {width}-pixel line")
        groups = len(columns) + 1
        length = frames // groups
        if length < 1:
            raise ValueError(f"scene needs at least {groups} frames, one per group")
        lead = frames - length * len(columns)
        schedule = [{"column": column, "first_frame": lead + index * length,
                     "last_frame": lead + (index + 1) * length - 1}
                    for index, column in enumerate(columns)]
        return {"mode": "columns", "seam_column": seam_column, "step": seam["step"],
                "undisturbed_frames": lead, "schedule": schedule}
    if seam["mode"] == "churn":
        first, last = seam_column + seam["first"], seam_column + seam["last"]
        if first < 0 or last >= width:
            raise ValueError(f"seam column {seam_column} leaves the churn band outside a {width}-pixel line")
        return {"mode": "churn", "seam_column": seam_column, "first_column": first, "last_column": last,
                "spacing": seam["spacing"], "weights": seam["weights"], "levels": len(seam["weights"])}
    raise ValueError(f"unknown seam mode {seam['mode']!r}")


def churn_choices(plan, height, frames, rng):
    # Draw a level per pixel and frame that always differs from the one before, so every
    # band pixel jumps by at least the spacing each frame after the first.
    levels = plan["levels"]
    weights = np.asarray(plan["weights"], np.float64)
    table = np.tile(weights, (levels, 1))
    np.fill_diagonal(table, 0.0)
    table = np.cumsum(table / table.sum(axis=1, keepdims=True), axis=1)

    band = plan["last_column"] - plan["first_column"] + 1
    choices = np.zeros((frames, height, band), np.int64)
    for frame in range(1, frames):
        draw = rng.uniform(size=(height, band))
        choices[frame] = np.minimum((draw[..., None] >= table[choices[frame - 1]]).sum(axis=-1), levels - 1)
    return choices


# Timing events

def clock_ppm(clock, seconds):
    wander = clock["wander_ppm"] * math.sin(2.0 * math.pi * seconds / clock["wander_period_s"])
    return clock["offset_ppm"] + clock["drift_ppm_per_s"] * seconds + wander


def timing_plan(scene, width, height, frames):
    limit = scene["dropout_limit_samples"]
    dropouts = []
    for event in scene["dropouts"]:
        if not 0 < event["length"] < limit:
            raise ValueError(f"dropout of {event['length']} samples is not below {limit}")
        dropouts.append({"frame": frame_at(event["at"], frames), "line": line_at(event["line"], height),
                         "column": column_at(event["column"], width), "length": event["length"]})

    unplugs = []
    for event in scene["unplugs"]:
        frame = frame_at(event["at"], frames)
        if unplugs and frame <= unplugs[-1]["return_frame"]:
            raise ValueError(f"scene {scene['name']} needs more than {frames} frames to keep its unplug events apart")
        unplugs.append({"frame": frame, "line": line_at(event["line"], height),
                        "column": column_at(event["column"], width), "periods": event["periods"],
                        "return_frame": frame + event["periods"]})

    return {"clock": dict(scene["clock"]), "dropouts": dropouts, "unplugs": unplugs,
            "dropout_limit_samples": limit}


# Rendering

def render(scene, width, height, frames, seam_column=None):
    if width < 8 or height < 8 or frames < 1:
        raise ValueError("frames must be at least 8 by 8 pixels and the run at least one frame")
    seam_column = width // 2 if seam_column is None else int(seam_column)

    streams = np.random.SeedSequence(scene["seed"]).spawn(3)
    layout_rng, noise_rng, content_rng = (np.random.default_rng(stream) for stream in streams)

    events = {
        "scene": scene["name"],
        "description": scene["description"],
        "width": width,
        "height": height,
        "frames": frames,
        "seed": scene["seed"],
        "frame_rate": scene["frame_rate"],
        "file": {"name": "frames.u8", "type": "uint8", "order": "frame, line, column"},
        "luma_range": [LUMA_MIN, LUMA_MAX],
        "content": scene["content"],
        "noise": None,
        "objects": [],
        "illumination": None,
        "seam": None,
        "timing": timing_plan(scene, width, height, frames),
    }
    video = np.empty((frames, height, width), np.uint8)

    if scene["content"] == "uniform":
        for frame in range(frames):
            video[frame] = content_rng.integers(LUMA_MIN, LUMA_MAX + 1, size=(height, width), dtype=np.uint8)
        events["frames_sha256"] = hashlib.sha256(video.tobytes()).hexdigest()
        return video, events
    if scene["content"] == "binary":
        for frame in range(frames):
            white = content_rng.integers(0, 2, size=(height, width), dtype=np.uint8)
            video[frame] = np.where(white == 1, LUMA_MAX, LUMA_MIN)
        events["frames_sha256"] = hashlib.sha256(video.tobytes()).hexdigest()
        return video, events
    if scene["content"] != "textured":
        raise ValueError(f"unknown scene content {scene['content']!r}")

    background, region = render_background(scene["background"], height, width, layout_rng)
    background = background.astype(np.float32)
    light = illumination_plan(scene["illumination"], region, width, height, frames)
    seam = seam_plan(scene["seam"], seam_column, width, frames)
    noise = scene["noise"]

    boxes = {item["name"]: [object_box(item, frame, frames, width, height) for frame in range(frames)]
             for item in scene["objects"]}

    if seam and seam["mode"] == "churn":
        choices = churn_choices(seam, height, frames, content_rng)
        band = slice(seam["first_column"], seam["last_column"] + 1)
        base = background[:, band] - LUMA_MIN
        span = LUMA_MAX - LUMA_MIN + 1
    if seam and seam["mode"] == "columns":
        column_of = {}
        for entry in seam["schedule"]:
            for frame in range(entry["first_frame"], entry["last_frame"] + 1):
                column_of[frame] = entry["column"]

    for frame in range(frames):
        signal = background.copy()

        for item in scene["objects"]:
            box = boxes[item["name"]][frame]
            if box is not None:
                paint_object(signal, item, box)

        if seam and seam["mode"] == "churn":
            signal[:, band] = LUMA_MIN + np.mod(base + seam["spacing"] * choices[frame], span)
        if seam and seam["mode"] == "columns" and frame in column_of:
            column = column_of[frame]
            under = signal[:, column]
            step = seam["step"]
            signal[:, column] = np.where(under + step <= LUMA_MAX, under + step, under - step)

        if light and "ramp" in light:
            signal += light["ramp"]["map"] * np.float32(ramp_value(light["ramp"], frame))
        if light and "step" in light and frame >= light["step"]["frame"]:
            step = light["step"]
            signal = LUMA_MIN + step["gain"] * (signal - LUMA_MIN) + step["offset"]

        if noise:
            variance = noise["read_sigma"] ** 2 + noise["shot_gain"] * np.maximum(signal - noise["black_level"], 0.0)
            signal += np.sqrt(variance) * noise_rng.standard_normal((height, width), dtype=np.float32)

        video[frame] = np.clip(np.rint(signal), LUMA_MIN, LUMA_MAX).astype(np.uint8)

    if noise:
        events["noise"] = {
            "read_sigma": noise["read_sigma"],
            "shot_gain": noise["shot_gain"],
            "black_level": noise["black_level"],
            "variance": "read_sigma^2 + shot_gain * max(Y - black_level, 0) grey levels^2, then rounding",
        }
    for item in scene["objects"]:
        present = [frame for frame, box in enumerate(boxes[item["name"]])
                   if box is not None and box[2] > 0 and box[0] < width and box[3] > 0 and box[1] < height]
        entry = {
            "name": item["name"],
            "shape": item["shape"],
            "size": [round(max(item["size"][0] * width, MIN_OBJECT_PIXELS), 2),
                     round(max(item["size"][1] * height, MIN_OBJECT_PIXELS), 2)],
            "level" if "level" in item else "contrast": item.get("level", item.get("contrast")),
            "first_frame": present[0] if present else None,
            "last_frame": present[-1] if present else None,
        }
        if item.get("hold"):
            entry["parked_frame"] = min(math.ceil(item["path"][-1][0] * (frames - 1) - 1e-9), frames - 1)
        events["objects"].append(entry)
    if light:
        events["illumination"] = {}
        if "step" in light:
            events["illumination"]["step"] = dict(light["step"])
        if "ramp" in light:
            ramp = light["ramp"]
            events["illumination"]["ramp"] = {key: ramp[key] for key in ("region", "first", "last", "delta")}
    if seam:
        events["seam"] = {key: value for key, value in seam.items() if key != "weights"}
        if seam["mode"] == "churn":
            events["seam"]["weights"] = seam["weights"]

    events["frames_sha256"] = hashlib.sha256(video.tobytes()).hexdigest()
    return video, events


def generate(name, width, height, frames, seam_column=None):
    return render(scene_definition(name), width, height, frames, seam_column)


# Noise figure check

def measure_noise(video, black_level=LUMA_MIN, margin=10.0):
    if video.shape[0] < 8:
        raise ValueError("noise measurement needs at least 8 frames of a static scene")
    data = video.reshape(video.shape[0], -1).astype(np.float64)
    mean = data.mean(axis=0)
    variance = data.var(axis=0, ddof=1)
    usable = (mean > LUMA_MIN + margin) & (mean < LUMA_MAX - margin)
    if usable.sum() < 256:
        raise ValueError(f"only {int(usable.sum())} unclipped pixels, at least 256 are needed")

    design = np.stack([np.ones(usable.sum()), mean[usable] - black_level], axis=1)
    (offset, slope), *_ = np.linalg.lstsq(design, variance[usable], rcond=None)
    read_variance = offset - 1.0 / 12.0
    return {"read_sigma": math.sqrt(max(read_variance, 0.0)), "shot_gain": float(slope),
            "pixels": int(usable.sum())}


def noise_matches(video, stated, read_tolerance=0.08, gain_tolerance=0.25):
    measured = measure_noise(video, stated["black_level"])
    read_ok = abs(measured["read_sigma"] - stated["read_sigma"]) <= read_tolerance * stated["read_sigma"]
    gain_ok = abs(measured["shot_gain"] - stated["shot_gain"]) <= gain_tolerance * stated["shot_gain"] + 0.002
    return read_ok and gain_ok, measured


# Command line

def write_scene(name, width, height, frames, out, seam_column=None):
    video, events = generate(name, width, height, frames, seam_column)
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "frames.u8").write_bytes(video.tobytes())
    (out / "scene.json").write_text(json.dumps(events, indent=2) + "\n", encoding="utf-8")
    return events


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write one acceptance scene as raw 8-bit luma frames.")
    parser.add_argument("name", nargs="?")
    parser.add_argument("--width", type=int)
    parser.add_argument("--height", type=int)
    parser.add_argument("--frames", type=int)
    parser.add_argument("--seam", type=int, help="seam column, half the width by default")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--list", action="store_true", help="print the scene names")
    args = parser.parse_args(argv)

    if args.list:
        print("\n".join(list_scenes()))
        return 0
    missing = [flag for flag in ("name", "width", "height", "frames", "out") if getattr(args, flag) is None]
    if missing:
        parser.error("missing " + ", ".join(missing))

    try:
        events = write_scene(args.name, args.width, args.height, args.frames, args.out, args.seam)
    except ValueError as error:
        print(f"scenes.py: {error}", file=sys.stderr)
        return 2
    print(f"{args.out}: {events['scene']} {args.width}x{args.height}x{args.frames} sha256 {events['frames_sha256']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
