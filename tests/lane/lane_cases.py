#!/usr/bin/env python3
"""Write the lane testbench programs: stream words, events and the schedule the checker replays."""
import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.lane import Lane  # noqa: E402
from model.params import Params  # noqa: E402
from tests.cases.scenes import generate  # noqa: E402


def at_first_lookup(pauses, event):
    """One event in every other frame from frame 1, each after its own pause at the
    start of line 0, so that a sweep of pauses walks it across the lookup of line 0."""
    return [step for position, clocks in enumerate(pauses) for step in (
        {"frame": 2 * position + 1, "line": 0, "column": 0, "kind": "pause", "clocks": clocks},
        {"frame": 2 * position + 1, "line": 0, "column": 0, **event})]


# Events sit at (frame, line, column): column pixels of the line have been sent,
# and a column one past the width means after the line end.
CASES = {
    "steady_64x16": {
        "scene": "moving_objects", "size": (64, 16), "frames": 6, "stall": 30, "pay_stall": 30,
        "expect": ["reread_write", "codes_checked"],
    },
    "steady_128x24": {
        "scene": "sensor_noise", "size": (128, 24), "frames": 6, "stall": 20, "pay_stall": 50, "latency": 20,
    },
    "incompressible": {
        "scene": "incompressible", "size": (64, 16), "frames": 12, "stall": 10, "pay_stall": 10,
        "bandwidth": {0: (1, 1, 2), 10: (1, 1, 1)}, "blanking": {0: 4, 10: 1},
        "throttled": list(range(12)), "expect": ["raw", "skip"],
    },
    # Black and white pixels at random give every noise block the largest variance video range
    # allows, so NV reaches about 184,000 from frame 1 on, past what 16 bits hold.
    "binary_noise": {
        "scene": "binary_noise", "size": (64, 16), "frames": 6, "stall": 20, "pay_stall": 20,
        "nv_above": 65535,
    },
    "skip_resume": {
        "scene": "moving_objects", "size": (128, 24), "frames": 6, "stall": 0, "pay_stall": 0,
        "bandwidth": {0: (1, 12, 1), 3: (1, 1, 1)}, "throttled": [0, 1, 2],
        "expect": ["skip", "pass"],
    },
    "slow_write": {
        "scene": "moving_objects", "size": (64, 16), "frames": 4, "stall": 0, "pay_stall": 0,
        "bandwidth": {0: (1, 120, 1), 2: (1, 1, 1)}, "throttled": [0, 1, 2], "expect": ["skip", "read_wait"],
    },
    "line_failures": {
        "scene": "moving_objects", "size": (64, 16), "frames": 6, "stall": 20, "pay_stall": 20,
        "events": [{"frame": 2, "line": 7, "column": 40, "kind": "fail"},
                   {"frame": 4, "line": 9, "column": 30, "kind": "lost"}],
        "expect": ["abandon"],
    },
    "stream_reset": {
        "scene": "moving_objects", "size": (64, 16), "frames": 4, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 1, "line": 5, "column": 65, "kind": "stream"}],
        "expect": ["abandon"],
    },
    "size_write": {
        "scene": "moving_objects", "size": (64, 16), "frames": 6, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 6, "column": 20, "kind": "size", "size": (48, 12)}],
        "expect": ["abandon"],
    },
    "lane_reset": {
        "scene": "moving_objects", "size": (64, 16), "frames": 6, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 5, "column": 20, "kind": "reset"}],
    },
    "mac_reset": {
        "scene": "moving_objects", "size": (64, 16), "frames": 4, "stall": 0, "pay_stall": 85,
        "events": [{"frame": 1, "line": 9, "column": 2, "kind": "mac"}], "expect": ["cut"],
    },
    # pay_ready low from frame 1 to frame 4 fills the lane's own payload FIFO, which holds 22
    # mask lines of 23 words at this width. Most of frame 2 and all of frame 3 are dropped,
    # and once no line fits, the 11 words of a statistics payload soon do not fit either.
    "payload_full": {
        "scene": "moving_objects", "size": (640, 16), "frames": 6, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 1, "line": 0, "column": 0, "kind": "pay_ready", "ready": 0},
                   {"frame": 4, "line": 0, "column": 0, "kind": "pay_ready", "ready": 1}],
        "expect": ["full_drop", "full_statistics"],
    },
    "channel_reset": {
        "scene": "moving_objects", "size": (64, 16), "frames": 6, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 8, "column": 30, "kind": "channel"}],
        "expect": ["abandon"],
    },

    # Line-slot cases from the protocol models. Reads six times slower make the write of
    # line 0 wait behind the read bursts of line 2.
    "write_behind_read": {
        "scene": "moving_objects", "size": (64, 16), "frames": 5, "stall": 0, "pay_stall": 0,
        "bandwidth": {1: (6, 1, 1), 4: (1, 1, 1)}, "throttled": [1, 2, 3, 4],
        "expect": ["line0_behind_read", "codes_checked"],
    },
    "size_after_queue": {
        "scene": "moving_objects", "size": (64, 16), "frames": 5, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 4, "column": 0, "kind": "hold", "hold": "write", "target": 5},
                   {"frame": 2, "line": 7, "column": 0, "kind": "until", "until": "queued", "target": 5},
                   {"frame": 2, "line": 7, "column": 0, "kind": "size", "size": (64, 16)},
                   {"frame": 2, "line": 7, "column": 0, "kind": "pause", "clocks": 100},
                   {"frame": 2, "line": 7, "column": 0, "kind": "release", "hold": "write"}],
        "expect": ["abandon", "discarded", "set_after_discard"],
    },
    # The pause outlasts detection's own work after the abandon, so only the held read
    # keeps the lane from its statistics.
    "size_in_read": {
        "scene": "moving_objects", "size": (64, 16), "frames": 5, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 4, "column": 0, "kind": "hold", "hold": "read", "target": 6, "words": 1},
                   {"frame": 2, "line": 6, "column": 0, "kind": "until", "until": "read_held", "target": 6},
                   {"frame": 2, "line": 6, "column": 0, "kind": "size", "size": (64, 16)},
                   {"frame": 2, "line": 6, "column": 0, "kind": "pause", "clocks": 20000},
                   {"frame": 2, "line": 6, "column": 0, "kind": "release", "hold": "read"}],
        "expect": ["abandon", "stale_read", "drain_wait"],
    },
    "lost_in_read": {
        "scene": "moving_objects", "size": (64, 16), "frames": 5, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 4, "column": 0, "kind": "hold", "hold": "read", "target": 6, "words": 1},
                   {"frame": 2, "line": 6, "column": 0, "kind": "until", "until": "read_held", "target": 6},
                   {"frame": 2, "line": 6, "column": 0, "kind": "lost"},
                   {"frame": 2, "line": 6, "column": 0, "kind": "pause", "clocks": 20000},
                   {"frame": 2, "line": 6, "column": 0, "kind": "release", "hold": "read"}],
        "expect": ["abandon", "stale_read", "drain_wait"],
    },
    "size_before_command": {
        "scene": "moving_objects", "size": (64, 16), "frames": 5, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 5, "column": "end", "kind": "hold", "hold": "commands", "target": 0},
                   {"frame": 2, "line": 5, "column": "end", "kind": "until", "until": "command", "target": 4},
                   {"frame": 2, "line": 5, "column": "end", "kind": "size", "size": (64, 16)},
                   {"frame": 2, "line": 5, "column": "end", "kind": "pause", "clocks": 100},
                   {"frame": 2, "line": 5, "column": "end", "kind": "release", "hold": "commands"}],
        "expect": ["abandon", "dropped_writeback"],
    },
    "bank_wait_9": {
        "scene": "moving_objects", "size": (64, 9), "frames": 5, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 6, "column": 0, "kind": "hold", "hold": "write", "target": 8},
                   {"frame": 3, "line": 0, "column": 0, "kind": "until", "until": "read", "target": 0, "delay": 30},
                   {"frame": 3, "line": 0, "column": 0, "kind": "release", "hold": "write"}],
        "expect": ["bank_wait"],
    },
    "bank_wait_lost_9": {
        "scene": "moving_objects", "size": (64, 9), "frames": 5, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 3, "column": 0, "kind": "hold", "hold": "write", "target": 4},
                   {"frame": 2, "line": 6, "column": 30, "kind": "lost"},
                   {"frame": 3, "line": 0, "column": 0, "kind": "until", "until": "read", "target": 0, "delay": 30},
                   {"frame": 3, "line": 0, "column": 0, "kind": "release", "hold": "write"}],
        "expect": ["bank_wait", "abandon"],
    },
    "held_fifo": {
        "scene": "moving_objects", "size": (64, 16), "frames": 5, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 5, "column": 0, "kind": "hold", "hold": "fifo", "target": 5, "words": 2},
                   {"frame": 2, "line": 7, "column": 0, "kind": "until", "until": "fifo_held", "target": 5},
                   {"frame": 2, "line": 8, "column": 32, "kind": "release", "hold": "fifo"}],
        "throttled": [2], "expect": ["skip", "busy_fill"],
    },
    "held_fifo_wrap_9": {
        "scene": "moving_objects", "size": (64, 9), "frames": 5, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 7, "column": 0, "kind": "hold", "hold": "fifo", "target": 8, "words": 2},
                   {"frame": 3, "line": 0, "column": 0, "kind": "until", "until": "read", "target": 0, "delay": 30},
                   {"frame": 3, "line": 0, "column": 0, "kind": "release", "hold": "fifo"}],
        "expect": ["bank_wait"],
    },
    "lookup_code2": {
        "scene": "moving_objects", "size": (64, 16), "frames": 9, "stall": 10, "pay_stall": 10,
        "events": [event for first, delay in ((2, 0), (4, 1), (6, 3)) for event in (
            {"frame": first, "line": 1, "column": 0, "kind": "hold", "hold": "done", "target": 0},
            {"frame": first, "line": 2, "column": 30, "kind": "lost"},
            {"frame": first + 1, "line": 0, "column": 0, "kind": "until", "until": "lookup", "target": 0,
             "delay": delay},
            {"frame": first + 1, "line": 0, "column": 0, "kind": "release", "hold": "done"})],
        "expect": ["abandon", "read_wait", "code2_at_lookup"],
    },
    "lost_before_match": {
        "scene": "moving_objects", "size": (64, 16), "frames": 5, "stall": 10, "pay_stall": 10,
        "events": [{"frame": 2, "line": 1, "column": "end", "kind": "lost"}],
        "expect": ["abandon", "match_unfinished"],
    },
    # Frame 0 makes every pixel background at luma 100. At 127 no pixel of frame 1 may match,
    # row 0's last columns included, whose row above lies outside the frame.
    "flat_step": {
        "scene": "flat", "levels": [100, 127, 127], "size": (64, 8), "frames": 3, "stall": 0, "pay_stall": 0,
    },
    # Frame-size writes of the same size from the clock before the lookup of line 0 to eight
    # clocks after it, one a frame between whole frames. On a quiet lane the frame starts a
    # clock after its frame-start word is taken and line 0 is looked up two clocks later.
    # A write in the clock the frame starts would leave the frame start waiting and start
    # the frame after the clear instead, so the sweep begins a clock later.
    "size_at_lookup": {
        "scene": "moving_objects", "size": (64, 8), "frames": 21, "stall": 0, "pay_stall": 0, "settle": True,
        "events": at_first_lookup(range(1, 11), {"kind": "size", "size": (64, 8)}),
        "expect": ["abandon"],
    },
    # The DMA leaves every command in the lane's register for 24 clocks before taking it.
    # The read-ahead then comes to its read command while the write-back command before it
    # still waits there, and the lane queues write words before its command is taken.
    "slow_commands": {
        "scene": "moving_objects", "size": (64, 16), "frames": 5, "stall": 10, "pay_stall": 10,
        "command_delay": 24, "expect": ["read_behind_write", "words_before_command"],
    },
    "resume_growth": {
        "scene": "moving_objects", "size": (32, 8), "frames": 13, "stall": 0, "pay_stall": 0,
        "bandwidth": {1: (1, 16, 1), 11: (1, 1, 1)}, "throttled": list(range(1, 12)),
        "expect": ["skip", "resume_written", "resume_return"],
    },
}

