#!/usr/bin/env python3
"""Top-level testbench cases: scene frames per camera, camera timing, events and simulator options."""
import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from tests.cases.scenes import generate  # noqa: E402

# Short-frame camera timing. A 64-pixel line takes 256 samples (3.45 us), so
# the four mask payloads of a line fit the link (four 86-byte frames, 2.75 us)
# and a lane has 310 clocks for its 128 pixel clocks.
TIMING = {"htotal": 256, "vtotal": 24, "vstart": 4}
TIMEOUT_UNITS = 8

STEADY = [
    {"scene": "moving_objects", "size": [64, 16]},
    {"scene": "sensor_noise", "size": [64, 16]},
    {"scene": "illumination", "size": [64, 16]},
    {"scene": "drifting_clocks", "size": [64, 16]},
]

CASES = {
    "steady": {
        "cameras": STEADY, "frames": 6,
    },
    "steady_128x24": {
        "cameras": [dict(camera, size=[128, 24]) for camera in STEADY], "frames": 4,
        "timing": {"htotal": 420, "vtotal": 32, "vstart": 4},
    },
    # 128 raw pixels take 576 state words a line against 560 SDRAM clocks
    "slow_sdram": {
        "cameras": [{"scene": "incompressible", "size": [128, 16], "throttled": True}] + STEADY[1:],
        "frames": 6,
        "timing": {"htotal": 310, "vtotal": 24, "vstart": 4},
    },
    "dropouts": {
        "cameras": [{"scene": "unplugged", "size": [64, 16], "events": True},
                    STEADY[1],
                    {"scene": "drifting_clocks", "size": [64, 16], "events": True},
                    STEADY[0]],
        "frames": 10,
    },
    # new levels written while frame 2 runs, taken by every lane at its next frame start
    "threshold_write": {
        "cameras": STEADY, "frames": 5,
        "resets": [{"kind": "threshold", "unit": 0, "frame": 2, "line": 8, "column": 0, "value": 0x00140E0A}],
    },
    # a lane reset while the lane is halfway through writing a payload
    "lane_payload_reset": {
        "cameras": STEADY, "frames": 4,
        "resets": [{"kind": "lane_payload", "unit": 2, "frame": 1, "line": 6, "column": 0}],
    },
    # full-size frames, run outside CI (about half an hour of simulation a frame)
    "full_720": {
        "cameras": [dict(camera, size=[1280, 720]) for camera in STEADY], "frames": 4,
        "timing": {"htotal": 3300, "vtotal": 750, "vstart": 25}, "limit_us": 200_000,
        # the reset value, 2.0 ms, because a shorter timeout fires in the line blanking
        "timeout_units": 0x0B00,
    },
    "full_720_two_frames": {
        "cameras": [dict(camera, size=[1280, 720]) for camera in STEADY], "frames": 2,
        "timing": {"htotal": 3300, "vtotal": 750, "vstart": 25}, "limit_us": 120_000,
        "timeout_units": 0x0B00,
    },
    "resets": {
        "cameras": STEADY, "frames": 8,
        "resets": [
            {"kind": "receiver", "unit": 0, "frame": 1, "line": 6, "column": 20},
            {"kind": "lane", "unit": 1, "frame": 2, "line": 9, "column": 40},
            {"kind": "sdram", "unit": 2, "frame": 3, "line": 7, "column": 10},
            {"kind": "mac", "unit": 0, "frame": 5, "line": 10, "column": 30},
        ],
    },
}


def camera_options(index, camera, scene, timing, frames, scene_dir):
    width, height = camera["size"]
    clock = scene["timing"]["clock"]
    name = f"cam{index}"
    options = [
        f"+{name}_file={scene_dir / 'frames.u8'}", f"+{name}_width={width}", f"+{name}_height={height}",
        f"+{name}_frames={scene['frames']}", f"+{name}_htotal={timing['htotal']}",
        f"+{name}_vtotal={timing['vtotal']}", f"+{name}_vstart={timing['vstart']}",
        f"+{name}_ppm={clock['offset_ppm']}", f"+{name}_drift={clock['drift_ppm_per_s'] / 30.0:.4f}",
        f"+{name}_start_ns={120000 + 7000 * index}", f"+{name}_run={frames}",
    ]
    applied = {"dropouts": [], "unplug": None}
    if camera.get("events"):
        frame_ns = timing["htotal"] * timing["vtotal"] * 1000.0 / 74.25
        for number, dropout in enumerate(scene["timing"]["dropouts"][:8]):
            options.append(f"+{name}_dropout{number}={dropout['frame']},{dropout['line']},{dropout['column']},"
                           f"{dropout['length']},0")
            applied["dropouts"].append(dropout)
        # the camera model takes one unplug, so only the first one is played
        unplugs = scene["timing"]["unplugs"]
        if unplugs:
            unplug = unplugs[0]
            options.append(f"+{name}_unplug={unplug['frame']},{unplug['line']},{unplug['column']},"
                           f"{int(unplug['periods'] * frame_ns)}")
            applied["unplug"] = unplug
    return options, applied


def write_case(name, out):
    case = CASES[name]
    timing = case.get("timing", TIMING)
    out.mkdir(parents=True, exist_ok=True)
    timeout_units = case.get("timeout_units", TIMEOUT_UNITS)
    options = [f"+out={out}", f"+timeout={timeout_units}", "+check_lines=1"]
    if "limit_us" in case:
        options.append(f"+limit_us={case['limit_us']}")
    cameras = []
    for index, camera in enumerate(case["cameras"]):
        width, height = camera["size"]
        scene_dir = out / f"cam{index}"
        scene_dir.mkdir(exist_ok=True)
        frames, scene = generate(camera["scene"], width, height, case["frames"])
        (scene_dir / "frames.u8").write_bytes(frames.tobytes())
        (scene_dir / "scene.json").write_text(json.dumps(scene, indent=1))
        camera_args, applied = camera_options(index, camera, scene, timing, case["frames"], scene_dir)
        options += camera_args
        cameras.append({"scene": camera["scene"], "width": width, "height": height, "frames": case["frames"],
                        "throttled": bool(camera.get("throttled")), "applied": applied})
    for number, reset in enumerate(case.get("resets", [])):
        options.append(f"+event{number}={reset['kind']},{reset['unit']},{reset['frame']},{reset['line']},"
                       f"{reset['column']}")
        if "value" in reset:
            options.append(f"+threshold_value={reset['value']:08x}")
    description = {"name": name, "timing": timing, "timeout_units": timeout_units, "cameras": cameras,
                   "resets": case.get("resets", [])}
    (out / "case.json").write_text(json.dumps(description, indent=1))
    (out / "plusargs.txt").write_text("\n".join(options) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", nargs="?")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()
    if args.list:
        print("\n".join(CASES))
        return 0
    if args.case not in CASES or args.out is None:
        parser.error(f"give a case ({', '.join(CASES)}) and --out")
    write_case(args.case, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
