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
from tests.lane.lane_cases import at_first_lookup, register_arguments  # noqa: E402

# The receiver gives each lane two columns beyond the seam.
WINDOW_EXTRA = 2
SIDE_NAMES = ("left", "right")

# Camera samples at 74.25 MHz against the 90 MHz lane clock
CLOCKS_PER_SAMPLE = 90 / 74.25

# Clocks of a timed stop: dma_up low for a few hundred, stream_in_reset for a few
STOP_CLOCKS = {"lost": 1, "size": 1, "stream": 6, "channel": 300}
CLEARS_TABLE = ("size", "channel")

PIXEL, FRAME_START, LINE_END = 0x000, 0x100, 0x200

# Events sit at (frame, line, column) of the camera line: column pixels of the camera
# line have been sent, and "end" means after both line ends. Each lane window gets the
# part of those pixels that lies in it.
CASES = {
    "seam_steps": {"scene": "seam_steps", "size": (640, 16), "frames": 5, "stall": 20, "pay_stall": 10},
    "seam_columns": {"scene": "seam_columns", "size": (640, 16), "frames": 5, "stall": 20, "pay_stall": 20},
    "seam_churn": {"scene": "seam_churn", "size": (640, 16), "frames": 5, "stall": 10, "pay_stall": 30,
                   "latency": 12},
    "moving_objects": {"scene": "moving_objects", "size": (640, 16), "frames": 4, "stall": 30, "pay_stall": 10},
    "wide_moving": {"scene": "moving_objects", "size": (1280, 8), "frames": 3, "stall": 10, "pay_stall": 10},
    # the full 960-pixel half line, whose filter line reaches columns 960 and 961,
    # with single columns stepped beside the seam
    "full_width": {"scene": "seam_columns", "size": (1920, 8), "frames": 5, "stall": 10, "pay_stall": 10},

    # One channel too slow for its write-back, the other at full speed. The pair must skip
    # both halves of a line together and resume both at the same line.
    "throttle_right": {
        "scene": "moving_objects", "size": (640, 16), "frames": 6, "stall": 0, "pay_stall": 0,
        "bandwidth": {1: {1: (1, 12, 1)}, 3: {1: (1, 1, 1)}}, "throttled": [1, 2],
        "expect": ["skip", "pass", "resume_return"],
    },
    "throttle_left": {
        "scene": "moving_objects", "size": (640, 16), "frames": 6, "stall": 0, "pay_stall": 0,
        "bandwidth": {1: {0: (1, 12, 1)}, 3: {0: (1, 1, 1)}}, "throttled": [1, 2],
        "expect": ["skip", "pass", "resume_return"],
    },

    # Lost at column 500 of 640, so the left window has every pixel of its half but no
    # line end, while the right window is cut inside its own half.
    "camera_lost": {
        "scene": "moving_objects", "size": (640, 16), "frames": 6, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 9, "column": 500, "kind": "lost"}],
        "expect": ["abandon"],
    },
    "failed_line": {
        "scene": "moving_objects", "size": (640, 16), "frames": 6, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 7, "column": "end", "kind": "fail"}],
        "expect": ["abandon"],
    },

    # A soft reset of one lane while a write-back is half done. Writes at half speed
    # keep a write-back open through most of a line.
    "reset_left": {
        "scene": "moving_objects", "size": (640, 16), "frames": 5, "stall": 10, "pay_stall": 10,
        "bandwidth": {0: {0: (1, 2, 1), 1: (1, 2, 1)}},
        "events": [{"frame": 2, "line": 5, "column": 100, "kind": "reset", "side": 0}],
        "expect": ["reset_in_write", "first_access"],
    },
    "reset_right": {
        "scene": "moving_objects", "size": (640, 16), "frames": 5, "stall": 10, "pay_stall": 10,
        "bandwidth": {0: {0: (1, 2, 1), 1: (1, 2, 1)}},
        "events": [{"frame": 2, "line": 5, "column": 100, "kind": "reset", "side": 1}],
        "expect": ["reset_in_write", "first_access"],
    },

    # Protocol case 6. Channel 1 holds its commands and channel 0 its completions from
    # the frame start, so line 0 is written whole into channel 0 while channel 1 has not
    # taken its write command. Channel 1 then goes down before code 2 reaches lane 0.
    # The held command keeps a write-back open, so frame 0 counts as throttled.
    "channel_code2": {
        "scene": "moving_objects", "size": (640, 16), "frames": 4, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 0, "line": 0, "column": 0, "kind": "hold", "side": 1, "hold": "commands"},
                   {"frame": 0, "line": 0, "column": 0, "kind": "hold", "side": 0, "hold": "done"},
                   {"frame": 0, "line": 4, "column": 0, "kind": "until", "until": "code2_split", "target": 0},
                   {"frame": 0, "line": 4, "column": 0, "kind": "channel", "side": 1},
                   {"frame": 0, "line": 4, "column": 0, "kind": "release", "side": 1, "hold": "commands"},
                   {"frame": 0, "line": 4, "column": 0, "kind": "release", "side": 0, "hold": "done"}],
        "throttled": [0], "expect": ["abandon", "code2_split", "code2_after_reset"],
    },

    # Both DMA models leave every command in its lane's register for eight clocks before
    # taking it, so each lane's read-ahead comes to its read command while the write-back
    # command before it still waits there. The read must wait for the register.
    "slow_commands": {
        "scene": "moving_objects", "size": (640, 16), "frames": 4, "stall": 10, "pay_stall": 10,
        "command_delay": 8, "expect": ["read_behind_write_left", "read_behind_write_right"],
    },

    "size_write": {
        "scene": "moving_objects", "size": (640, 16), "frames": 6, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 6, "column": 200, "kind": "size", "size": (640, 12)}],
        "expect": ["abandon"],
    },

    # Flat frames of luma 100, 127 and 127, so no pixel of frame 1 matches. The left lane's
    # seam columns 318 and 319 of row 0 must not take its bottom-right flag of frame 0 as
    # the row above.
    "flat_step": {
        "scene": "flat", "levels": [100, 127, 127], "size": (640, 8), "frames": 3, "stall": 0, "pay_stall": 0,
    },

    # Table clears from the clock before the left lane's lookup of line 0 to eight clocks
    # after it. On a quiet pair the frame starts two clocks after both frame-start words are
    # taken, and the left lane looks up line 0 two clocks later, the right lane three. A
    # frame-size write in the clock the frame starts would leave the frame start waiting
    # until after the clear, so that sweep begins a clock later. A dma_up fall reaches the
    # other lane as a clear a clock later, so the right lane's sweep begins in the clock
    # the frame starts, where its fall meets the left lane's lookup.
    "size_at_lookup": {
        "scene": "moving_objects", "size": (640, 8), "frames": 21, "stall": 0, "pay_stall": 0, "settle": True,
        "events": at_first_lookup(range(2, 12), {"kind": "size", "size": (640, 8)}),
        "expect": ["abandon"],
    },
    **{f"channel_at_lookup_{SIDE_NAMES[side]}": {
        "scene": "moving_objects", "size": (640, 8), "frames": 21, "stall": 0, "pay_stall": 0, "settle": True,
        "events": at_first_lookup(range(2 - side, 12 - side), {"kind": "channel", "side": side}),
        "expect": ["abandon"],
    } for side in (0, 1)},

    # Stops early in a frame, at camera pace: a tenth of a line apart from 1.5 to 1.9 line
    # times after the frame start, each frame followed by a whole one. From about 1.6 the
    # left lane has its row 1 whole while the right lane still takes it.
    **{f"early_{kind}{'' if side is None else '_' + SIDE_NAMES[side]}": {
        "scene": "moving_objects", "size": (640, 8), "frames": 11, "stall": 0, "pay_stall": 0, "settle": True,
        "camera_samples": 1083, "timeout": 300_000,
        "timed": [{"frame": 2 * position + 1, "at": 1.5 + position / 10, "kind": kind, "side": side or 0}
                  for position in range(5)],
        "expect": ["abandon"],
    } for kind, side in (("size", None), ("lost", 0), ("lost", 1), ("stream", 0), ("stream", 1),
                         ("channel", 0), ("channel", 1))},

    # Stops zero to three clocks after the right port takes the line end of row 1, so that
    # one of them meets the right lane as it leaves that line end. The left lane has its
    # row 1 whole by then, and the pair gives the frame up at line 1 or 2.
    **{f"line_end_{kind}": {
        "scene": "moving_objects", "size": (640, 8), "frames": 9, "stall": 0, "pay_stall": 0, "settle": True,
        "camera_samples": 1083, "timeout": 300_000,
        "timed": [{"frame": 2 * delay + 1, "at": 1.5, "kind": kind, "side": 1, "after": (1, 2, delay)}
                  for delay in range(4)],
        "expect": ["abandon"],
    } for kind in ("lost", "size")},
}