PIXEL, FRAME_START, LINE_END = 0x000, 0x100, 0x200


HOLDS = {"write": "w", "fifo": "f", "read": "r", "commands": "c", "done": "d"}
ENDS_FRAME = ("fail", "lost", "stream", "size", "reset")


def frame_program(luma, events=None, blanking=1):
    """Program lines of one frame, and how the frame ends for the model."""
    height, width = luma.shape
    if isinstance(events, dict):
        events = [events]
    events = events or []
    lines = [f"w {FRAME_START:03x}"]
    outcome = {"abandon_at": None, "clear_at": None, "reset": False, "size": None}

    def play(y, x):
        """Program the events at (y, x) in order. True when one of them ends the frame."""
        ended = False
        for event in events:
            if event["line"] != y or event["column"] != x:
                continue
            kind = event["kind"]
            after = y if x != "end" and x <= width else y + 1
            if kind in ENDS_FRAME:
                if ended:
                    raise ValueError("a frame ends once")
                ended = True
                outcome["abandon_at"] = after
            if kind == "fail":
                lines.append(f"w {LINE_END:03x}")
            elif kind == "lost":
                lines.append("l")
            elif kind == "stream":
                lines.append("x 20")
            # a table clear gives the frame up at once, at the same line
            elif kind == "size":
                lines.append("s {} {}".format(*event["size"]))
                outcome["size"] = tuple(event["size"])
                outcome["clear_at"], outcome["abandon_at"] = outcome["abandon_at"], None
            elif kind == "reset":
                lines.append("r 8")
                outcome["abandon_at"] = None
                outcome["reset"] = True
            elif kind == "mac":
                lines.append("m 6")
            elif kind == "channel":
                lines.append("c 40")
                outcome["clear_at"] = after
            elif kind == "hold":
                lines.append(f"H {HOLDS[event['hold']]} {event.get('target', 0)} {event.get('words', 0)}")
            elif kind == "release":
                lines.append(f"H {HOLDS[event['hold']]} -1 0")
            elif kind == "until":
                lines.append(f"U {event['until']} {event['target']} {event.get('delay', 0)}")
            elif kind == "pay_ready":
                lines.append(f"P {event['ready']}")
            elif kind == "pause":
                lines.append(f"h {event['clocks']}")
            else:
                raise ValueError(f"unknown event {kind}")
        return ended

    for y in range(height):
        for x in range(width + 2):
            if play(y, x):
                return lines, outcome
            if x < width:
                lines.append(f"w {PIXEL | int(luma[y, x]):03x}")
            elif x == width:
                lines.append(f"w {LINE_END | 1 | (2 if y == height - 1 else 0):03x}")
                if play(y, "end"):
                    return lines, outcome
                # Horizontal blanking, by default about what a 720p line leaves (3,300 samples
                # for 1,280), and never under 128 clocks, since a short line still carries the
                # codec's fixed cost per line.
                lines.append(f"h {blanking * max(width, 128)}")
    return lines, outcome


