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

# dual1080 short frames, 640 x 16 with the seam at 320. A line takes 800
# samples (10.8 us, 970 lane clocks). Each lane gets 322 window pixels, two
# lane clocks each (644), and the four mask payloads of a line are four
# 118-byte frames on the link (3.8 us). A steady channel moves up to about
# 500 coded words of a 320-pixel half line (read and write) in its 1,437
# SDRAM clocks. The longest gap between timing codes is 644 samples (780
# lane clocks), so the camera timeout is 16 units of 64 lane clocks.
TIMING_DUAL = {"htotal": 800, "vtotal": 24, "vstart": 4}
TIMEOUT_UNITS_DUAL = 16
TIMING_1080 = {"htotal": 2200, "vtotal": 1125, "vstart": 41}
IDLE = {"idle": True}


def dual(camera0, camera2):
    """Cameras of a dual1080 case: receivers 1 and 3 have no camera."""
    return [camera0, IDLE, camera2, IDLE]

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
    # the unplug is shortened to half a frame period and placed in frame 1, so
    # that the camera returns and relearns within five frames
    "full_720_unplugged": {
        "cameras": [{"scene": "unplugged", "size": [1280, 720], "events": True, "scene_frames": 10,
                     "unplug": {"frame": 1, "line": 360, "column": 384, "periods": 0.5}},
                    dict(STEADY[1], size=[1280, 720]),
                    {"scene": "drifting_clocks", "size": [1280, 720], "events": True},
                    dict(STEADY[0], size=[1280, 720])],
        "frames": 5,
        "timing": {"htotal": 3300, "vtotal": 750, "vstart": 25}, "limit_us": 240_000,
        "timeout_units": 0x0B00,
    },
    # camera 0 may skip, and the overrun check holds the resume rule on it and
    # the full rate on the others; six frames let the skipped lines come back
    "full_720_incompressible": {
        "cameras": [{"scene": "incompressible", "size": [1280, 720], "throttled": True}]
        + [dict(camera, size=[1280, 720]) for camera in STEADY[1:]],
        "frames": 6, "overrun": 0,
        "timing": {"htotal": 3300, "vtotal": 750, "vstart": 25}, "limit_us": 260_000,
        "timeout_units": 0x0B00,
    },
    "full_720_two_frames": {
        "cameras": [dict(camera, size=[1280, 720]) for camera in STEADY], "frames": 2,
        "timing": {"htotal": 3300, "vtotal": 750, "vstart": 25}, "limit_us": 120_000,
        "timeout_units": 0x0B00,
    },
    # MODEL written while frame 1 runs, RX_ER frames into the MAC, and MDIO
    # accesses to the PHY while frame 2 runs. The new MODEL value lengthens
    # coded lines to 113 words, whose write-back took 3.46 us against the
    # 3.45 us line of the short timing and made lane 2 skip, so these lines
    # are 310 samples (4.18 us) long.
    "host_traffic": {
        "cameras": STEADY, "frames": 5,
        "timing": {"htotal": 310, "vtotal": 24, "vstart": 4},
        "actions": [
            {"kind": "model", "camera": 0, "frame": 1, "line": 8, "column": 0, "value": 0x00032114},
            {"kind": "rx_error", "camera": 0, "frame": 2, "line": 1, "column": 0},
            {"kind": "mdio", "camera": 0, "frame": 2, "line": 3, "column": 0},
        ],
    },
    # A FRAME_SIZE write of lane 1 while its write-back queues words, and a
    # reset of lane 3 while the MAC sends a frame of lane 3. Channel 0 is
    # reset in the last blanking line of frame 4, five lines (17 us) before
    # the next frame start, which is shorter than the 20 us power-up wait, so
    # lane 0 takes frame 5 with its channel down and DROPPED counts it.
    # on 310-sample lines, because at 256 samples the illumination lane's
    # heaviest coded lines overrun the short line (abort_cut_256)
    "abort_cut": {
        "cameras": STEADY, "frames": 7,
        "timing": {"htotal": 310, "vtotal": 24, "vstart": 4},
        "resets": [{"kind": "sdram", "unit": 0, "frame": 4, "line": 19, "column": 0}],
        "actions": [
            {"kind": "frame_size_abort", "camera": 1, "frame": 2, "line": 5, "column": 0},
            {"kind": "lane_on_wire", "camera": 3, "frame": 3, "line": 5, "column": 0},
        ],
    },
    # A listed miss. The encoder budget is the full-size line period, so it
    # does not turn a heavy 64-pixel line raw, and on 256-sample lines the
    # write-back of such a line in the illumination lane outlasts the line.
    "abort_cut_256": {
        "cameras": STEADY, "frames": 7,
        "resets": [{"kind": "sdram", "unit": 0, "frame": 4, "line": 19, "column": 0}],
        "actions": [
            {"kind": "frame_size_abort", "camera": 1, "frame": 2, "line": 5, "column": 0},
            {"kind": "lane_on_wire", "camera": 3, "frame": 3, "line": 5, "column": 0},
        ],
    },
    # Camera 2 incompressible at 128 x 8 on the short timing, with nothing
    # throttled. A line lasts 256 / 74.25 MHz = 3.45 us (310 lane clocks and
    # 460 SDRAM clocks). The state of a 128-pixel line is at most 288 raw
    # words, so reading and writing it back could need 576 SDRAM clocks, but
    # this scene codes to about 119 words and the channel is mostly idle. What
    # overruns is the write-back itself: the encoder takes at least two lane
    # clocks a pixel (256 clocks), and the write completes only after its
    # words have crossed to the channel and been written, 4.6 us after the
    # command in the first run. Lane 2 therefore writes one line a frame and
    # skips the rest, and the resume rule walks through the 8 lines in 8
    # frames ("throttled" lets the check accept the skips).
    "overrun_short": {
        "cameras": STEADY[:2] + [{"scene": "incompressible", "size": [128, 8], "throttled": True}] + STEADY[3:],
        "frames": 10, "overrun": 2,
    },
    # rst_n low for 2 us in line 0 of frame 3, while channel 0 runs a row
    # burst. The run needs the full 100 us SDRAM power-up wait, so run.sh
    # builds it apart. The global reset ends about 45 us later, after camera
    # 3's frame start word, and the host then has about 35 us to write
    # FRAME_SIZE again before the next frame start word of any camera. A
    # frame that starts before that write fails its first line. Camera
    # frame 3 is lost to the reset, frame 4 finds the channels still
    # initializing, and frames 5 to 7 are checked from a new model lane.
    "board_reset": {
        "cameras": STEADY, "frames": 8,
        "resets": [{"kind": "board", "unit": 0, "frame": 3, "line": 0, "column": 0}],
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


# the shortest vertical blanking at the full line period, outside CI:
# 1280 x 8 frames on 3300-sample lines with 2 blanking lines
CASES["blank_720"] = {
    "cameras": [dict(camera, size=[1280, 8]) for camera in STEADY], "frames": 5,
    "timing": {"htotal": 3300, "vtotal": 10, "vstart": 1},
    "timeout_units": 0x0B00,
}

DUAL_CASES = {
    # acceptance scenes on both pairs, the illumination step in frame 2
    # A listed miss at 800 samples a line: the encoder budget is the full-size
    # line period, so a heavy 320-pixel half line stays coded and its
    # write-back outlasts the short line. d_steady_1000 runs the same frames
    # on 1000-sample lines.
    "d_steady": {
        "cameras": dual({"scene": "moving_objects", "size": [640, 16]},
                        {"scene": "illumination", "size": [640, 16]}),
        "frames": 6,
    },
    "d_steady_1000": {
        "cameras": dual({"scene": "moving_objects", "size": [640, 16]},
                        {"scene": "illumination", "size": [640, 16]}),
        "frames": 6, "timing": {"htotal": 1000, "vtotal": 24, "vstart": 4},
    },
    # single columns stepped at 318 to 321, and churn around the seam
    "d_seam": {
        "cameras": dual({"scene": "seam_columns", "size": [640, 16]},
                        {"scene": "seam_churn", "size": [640, 16]}),
        "frames": 5,
    },
    # the unplug shortened to half a frame period in frame 1, and the four
    # dropouts of the drifting clock
    "d_dropouts": {
        "cameras": dual({"scene": "unplugged", "size": [640, 16], "events": True, "scene_frames": 10,
                         "unplug": {"frame": 1, "line": 8, "column": 192, "periods": 0.5}},
                        {"scene": "drifting_clocks", "size": [640, 16], "events": True}),
        "frames": 6,
    },
    # An incompressible half line codes to about 530 words, whose write-back
    # takes about 13.2 us against a 10.8 us line, so pair 0 skips while pair 1
    # keeps its rate.
    "d_incompressible": {
        "cameras": dual({"scene": "incompressible", "size": [640, 16], "throttled": True},
                        {"scene": "sensor_noise", "size": [640, 16]}),
        "frames": 5,
    },
    # Only the right half of camera 2 is incompressible, so only lane 3
    # falls behind with its write-back and the left lane must skip for both.
    "d_one_channel_skip": {
        "cameras": dual({"scene": "sensor_noise", "size": [640, 16]},
                        {"scene": "moving_objects", "right_scene": "incompressible", "size": [640, 16],
                         "throttled": True}),
        "frames": 5,
    },
    # camera 0 lost in the right half of line 8, and FRAME_SIZE of camera 2
    # written again in the middle of frame 2
    "d_lost_size": {
        "cameras": dual({"scene": "moving_objects", "size": [640, 16], "events": True,
                         "unplug": {"frame": 1, "line": 8, "column": 480, "periods": 0.5}},
                        {"scene": "sensor_noise", "size": [640, 16]}),
        "frames": 6,
        "resets": [{"kind": "frame_size", "unit": 2, "frame": 2, "line": 6, "column": 100}],
    },
    # Every lane alone, then receivers and channels, in mid-traffic. Events on
    # the two cameras are eight lines apart, because an SDRAM channel reset
    # takes about three lines to finish.
    "d_resets_lanes": {
        "cameras": dual({"scene": "moving_objects", "size": [640, 16]},
                        {"scene": "sensor_noise", "size": [640, 16]}),
        "frames": 6,
        "resets": [
            {"kind": "lane", "unit": 0, "frame": 1, "line": 3, "column": 100},
            {"kind": "lane", "unit": 3, "frame": 1, "line": 11, "column": 500},
            {"kind": "lane", "unit": 1, "frame": 3, "line": 5, "column": 400},
            {"kind": "lane", "unit": 2, "frame": 3, "line": 13, "column": 40},
            {"kind": "mac", "unit": 0, "frame": 4, "line": 9, "column": 200},
        ],
    },
    "d_resets_shell": {
        "cameras": dual({"scene": "sensor_noise", "size": [640, 16]},
                        {"scene": "moving_objects", "size": [640, 16]}),
        "frames": 7,
        "resets": [
            {"kind": "sdram", "unit": 1, "frame": 1, "line": 4, "column": 300},
            {"kind": "sdram", "unit": 2, "frame": 1, "line": 12, "column": 200},
            {"kind": "receiver", "unit": 0, "frame": 2, "line": 6, "column": 500},
            {"kind": "receiver", "unit": 2, "frame": 2, "line": 13, "column": 100},
            {"kind": "sdram", "unit": 0, "frame": 4, "line": 5, "column": 60},
            {"kind": "sdram", "unit": 3, "frame": 4, "line": 13, "column": 600},
            # an idle receiver, which must disturb nothing
            {"kind": "receiver", "unit": 1, "frame": 5, "line": 8, "column": 0},
        ],
    },
    # full size, outside CI: illumination on camera 0, and camera 2 unplugged
    # for half a frame period in the right half of line 540 of frame 1
    "full_1080": {
        "cameras": dual({"scene": "illumination", "size": [1920, 1080]},
                        {"scene": "unplugged", "size": [1920, 1080], "events": True, "scene_frames": 10,
                         "unplug": {"frame": 1, "line": 540, "column": 1200, "periods": 0.5}}),
        "frames": 4,
        "timing": TIMING_1080, "limit_us": 200_000,
        "timeout_units": 0x0B00,
    },
}

# 1920 x 8 frames on 2200-sample lines with 3 blanking lines, outside CI;
# blank_1080_2 has 2 and abandons every other frame
for blank in (2, 3):
    DUAL_CASES[f"blank_1080{'_2' if blank == 2 else ''}"] = {
        "cameras": dual({"scene": "moving_objects", "size": [1920, 8]},
                        {"scene": "sensor_noise", "size": [1920, 8]}),
        "frames": 5, "timing": {"htotal": 2200, "vtotal": 8 + blank, "vstart": 1},
        "timeout_units": 0x0B00,
    }

for name, case in DUAL_CASES.items():
    case.setdefault("timing", TIMING_DUAL)
    case.setdefault("timeout_units", TIMEOUT_UNITS_DUAL)
    case["image"] = "dual1080"
CASES.update(DUAL_CASES)

# Input pause while a lane gives a frame up, outside CI (tools/input_pause.py):
# camera 0 at the widest line of its image and the full line period (in
# dual1080 camera 2 runs the same frames, since both pairs must run), and
# a FRAME_SIZE write of the same size or an SDRAM channel reset at one of
# PAUSE_STEPS places spread over the line period of line 5 of frame 1. Frame
# 1 reads what frame 0 stored, and frame 2 shows that the next frame is whole.
PAUSE_STEPS = 12
PAUSE_IMAGES = {
    "720": {"image": "quad720", "size": [1280, 10], "timing": {"htotal": 3300, "vtotal": 14, "vstart": 2},
            "kinds": {"size": ("frame_size", 0), "sdram0": ("sdram", 0)}},
    "1080": {"image": "dual1080", "size": [1920, 10], "timing": {"htotal": 2200, "vtotal": 14, "vstart": 2},
             "kinds": {"size": ("frame_size", 0), "sdram0": ("sdram", 0), "sdram1": ("sdram", 1)}},
}
PAUSE_SCENES = {"moving": "moving_objects", "raw": "incompressible"}
PAUSE_CASES = {}
for image_name, setting in PAUSE_IMAGES.items():
    htotal, width = setting["timing"]["htotal"], setting["size"][0]
    for scene_name, scene in PAUSE_SCENES.items():
        for kind_name, (kind, unit) in setting["kinds"].items():
            for step in range(PAUSE_STEPS):
                column = -(htotal - width) + step * htotal // PAUSE_STEPS
                camera = {"scene": scene, "size": setting["size"], "throttled": scene_name == "raw"}
                # dual1080 runs both pairs
                cameras = dual(camera, camera) if setting["image"] == "dual1080" else [camera, IDLE, IDLE, IDLE]
                PAUSE_CASES[f"pause_{image_name}_{scene_name}_{kind_name}_{step}"] = {
                    "cameras": cameras, "frames": 3, "image": setting["image"],
                    "timing": setting["timing"], "timeout_units": 0x0B00,
                    "resets": [{"kind": kind, "unit": unit, "frame": 1, "line": 5, "column": column}],
                }
CASES.update(PAUSE_CASES)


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
        unplugs = [camera["unplug"]] if "unplug" in camera else scene["timing"]["unplugs"]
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
        scene_dir = out / f"cam{index}"
        scene_dir.mkdir(exist_ok=True)
        if camera.get("idle"):
            # The camera model still reads a file, but its clock never starts.
            (scene_dir / "frames.u8").write_bytes(bytes(16 * 8))
            options += [f"+cam{index}_idle", f"+cam{index}_file={scene_dir / 'frames.u8'}", f"+cam{index}_width=16",
                        f"+cam{index}_height=8", f"+cam{index}_frames=1", f"+cam{index}_start_ns=1e12"]
            cameras.append({"idle": True})
            continue
        width, height = camera["size"]
        # a scene can be drawn over more frames than are played, to keep its events apart
        frames, scene = generate(camera["scene"], width, height, camera.get("scene_frames", case["frames"]))
        frames = frames[:case["frames"]]
        scene["frames"] = len(frames)
        if "right_scene" in camera:
            right, _ = generate(camera["right_scene"], width, height, case["frames"])
            frames[:, :, width // 2:] = right[:, :, width // 2:]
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
    for number, action in enumerate(case.get("actions", [])):
        options.append(f"+action{number}={action['kind']},{action['camera']},{action['frame']},{action['line']},"
                       f"{action['column']}" + (f",{action['value']:x}" if "value" in action else ""))
    description = {"name": name, "image": case.get("image", "quad720"), "timing": timing,
                   "timeout_units": timeout_units, "cameras": cameras, "resets": case.get("resets", [])}
    description.update({key: case[key] for key in ("actions", "overrun") if key in case})
    (out / "case.json").write_text(json.dumps(description, indent=1))
    (out / "plusargs.txt").write_text("\n".join(options) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", nargs="?")
    parser.add_argument("--out", type=pathlib.Path)
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--image", choices=("quad720", "dual1080"), help="list only the cases of one image")
    args = parser.parse_args()
    if args.list:
        print("\n".join(name for name, case in CASES.items()
                        if args.image is None or case.get("image", "quad720") == args.image))
        return 0
    if args.case not in CASES or args.out is None:
        parser.error(f"give a case ({', '.join(CASES)}) and --out")
    write_case(args.case, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