HOLDS = {"commands": "c", "done": "d"}
# After a channel reset the camera goes on, and the lanes drop the rest of the frame.
ENDS_FRAME = ("fail", "lost", "size", "reset")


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


def global_ops(ops):
    """Both programs meet, the left program plays ops for the pair, and both meet again."""
    return ["y"] + ops + ["y"], ["y", "y"]


def event_ops(event, outcome, y, after):
    kind = event["kind"]
    side = event.get("side", 0)
    if kind == "lost":
        return ["l"]
    if kind == "reset":
        outcome["reset"] = True
        return [f"r {side} 8"]
    if kind == "channel":
        outcome["clear_at"] = after
        return [f"c {side} 40"]
    if kind == "size":
        outcome["size"] = tuple(event["size"])
        outcome["clear_at"] = after
        return ["s {} {}".format(*event["size"])]
    if kind == "hold":
        return [f"H {side} {HOLDS[event['hold']]} 0"]
    if kind == "release":
        return [f"H {side} {HOLDS[event['hold']]} -1"]
    if kind == "until":
        return [f"U {event['until']} {event['target']} {event.get('delay', 0)}"]
    if kind == "pause":
        return [f"h {event['clocks']}"]
    raise ValueError(f"unknown event {kind} at line {y}")


def frame_programs(luma, events=None, blanking=1):
    """Program lines of one frame for the left and the right window, and how the frame ends."""
    height, width = luma.shape
    half = width // 2
    events = events or []
    left_window, right_window = windows(luma)
    programs = ([f"w {FRAME_START:03x}"], [f"w {FRAME_START:03x}"])
    outcome = {"abandon_at": None, "clear_at": None, "reset": False, "size": None}

    def window_counts(column):
        return min(column, half + WINDOW_EXTRA), max(0, column - (half - WINDOW_EXTRA))

    for y in range(height):
        here = [event for event in events if event["line"] == y]
        ends = [event for event in here if event["kind"] in ENDS_FRAME]
        if len(ends) > 1:
            raise ValueError("a frame ends once")
        fail = next((event for event in here if event["kind"] == "fail"), None)
        if fail is not None and fail["column"] != "end":
            raise ValueError("a failed line is reported at its line end")
        points = sorted({event["column"] for event in here if event["column"] != "end"})
        sent = [0, 0]
        for point in points + ["end"]:
            counts = window_counts(width) if point == "end" else window_counts(point)
            for side, window in enumerate((left_window, right_window)):
                for column in range(sent[side], counts[side]):
                    programs[side].append(f"w {PIXEL | int(window[y, column]):03x}")
                sent[side] = counts[side]
            if point == "end":
                # a failed line ends both windows with the valid bit clear, and the frame with them
                if fail is not None:
                    for program in programs:
                        program.append(f"w {LINE_END:03x}")
                    outcome["abandon_at"] = y
                    return programs, outcome
                for program in programs:
                    program.append(f"w {LINE_END | 1 | (2 if y == height - 1 else 0):03x}")
                    program.append(f"h {blanking * max(half + WINDOW_EXTRA, 128)}")
            ops = []
            for event in here:
                if event["column"] == point and event["kind"] != "fail":
                    after = y + 1 if point == "end" else y
                    ops += event_ops(event, outcome, y, after)
                    if event["kind"] == "lost":
                        outcome["abandon_at"] = after
            if ops:
                left_ops, right_ops = global_ops(ops)
                programs[0].extend(left_ops)
                programs[1].extend(right_ops)
            if ends and ends[0]["column"] == point:
                if outcome["reset"]:
                    outcome["abandon_at"] = None
                    outcome["clear_at"] = None
                return programs, outcome
    return programs, outcome


