#!/usr/bin/env python3
"""Compare a top-level testbench run with model/lane.py, camera by camera."""
import argparse
import copy
import dataclasses
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import codec  # noqa: E402
from model.lane import MASK_PAYLOAD, NO_LINE, STATISTICS_PAYLOAD, Lane, mask_payload, statistics_payload  # noqa: E402
from model.params import Params  # noqa: E402
from tests.lane.check_lane import STATISTICS_FIELDS, Mismatch, compare_words  # noqa: E402

LANES = 4
A_MATCH, A_MODEL, A_THRESHOLD, A_ADAPT = 0x0020, 0x0021, 0x0022, 0x0023
# RX_CONTROL of each camera after reset: enabled, 2.0 ms timeout (interface.rst)
RX_CONTROL_RESET = 0x0B000001


def parameter_words(params):
    """MATCH, MODEL, THRESHOLD and ADAPT as they hold the given parameters."""
    return {A_MATCH: params.k2 << 8 | params.k1,
            A_MODEL: params.winit << 16 | params.vinit << 8 | params.kbf,
            A_THRESHOLD: params.q[2] << 16 | params.q[1] << 8 | params.q[0],
            A_ADAPT: params.f << 8 | params.a}


def parameters_from(words):
    """The model parameters that the four lane parameter registers hold."""
    return Params(k1=words[A_MATCH] & 0xFF, k2=words[A_MATCH] >> 8 & 0xFF, kbf=words[A_MODEL] & 0x3F,
                  vinit=words[A_MODEL] >> 8 & 0x3F, winit=words[A_MODEL] >> 16 & 0x3F,
                  q=tuple(words[A_THRESHOLD] >> shift & 0xFF for shift in (0, 8, 16)),
                  a=words[A_ADAPT] & 0xFF, f=words[A_ADAPT] >> 8 & 0xFF)


def read_reset_values(path):
    """Register values read after reset, and the receive error counts read once the cameras ran."""
    reset, start = {}, {}
    for line in read_lines(path):
        fields = line.split()
        if fields[0] == "reset" and len(fields) == 3:
            reset[int(fields[1], 16)] = int(fields[2], 16)
        elif fields[0] == "start" and len(fields) == 4:
            start[int(fields[1])] = int(fields[3])
        else:
            raise Mismatch(f"unparsed line {line!r} in {path.name}")
    missing = [address for address in parameter_words(Params()) if address not in reset]
    if missing or sorted(start) != list(range(LANES)):
        raise Mismatch(f"{path.name} lacks registers {missing} or the receive error counts")
    return reset, start


def read_lines(path):
    if not path.is_file():
        raise Mismatch(f"missing {path.name}")
    return path.read_text().splitlines()


def read_payloads(path):
    payloads = []
    for line in read_lines(path):
        fields = line.split()
        if not fields or fields[0] != "p" or len(fields) < 3:
            raise Mismatch(f"unparsed payload line {line[:60]!r}")
        payloads.append((int(fields[1]), [int(word, 16) for word in fields[2:]]))
    return payloads


def read_events(path):
    events = []
    for line in read_lines(path):
        fields = line.split()
        if len(fields) < 2:
            raise Mismatch(f"unparsed event line {line!r}")
        events.append((int(fields[0]), fields[1], fields[2:]))
    return events


def read_registers(path):
    registers = {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) != 4 or fields[0] != "r":
            raise Mismatch(f"unparsed register line {line!r}")
        registers[(fields[1], fields[2])] = int(fields[3])
    return registers


def read_dump(path):
    tables = {k: {} for k in range(LANES)}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) < 6 or fields[0] != "t":
            raise Mismatch(f"unparsed dump line {line[:60]!r}")
        lane, number, valid, raw, count = (int(value) for value in fields[1:6])
        words = np.array([int(word, 16) for word in fields[6:]], dtype=np.uint32)
        tables[lane][number] = (bool(valid), bool(raw), count, words)
    return tables


def place(timing, width, line, column):
    """Sample index within a camera frame, as the camera model counts it."""
    return (timing["vstart"] + line) * timing["htotal"] + timing["htotal"] - width + column


def scheduled_abandon(timing, width, height, check_lines, first_lost, last_lost):
    """First line of a frame that samples first_lost to last_lost make fail, None when none does."""
    for line in range(height):
        window = (place(timing, width, line, -4), place(timing, width, line, width + 3))
        if first_lost <= window[1] and last_lost >= window[0]:
            return line
        if check_lines and line + 1 < height:
            numbers = (place(timing, width, line, width + 4), place(timing, width, line, width + 5))
            if first_lost <= numbers[1] and last_lost >= numbers[0]:
                return line + 1
    return None