def register_arguments(params):
    """Testbench plusargs for the register fields, so the lane runs with the model's values."""
    fields = {"k1": params.k1, "k2": params.k2, "kbf": params.kbf, "vinit": params.vinit,
              "winit": params.winit, "q0": params.q[0], "q1": params.q[1], "q2": params.q[2],
              "a_gain": params.a, "f_frac": params.f}
    return " ".join(f"+{name}={value}" for name, value in fields.items())


def model_noise_variance(video):
    lane = Lane(video.shape[2], video.shape[1])
    return [lane.run_frame(frame).stats["nv"] for frame in video]


def build(name, out):
    case = CASES[name]
    width, height = case["size"]
    frames = case["frames"]
    events = {}
    for event in case.get("events", []):
        events.setdefault(event["frame"], []).append(event)
    bandwidth = case.get("bandwidth", {})
    blanking = 1

    def video_of(width, height):
        if case["scene"] == "flat":
            return np.array([np.full((height, width), level, dtype=np.uint8) for level in case["levels"]])
        return generate(case["scene"], width, height, frames)[0]

    videos = {}
    video = video_of(width, height)
    videos[f"{width}x{height}"] = video

    # A case meant for a wide NV is refused when its scene no longer gives one.
    noise = None
    if "nv_above" in case:
        noise = model_noise_variance(video)
        if max(noise) <= case["nv_above"]:
            raise ValueError(f"{name}: model NV per frame {noise} never exceeds {case['nv_above']}")

    program = []
    schedule = []
    lane_reset = False
    for index in range(frames):
        if index in bandwidth:
            program += ["q", "b {} {} {}".format(*bandwidth[index])]
        if case.get("settle"):
            program.append("q")
        blanking = case.get("blanking", {}).get(index, blanking)
        key = f"{width}x{height}"
        lines, outcome = frame_program(videos[key][index], events.get(index), blanking)
        program += lines
        schedule.append({"video": key, "index": index, "width": width, "height": height,
                         "abandon_at": outcome["abandon_at"], "clear_at": outcome["clear_at"],
                         "lane_reset_before": lane_reset, "cut_by_reset": outcome["reset"]})
        lane_reset = outcome["reset"]
        if outcome["size"] is not None:
            width, height = outcome["size"]
            key = f"{width}x{height}"
            if key not in videos:
                videos[key] = video_of(width, height)
    program.append("e")

    out.mkdir(parents=True, exist_ok=True)
    (out / "program.txt").write_text("\n".join(program) + "\n")
    for key, video in videos.items():
        np.save(out / f"video_{key}.npy", video)
    description = {"name": name, "lane": 1, "camera": 2, "first_size": list(case["size"]),
                   "throttled": case.get("throttled", []), "expect": case.get("expect", []),
                   "stall": case["stall"], "pay_stall": case["pay_stall"], "latency": case.get("latency", 4),
                   "command_delay": case.get("command_delay", 0),
                   "registers": register_arguments(Params()),
                   "frames": schedule}
    if noise is not None:
        description["model_nv"] = noise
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
        try:
            description = build(name, args.out / name)
        except ValueError as error:
            print(error)
            return 1
        noise = description.get("model_nv")
        print(f"{name}: {len(description['frames'])} frames" + (f", model NV {noise}" if noise else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
