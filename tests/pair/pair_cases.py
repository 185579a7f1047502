#!/usr/bin/env python3
"""Write the pair testbench programs: one receiver window per lane, and what the checker replays."""
import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.params import Params  # noqa: E402
from tests.cases.scenes import generate  # noqa: E402
from tests.lane.lane_cases import frame_program, register_arguments  # noqa: E402

# The receiver gives each lane two columns beyond the seam.
WINDOW_EXTRA = 2

CASES = {
    "seam_steps": {"scene": "seam_steps", "size": (640, 16), "frames": 5, "stall": 20, "pay_stall": 10},
    "seam_columns": {"scene": "seam_columns", "size": (640, 16), "frames": 5, "stall": 20, "pay_stall": 20},
    "seam_churn": {"scene": "seam_churn", "size": (640, 16), "frames": 5, "stall": 10, "pay_stall": 30,
                   "latency": 12},
    "moving_objects": {"scene": "moving_objects", "size": (640, 16), "frames": 4, "stall": 30, "pay_stall": 10},
    "wide_moving": {"scene": "moving_objects", "size": (1280, 8), "frames": 3, "stall": 10, "pay_stall": 10},
}


def seam_steps(width, height, frames, step=28, band=6):
    """Flat frames, with every other frame stepping a band beside the seam: on the right of
    it in the upper half and on the left in the lower half. The step lies between the two
    match levels, so the stepped edge column matches only through a background neighbour
    across the seam, and the stored state depends on the seam link."""
    half = width // 2
    video = np.full((frames, height, width), 100, dtype=np.uint8)
    for frame in range(1, frames, 2):
        video[frame, :height // 2, half:half + band] += step
        video[frame, height // 2:, half - band:half] += step
    return video


def windows(luma):
    half = luma.shape[1] // 2
    return luma[:, :half + WINDOW_EXTRA], luma[:, half - WINDOW_EXTRA:]


def build(name, out):
    case = CASES[name]
    width, height = case["size"]
    if case["scene"] == "seam_steps":
        video = seam_steps(width, height, case["frames"])
    else:
        video, _ = generate(case["scene"], width, height, case["frames"], seam_column=width // 2)
    programs = [[], []]
    for index in range(case["frames"]):
        for side, window in enumerate(windows(video[index])):
            lines, _ = frame_program(window)
            programs[side] += lines
    out.mkdir(parents=True, exist_ok=True)
    for side, program in zip(("left", "right"), programs):
        (out / f"program_{side}.txt").write_text("\n".join(program + ["e"]) + "\n")
    np.save(out / "video.npy", video)
    description = {"name": name, "size": [width, height], "frames": case["frames"], "camera": 0,
                   "lanes": [0, 1], "stall": case["stall"], "pay_stall": case["pay_stall"],
                   "latency": case.get("latency", 4), "registers": register_arguments(Params())}
    (out / "case.json").write_text(json.dumps(description, indent=1) + "\n")
    return description


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True, help="one folder per case is made here")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        if name not in CASES:
            print(f"unknown case {name}, known: {', '.join(CASES)}")
            return 2
        description = build(name, args.out / name)
        print(f"{name}: {description['frames']} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