def paced_programs(luma, timed, samples):
    """Both windows at camera pace from a mark at the frame start, with the stop of the frame
    played apart from the windows at its own time. The camera goes on through a frame-size
    write or a channel drop, and the receiver sends nothing more after a loss or its reset.
    A stop that waits for a line end leaves the camera going on, since its time is not known
    here."""
    height, width = luma.shape
    half = width // 2
    stop = None if timed is None else round(timed["at"] * samples * CLOCKS_PER_SAMPLE)
    after = None if timed is None else timed.get("after")
    programs = [[], []]
    left_ops, right_ops = global_ops(["z"] + ([] if timed is None else [
        "t {} {} {} {} {} {} {} {}".format(stop, timed["frame"], timed["kind"], timed["side"],
                                           STOP_CLOCKS[timed["kind"]], *(after or (0, 0, 0)))]))
    programs[0] += left_ops
    programs[1] += right_ops

    def clock(sample):
        return int(sample * CLOCKS_PER_SAMPLE)

    columns = (range(0, half + WINDOW_EXTRA), range(half - WINDOW_EXTRA, width))
    for side, window in enumerate(columns):
        words = [(0, FRAME_START)]
        for y in range(height):
            start = 1 + y * samples
            words += [(clock(start + x), PIXEL | int(luma[y, x])) for x in window]
            words.append((clock(start + width), LINE_END | 1 | (2 if y == height - 1 else 0)))
        for at, word in words:
            if stop is not None and at >= stop and timed["kind"] not in CLEARS_TABLE and after is None:
                break
            programs[side] += [f"a {at}", f"w {word:03x}"]

    outcome = {"abandon_at": None, "clear_at": None, "reset": False, "size": None}
    if timed is not None:
        outcome["timed"] = {"kind": timed["kind"], "side": timed["side"], "clears": timed["kind"] in CLEARS_TABLE,
                            "rows": [1, 2]}
    return programs, outcome


