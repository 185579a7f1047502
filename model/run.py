"""Run the lane model on an acceptance scene and print what each frame produced."""

import argparse
import sys

import numpy as np

from .lane import Lane
from .split import Pair


def frame_schedule(info):
    """(frame index, run_frame arguments) of every frame the lane receives.

    A dropout fails the line it starts in, because the end-of-line code of that line is
    lost with it, so the frame is abandoned there. A camera unplugged during a frame
    abandons that frame at the line, and the frames that start while it is away are
    never received.
    """
    timing = info.get("timing", {})
    abandon = {}
    missing = set()
    for event in timing.get("dropouts", []):
        abandon[event["frame"]] = min(abandon.get(event["frame"], event["line"]), event["line"])
    for event in timing.get("unplugs", []):
        abandon[event["frame"]] = min(abandon.get(event["frame"], event["line"]), event["line"])
        missing.update(range(event["frame"] + 1, event["return_frame"]))
    schedule = []
    for index in range(info["frames"]):
        if index in missing:
            continue
        schedule.append((index, {"abandon_at": abandon.get(index)}))
    return schedule


def make_lane(width, height, split):
    return Pair(width, height) if split else Lane(width, height)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the bit-exact lane model on a scene.")
    parser.add_argument("scene")
    parser.add_argument("--width", type=int, default=1280)
    parser.add_argument("--height", type=int, default=720)
    parser.add_argument("--frames", type=int, default=8)
    parser.add_argument("--split", action="store_true", help="two lanes, each with half of every line")
    parser.add_argument("--no-events", action="store_true", help="receive every frame whole")
    args = parser.parse_args(argv)

    from tests.cases.scenes import generate

    video, info = generate(args.scene, args.width, args.height, args.frames)
    lane = make_lane(args.width, args.height, args.split)
    schedule = [(index, {}) for index in range(args.frames)] if args.no_events else frame_schedule(info)
    print("frame  T  next  Tg  T1    NV   HC        VR  sel       fg  masks  raw  learned  "
          "coded/raw mean  worst  abandoned")
    for index, arguments in schedule:
        result = lane.run_frame(video[index], **arguments)
        stats = result.stats
        coded = np.concatenate(result.coded_words) if args.split else result.coded_words
        ratio = np.minimum(coded, result.raw_words) / result.raw_words if len(coded) else np.zeros(1)
        print(f"{index:5d} {stats['threshold_used']:2d} {stats['threshold_next']:5d} {stats['tg']:3d} "
              f"{stats['t1']:3d} {stats['nv']:5d} {stats['hc']:4d} {stats['vr']:9d} {stats['blocks_selected']:4d} "
              f"{stats['foreground']:8d} {len(result.masks):6d} {stats['lines_raw']:4d} {stats['lines_learned']:8d} "
              f"{ratio.mean():14.3f} {ratio.max():6.3f}  {'yes' if stats['abandoned'] else 'no'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