class Camera:
    """What the run did to one camera and its lane."""

    def __init__(self, index, case, directory, events, payloads):
        self.index = index
        self.setup = case["cameras"][index]
        self.width, self.height = self.setup["width"], self.setup["height"]
        self.timing = case["timing"]
        frames = np.fromfile(directory / f"cam{index}" / "frames.u8", dtype=np.uint8)
        count = self.setup["frames"]
        if frames.size != count * self.width * self.height:
            raise Mismatch(f"camera {index}: frames.u8 holds {frames.size} bytes")
        self.frames = frames.reshape(count, self.height, self.width)
        self.starts = [(time, int(args[1])) for time, kind, args in events
                       if kind == "start" and int(args[0]) == index]
        self.downs = [(time, args[0], int(args[3])) for time, kind, args in events
                      if kind == "down" and args[0] in ("stream", "dma") and int(args[1]) == index]
        self.resets = [(time, args[0]) for time, kind, args in events
                       if kind == "reset_start" and self.owns(args[0], int(args[1]))]
        self.payloads = []
        for time, words in payloads:
            if not words:
                raise Mismatch("empty payload")
            lane = (words[0] >> 20) & 3
            if lane == index:
                camera = (words[0] >> 16) & 15
                if camera != index:
                    raise Mismatch(f"lane {index} payload names camera {camera}")
                self.check_form(time, words)
                self.payloads.append((time, words))

    def check_form(self, time, words):
        """A payload must look like one of its kind before its contents are compared."""
        kind = words[0] >> 24
        if (words[0] & 0xFFFF) != 4 * len(words):
            raise Mismatch(f"lane {self.index} payload at {time} ns: length field {words[0] & 0xFFFF}, "
                           f"{4 * len(words)} bytes received")
        if kind == MASK_PAYLOAD:
            line, columns = words[1] & 0xFFFF, words[2]
            if line >= self.height or columns != self.width or len(words) != 3 + -(-self.width // 32):
                raise Mismatch(f"lane {self.index} payload at {time} ns is not a mask line of this frame "
                               f"size: words {' '.join(f'{word:08x}' for word in words[:4])}")
        elif kind != STATISTICS_PAYLOAD:
            raise Mismatch(f"lane {self.index} payload at {time} ns has type {kind}")

    def owns(self, kind, unit):
        return kind == "mac" or unit == self.index

    def abandon_for(self, camera_frame, check_lines):
        """Line at which the applied dropouts and unplug abandon this camera frame."""
        applied = self.setup["applied"]
        lines = []
        for dropout in applied["dropouts"]:
            if dropout["frame"] == camera_frame:
                first = place(self.timing, self.width, dropout["line"], dropout["column"])
                lines.append(scheduled_abandon(self.timing, self.width, self.height, check_lines,
                                               first, first + dropout["length"] - 1))
        unplug = applied["unplug"]
        if unplug and unplug["frame"] == camera_frame:
            first = place(self.timing, self.width, unplug["line"], unplug["column"])
            lines.append(scheduled_abandon(self.timing, self.width, self.height, check_lines, first, 1 << 40))
        lines = [line for line in lines if line is not None]
        return min(lines) if lines else None


def check_camera(camera, params, registers, tables, corrupt, notes, writes=()):
    k = camera.index
    label_lane = f"lane {k}"
    mac_windows = []
    for time, kind in camera.resets:
        if kind == "mac":
            mac_windows.append(time)
    lane = None
    position = 0
    completed = {"done": 0, "abandoned": 0}
    payloads = camera.payloads
    table_clear_next = False

    if not camera.starts:
        raise Mismatch(f"{label_lane}: no frame was started")

    def mac_lost(start, end):
        """A MAC reset between start and end may lose payloads sent then."""
        return any(start - 20_000 <= time <= end + 20_000 for time in mac_windows)

    lane_windows = [time for time, kind in camera.resets if kind == "lane"]

    def lane_lost(end):
        """A reset of this lane soon after a frame may lose its newest payloads, still queued then."""
        return any(end <= time <= end + 20_000 for time in lane_windows)

    for number, (start_time, camera_frame) in enumerate(camera.starts):
        end_time = camera.starts[number + 1][0] if number + 1 < len(camera.starts) else 1 << 62
        resets = [kind for time, kind in camera.resets if start_time <= time < end_time]
        if lane is None or any(kind == "lane" for time, kind in camera.resets
                               if (camera.starts[number - 1][0] if number else 0) <= time < start_time):
            if lane is not None:
                completed = {"done": 0, "abandoned": 0}
            lane = Lane(camera.width, camera.height, params)
            table_clear_next = False
        table_clear = table_clear_next
        table_clear_next = False
        # a lane takes register values at its frame start
        for time, address, value in writes:
            if time < start_time and address == A_THRESHOLD:
                levels = tuple(value >> shift & 0xFF for shift in (0, 8, 16))
                lane.params = dataclasses.replace(lane.params, q=levels)
        frame_number = lane.frames_started % 65536
        luma = camera.frames[camera_frame % len(camera.frames)]
        label = f"{label_lane} frame {frame_number} (camera frame {camera_frame})"
        lossy = mac_lost(start_time, end_time)
        tail_lost = lane_lost(end_time)

        # masks of this frame, then its statistics
        taken = []
        while position < len(payloads) and payloads[position][1][0] >> 24 == MASK_PAYLOAD \
                and payloads[position][1][1] >> 16 == frame_number:
            taken.append(payloads[position][1])
            position += 1
        statistics = None
        if position < len(payloads) and payloads[position][1][0] >> 24 == STATISTICS_PAYLOAD \
                and payloads[position][1][1] >> 16 == frame_number:
            statistics = payloads[position][1]
            position += 1

        if "lane" in resets:
            # Cut by a lane reset: the payloads queued at the reset are lost
            # and the one being written is never sent, so what arrived is a
            # prefix of the frame's mask lines.
            model = copy.deepcopy(lane).run_frame(luma, table_clear=table_clear).masks
            got_lines = [words[1] & 0xFFFF for words in taken]
            if got_lines != sorted(model)[:len(got_lines)]:
                raise Mismatch(f"{label}: mask lines {got_lines} before the lane reset are not the first "
                               f"lines of the frame")
            for words in taken:
                line = words[1] & 0xFFFF
                compare_words(f"{label} mask line {line} before the lane reset", words,
                              mask_payload(frame_number, line, 0, model[line], k, k))
            if statistics is not None:
                raise Mismatch(f"{label}: statistics sent for a frame cut by a lane reset")
            notes.append(f"{label}: cut by a lane reset after {len(taken)} masks")
            continue

        # the line at which the frame is abandoned, from the applied events
        abandon_at = camera.abandon_for(camera_frame, True)
        # A receiver reset abandons the frame at the line in progress, and a
        # channel reset also clears the line table there (the model's clear_at).
        # A channel reset between frames clears the table before the next one.
        clear_at = None
        downs = [(kind, lines) for time, kind, lines in camera.downs if start_time <= time < end_time]
        if "receiver" in resets and downs and downs[0][1] < camera.height:
            abandon_at = downs[0][1] if abandon_at is None else min(abandon_at, downs[0][1])
        if "sdram" in resets:
            lines = [lines for kind, lines in downs if kind == "dma"]
            if lines and lines[0] < camera.height:
                clear_at = lines[0] if abandon_at is None else min(abandon_at, lines[0])
                abandon_at = None
            else:
                table_clear_next = True

        if statistics is None:
            if number + 1 == len(camera.starts) and position == len(payloads) and not taken:
                raise Mismatch(f"{label}: the last frame sent nothing")
            if not lossy and not tail_lost:
                raise Mismatch(f"{label}: no statistics payload after {len(taken)} mask lines")
            skip_from = None
        else:
            if len(statistics) != 11:
                raise Mismatch(f"{label}: statistics payload of {len(statistics)} words")
            first_skipped = statistics[10] >> 16
            skip_from = None if first_skipped == NO_LINE else first_skipped
            if skip_from is not None:
                if not camera.setup["throttled"]:
                    raise Mismatch(f"{label}: write-back skipped from line {skip_from} at full bandwidth")
                if skip_from < lane.decisions.resume or skip_from >= camera.height:
                    raise Mismatch(f"{label}: first skipped line {skip_from} below the resume line "
                                   f"{lane.decisions.resume} or outside the frame")

        result = lane.run_frame(luma, skip_from=skip_from, abandon_at=abandon_at, table_clear=table_clear,
                                clear_at=clear_at)
        expected_lines = sorted(result.masks)
        got_lines = [words[1] & 0xFFFF for words in taken]
        if got_lines != [line for line in expected_lines if line in got_lines]:
            raise Mismatch(f"{label}: mask lines {got_lines} out of order or unexpected, expected {expected_lines}")
        if len(got_lines) != len(expected_lines) and not lossy:
            # a lane reset loses only the newest payloads, the statistics first
            if not tail_lost or statistics is not None or got_lines != expected_lines[:len(got_lines)]:
                raise Mismatch(f"{label}: mask lines {got_lines}, expected {expected_lines}")
        for words, line in zip(taken, got_lines):
            want = mask_payload(frame_number, line, 0, result.masks[line], k, k)
            if corrupt and len(words) > 3:
                words = list(words)
                words[3] ^= 1 << 29
                corrupt = False
            compare_words(f"{label} mask line {line}", words, want)
        if statistics is not None:
            compare_words(f"{label} statistics", statistics, statistics_payload(result.stats, k, k),
                          STATISTICS_FIELDS)
        stats = result.stats
        completed["abandoned" if stats["abandoned"] else "done"] += 1
        notes.append(f"{label}: {len(taken)} masks, T {stats['threshold_used']}, fg {stats['foreground']}, "
                     f"raw {stats['lines_raw']}, learned {stats['lines_learned']}, skipped {stats['lines_skipped']}"
                     + (f", abandoned at {abandon_at}" if abandon_at is not None else "")
                     + (f", table cleared at {clear_at}" if clear_at is not None else "")
                     + (", table cleared" if table_clear else "")
                     + ("" if len(got_lines) == len(expected_lines) else
                        f", {len(expected_lines) - len(got_lines)} masks lost to a reset")
                     + ("" if statistics is not None else ", statistics lost to a reset"))

    if position != len(payloads):
        time, words = payloads[position]
        raise Mismatch(f"{label_lane}: {len(payloads) - position} payloads left over, the first at {time} ns "
                       f"(type {words[0] >> 24}, frame {words[1] >> 16})")

    # line table and slots against the model's store
    table = tables[k]
    store = lane.store
    for line in range(camera.height):
        if line not in table:
            raise Mismatch(f"{label_lane}: dump lacks line {line}")
        valid, raw, count, words = table[line]
        if valid != bool(store.valid[line]):
            raise Mismatch(f"{label_lane} line {line}: table valid {valid}, model {bool(store.valid[line])}")
        if not valid:
            continue
        if raw != bool(store.raw[line]) or count != int(store.count[line]):
            raise Mismatch(f"{label_lane} line {line}: table raw {raw} count {count}, model raw "
                           f"{bool(store.raw[line])} count {int(store.count[line])}")
        compare_words(f"{label_lane} slot of line {line}", words, store.slots[line][:count])
        decoded = codec.load_line(raw, words, camera.width)
        if not np.array_equal(decoded, store.state(line)):
            raise Mismatch(f"{label_lane} line {line}: decoded slot differs from the model's state")
    valid_lines = int(sum(1 for line in range(camera.height) if table[line][0]))

    # status registers
    def register(name):
        if (str(k), name) not in registers:
            raise Mismatch(f"registers.txt lacks {name} of lane {k}")
        return registers[(str(k), name)]

    want = {"FRAMES": completed["done"], "ABANDONED": completed["abandoned"],
            "LINES_SKIPPED": lane.counters["skipped"], "LINES_PASSED": lane.counters["passed"],
            "LINES_RAW": lane.counters["raw"], "THRESHOLD_NOW": lane.params.q[lane.decisions.t_index]}
    for name, value in want.items():
        if register(name) != value:
            raise Mismatch(f"{label_lane}: {name} reads {register(name)}, model {value}")
    words, busy = register("DMA_WORDS"), register("DMA_BUSY")
    written = sum(int(store.count[line]) for line in range(camera.height) if store.valid[line])
    if words < written or busy < words:
        raise Mismatch(f"{label_lane}: DMA_WORDS {words} and DMA_BUSY {busy} against {written} stored words")
    notes.append(f"{label_lane}: table {valid_lines} of {camera.height} lines valid and equal to the model, "
                 f"registers equal, DMA {words} words in {busy} clocks")


def check_receive_errors(cameras, registers, start_values, events):
    for camera in cameras:
        k = camera.index
        applied = camera.setup["applied"]
        started = set(frame for _, frame in camera.starts)
        # a dropout fails one line of a frame that was started, and the end of
        # the run stops every camera clock for good
        failed = sum(1 for dropout in applied["dropouts"]
                     if dropout["frame"] in started
                     and camera.abandon_for(dropout["frame"], True) is not None)
        timeouts = (1 if applied["unplug"] else 0) + 1
        # a receiver reset clears the counters, after the count taken at the start
        cleared = any(kind == "receiver" for _, kind in camera.resets)
        value = registers[(str(k), "RX_ERRORS")] - (0 if cleared else start_values[k])
        got = (value >> 16, value & 0xFFFF)
        if got != (timeouts, failed):
            raise Mismatch(f"camera {k}: RX_ERRORS counted {got[0]} timeouts and {got[1]} failed lines, "
                           f"expected {timeouts} and {failed}")


def check(directory, corrupt=False):
    case = json.loads((directory / "case.json").read_text())
    events = read_events(directory / "events.txt")
    payloads = read_payloads(directory / "payloads.txt")
    registers = read_registers(directory / "registers.txt")
    tables = read_dump(directory / "dump.txt")
    reset_values, start_values = read_reset_values(directory / "reset_values.txt")
    params = parameters_from(reset_values)

    notes = []
    cameras = [Camera(k, case, directory, events, payloads) for k in range(LANES)]
    if sum(len(camera.payloads) for camera in cameras) != len(payloads):
        raise Mismatch("a payload names no lane")
    writes = [(time, int(args[0], 16), int(args[1], 16)) for time, kind, args in events if kind == "register_write"]
    for camera in cameras:
        check_camera(camera, params, registers, tables, corrupt and camera.index == 0, notes, writes)
    check_receive_errors(cameras, registers, start_values, events)

    mac_reset = any(kind == "reset_start" and args[0] == "mac" for _, kind, args in events)
    sent, phy = registers[("-", "TX_FRAMES")], registers[("-", "PHY_FRAMES")]
    if not mac_reset and (sent != phy or phy != len(payloads)):
        raise Mismatch(f"TX_FRAMES {sent}, PHY frames {phy}, captured payloads {len(payloads)}")
    # one frame at most is on the wire when a lane or MAC reset starts
    cutting = sum(kind == "reset_start" and args[0] in ("lane", "mac") for _, kind, args in events)
    if registers[("-", "PHY_ABORTED")] > cutting:
        raise Mismatch(f"{registers[('-', 'PHY_ABORTED')]} cut frames for {cutting} lane and MAC resets")
    if registers[("-", "TX_DROPPED")] != 0:
        raise Mismatch(f"TX_DROPPED reads {registers[('-', 'TX_DROPPED')]} with transmit enabled throughout")
    # Checked last, so that a failure here still shows every check above passed.
    # A MAC reset clears these counters (mac_regs.rst), and the testbench sends
    # the same three frames again after each one.
    sets = sum(kind == "rx_frames_sent" for _, kind, _ in events)
    if sets != 1 + sum(kind == "reset_done" and args[0] == "mac" for _, kind, args in events):
        raise Mismatch(f"{sets} sets of receive frames sent, one at the start and one after each MAC reset expected")
    received = (registers[("-", "RX_FRAMES")], registers[("-", "RX_ERRORS")])
    if received != (2, 1):
        notes.append(f"{len(payloads)} payloads, all accounted for")
        raise Mismatch("\n".join(notes) + f"\nRX_FRAMES and RX_ERRORS read {received}, the testbench sent two "
                       f"good frames and a bad one" + (" after the last MAC reset" if mac_reset else ""))
    notes.append(f"{len(payloads)} payloads, all accounted for")
    return notes


def check_reset_values(directory):
    """The lane parameters reset to the model's defaults, and RX_CONTROL as interface.rst gives it."""
    seen, _ = read_reset_values(directory / "reset_values.txt")
    want = parameter_words(Params())
    want.update({0x0101 + 0x20 * k: RX_CONTROL_RESET for k in range(LANES)})
    problems = [f"0x{address:04x} reads 0x{seen.get(address, -1):08x}, specified 0x{value:08x}"
                for address, value in want.items() if seen.get(address) != value]
    if problems:
        raise Mismatch("register reset values: " + "; ".join(problems))
    return [f"{len(want)} register reset values as specified"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path)
    parser.add_argument("--corrupt", action="store_true", help="flip one captured mask bit first")
    parser.add_argument("--reset-values", action="store_true", help="check only the register reset values")
    args = parser.parse_args()
    try:
        notes = check_reset_values(args.run) if args.reset_values else check(args.run, args.corrupt)
    except (Mismatch, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL {args.run.name}: {error}")
        return 1
    for note in notes:
        print(f"  {note}")
    print(f"PASS {args.run.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