def build(name, out):
    case = CASES[name]
    width, height = case["size"]
    frames = case["frames"]
    events = {}
    for event in case.get("events", []):
        events.setdefault(event["frame"], []).append(event)
    bandwidth = case.get("bandwidth", {})

    timed = {event["frame"]: event for event in case.get("timed", [])}

    def video_of(size):
        if case["scene"] == "seam_steps":
            return seam_steps(*size, frames)
        if case["scene"] == "flat":
            return np.array([np.full(size[::-1], level, dtype=np.uint8) for level in case["levels"]])
        return generate(case["scene"], *size, frames, seam_column=size[0] // 2)[0]

    key = f"{width}x{height}"
    videos = {key: video_of((width, height))}
    programs = [[], []]
    schedule = []
    lane_reset = False
    for index in range(frames):
        if index in bandwidth:
            ops = ["q"] + ["b {} {} {} {}".format(side, *setting) for side, setting in bandwidth[index].items()]
            left_ops, right_ops = global_ops(ops)
            programs[0] += left_ops
            programs[1] += right_ops
        if case.get("settle"):
            left_ops, right_ops = global_ops(["q"])
            programs[0] += left_ops
            programs[1] += right_ops
        if "camera_samples" in case:
            lines, outcome = paced_programs(videos[key][index], timed.get(index), case["camera_samples"])
        else:
            lines, outcome = frame_programs(videos[key][index], events.get(index))
        programs[0] += lines[0]
        programs[1] += lines[1]
        schedule.append({"video": key, "index": index, "width": width, "height": height,
                         "abandon_at": outcome["abandon_at"], "clear_at": outcome["clear_at"],
                         "lane_reset_before": lane_reset, "cut_by_reset": outcome["reset"]})
        if "timed" in outcome:
            schedule[-1]["timed"] = outcome["timed"]
        lane_reset = outcome["reset"]
        if outcome["size"] is not None:
            width, height = outcome["size"]
            key = f"{width}x{height}"
            if key not in videos:
                videos[key] = video_of((width, height))

    out.mkdir(parents=True, exist_ok=True)
    for side, program in zip(("left", "right"), programs):
        (out / f"program_{side}.txt").write_text("\n".join(program + ["e"]) + "\n")
    for key, video in videos.items():
        np.save(out / f"video_{key}.npy", video)
    description = {"name": name, "size": list(case["size"]), "frames": schedule, "camera": 0,
                   "lanes": [0, 1], "stall": case["stall"], "pay_stall": case["pay_stall"],
                   "latency": case.get("latency", 4), "command_delay": case.get("command_delay", 0),
                   "timeout": case.get("timeout", 400_000),
                   "registers": register_arguments(Params()),
                   "throttled": case.get("throttled", []), "expect": case.get("expect", [])}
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
        print(f"{name}: {len(description['frames'])} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
