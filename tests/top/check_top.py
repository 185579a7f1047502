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

from model.lane import MASK_PAYLOAD, NO_LINE, STATISTICS_PAYLOAD, Lane, mask_payload, statistics_payload  # noqa: E402
from model.params import Params  # noqa: E402
from model.split import Pair  # noqa: E402
from tests.lane.check_lane import STATISTICS_FIELDS, Mismatch, check_store, compare_words  # noqa: E402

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
        # DROPPED counts from the lane's release after the last board reset
        boards = [time for time, kind, args in events if kind == "reset_start" and args[0] == "board"]
        released = 0
        if boards:
            released = min((time for time, kind, args in events if kind == "release" and args[:2] == ["lane", str(index)]
                            and time > boards[-1]), default=1 << 62)
        self.starts_down = sum(1 for time, kind, args in events
                               if kind == "start_down" and int(args[0]) == index and time >= released)
        self.payloads_cut = sum(1 for time, kind, args in events
                                if kind == "payload_cut" and int(args[0]) == index and time >= released)
        self.size_writes = [(time, int(args[2])) for time, kind, args in events
                            if kind == "frame_size_write" and int(args[0]) == index]
        self.downs = [(time, args[0], int(args[3])) for time, kind, args in events
                      if kind == "down" and args[0] in ("stream", "dma") and int(args[1]) == index]
        self.resets = [(time, args[0]) for time, kind, args in events
                       if kind == "reset_start" and self.owns(args[0], int(args[1]))]
        self.payloads = []
        for time, words in payloads:
            if not words:
                raise Mismatch("empty payload")
            if self.takes(words):
                camera = (words[0] >> 16) & 15
                if camera != index:
                    raise Mismatch(f"lane {(words[0] >> 20) & 3} payload names camera {camera}")
                self.check_form(time, words)
                self.payloads.append((time, words))

    def takes(self, words):
        return (words[0] >> 20) & 3 == self.index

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
        return kind in ("mac", "board") or unit == self.index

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


class PairCamera(Camera):
    """A dual1080 camera and the two lanes of its pair, the left lane's frame starts standing for both."""

    def __init__(self, index, case, directory, events, payloads):
        self.lanes = (index, index + 1)
        self.half = case["cameras"][index]["width"] // 2
        super().__init__(index, case, directory, events, payloads)
        lane_starts = [[(time, int(args[1])) for time, kind, args in events
                        if kind == "start" and int(args[0]) == lane] for lane in self.lanes]
        if [frame for _, frame in lane_starts[0]] != [frame for _, frame in lane_starts[1]]:
            raise Mismatch(f"pair {index}: the left lane started camera frames {[f for _, f in lane_starts[0]]}, "
                           f"the right lane {[f for _, f in lane_starts[1]]}")
        self.starts = lane_starts[0]
        self.downs = [(time, args[0], int(args[3])) for time, kind, args in events
                      if kind == "down" and args[0] in ("stream", "dma") and int(args[1]) in self.lanes]
        self.size_writes = [(time, int(args[2])) for time, kind, args in events
                            if kind == "size_write" and int(args[0]) == index]
        self.side_payloads = [[(time, words) for time, words in self.payloads if (words[0] >> 20) & 3 == lane]
                              for lane in self.lanes]

    def lane_of(self, words):
        return (words[0] >> 20) & 3

    def takes(self, words):
        return self.lane_of(words) in self.lanes

    def owns(self, kind, unit):
        if kind == "receiver":
            return unit == self.index
        return kind in ("mac", "board") or unit in self.lanes

    def check_form(self, time, words):
        kind, lane = words[0] >> 24, self.lane_of(words)
        side = lane - self.index
        if (words[0] & 0xFFFF) != 4 * len(words):
            raise Mismatch(f"lane {lane} payload at {time} ns: length field {words[0] & 0xFFFF}, "
                           f"{4 * len(words)} bytes received")
        if kind == MASK_PAYLOAD:
            line, first, columns = words[1] & 0xFFFF, words[2] >> 16, words[2] & 0xFFFF
            if line >= self.height or first != side * self.half or columns != self.half \
                    or len(words) != 3 + -(-self.half // 32):
                raise Mismatch(f"lane {lane} payload at {time} ns is not a half mask line of this frame "
                               f"size: words {' '.join(f'{word:08x}' for word in words[:4])}")
        elif kind == STATISTICS_PAYLOAD:
            if side != 0:
                raise Mismatch(f"right lane {lane} sent a statistics payload at {time} ns")
        else:
            raise Mismatch(f"lane {lane} payload at {time} ns has type {kind}")


def check_pair_camera(camera, params, registers, tables, corrupt, notes, writes=()):
    """check_camera for the two lanes of a dual1080 pair against model/split.py."""
    k = camera.index
    lanes = camera.lanes
    label_pair = f"pair {k} (lanes {lanes[0]} and {lanes[1]})"
    mac_windows = [time for time, kind in camera.resets if kind == "mac"]
    lane_windows = [time for time, kind in camera.resets if kind in ("lane", "lane_payload")]
    pair = None
    position = [0, 0]
    completed = {"done": 0, "abandoned": 0}
    raw_lines = [0, 0]
    payloads = camera.side_payloads
    table_clear_next = False

    if not camera.starts:
        raise Mismatch(f"{label_pair}: no frame was started")

    def mac_lost(start, end):
        return any(start - 20_000 <= time <= end + 20_000 for time in mac_windows)

    def lane_lost(end):
        return any(end <= time <= end + 20_000 for time in lane_windows)

    def take(side, frame_number):
        """Mask payloads of one side for a frame, then the left lane's statistics."""
        taken = []
        items = payloads[side]
        # The right lane sends no statistics, so after a lane reset the next
        # frame with the same number is told apart by its lines starting again.
        while position[side] < len(items) and items[position[side]][1][0] >> 24 == MASK_PAYLOAD \
                and items[position[side]][1][1] >> 16 == frame_number \
                and (not taken or items[position[side]][1][1] & 0xFFFF > taken[-1][1] & 0xFFFF):
            taken.append(items[position[side]][1])
            position[side] += 1
        statistics = None
        if side == 0 and position[0] < len(items) and items[position[0]][1][0] >> 24 == STATISTICS_PAYLOAD \
                and items[position[0]][1][1] >> 16 == frame_number:
            statistics = items[position[0]][1]
            position[0] += 1
        return taken, statistics

    for number, (start_time, camera_frame) in enumerate(camera.starts):
        end_time = camera.starts[number + 1][0] if number + 1 < len(camera.starts) else 1 << 62
        before_start = camera.starts[number - 1][0] if number else 0
        resets = [kind for time, kind in camera.resets if start_time <= time < end_time]
        # a reset of either lane resets the pair
        if pair is None or any(kind in ("lane", "lane_payload") for time, kind in camera.resets
                               if before_start <= time < start_time):
            if pair is not None:
                completed = {"done": 0, "abandoned": 0}
                raw_lines = [0, 0]
            pair = Pair(camera.width, camera.height, params)
            table_clear_next = False
        table_clear = table_clear_next or any(before_start <= time < start_time for time, _ in camera.size_writes)
        table_clear_next = False
        for time, address, value in writes:
            if time < start_time and address == A_THRESHOLD:
                levels = tuple(value >> shift & 0xFF for shift in (0, 8, 16))
                pair.params = dataclasses.replace(pair.params, q=levels)
        frame_number = pair.frames_started % 65536
        luma = camera.frames[camera_frame % len(camera.frames)]
        label = f"{label_pair} frame {frame_number} (camera frame {camera_frame})"
        lossy = mac_lost(start_time, end_time)
        tail_lost = lane_lost(end_time)
        sides = [take(side, frame_number) for side in range(2)]
        statistics = sides[0][1]

        if any(kind in ("lane", "lane_payload") for kind in resets):
            model = copy.deepcopy(pair).run_frame(luma, table_clear=table_clear).lane_masks
            for side, (taken, _) in enumerate(sides):
                got_lines = [words[1] & 0xFFFF for words in taken]
                if got_lines != sorted(model[side])[:len(got_lines)]:
                    raise Mismatch(f"{label}: lane {lanes[side]} mask lines {got_lines} before the lane reset "
                                   f"are not the first lines of the frame")
                for words in taken:
                    line = words[1] & 0xFFFF
                    compare_words(f"{label} lane {lanes[side]} mask line {line} before the lane reset", words,
                                  mask_payload(frame_number, line, side * camera.half, model[side][line],
                                               lanes[side], k))
            if statistics is not None:
                raise Mismatch(f"{label}: statistics sent for a frame cut by a lane reset")
            notes.append(f"{label}: cut by a lane reset after {len(sides[0][0])} and {len(sides[1][0])} masks")
            continue

        # where the frame is given up: camera events, a receiver reset, a
        # channel reset of either side or a FRAME_SIZE write
        abandon_at = camera.abandon_for(camera_frame, True)
        clear_at = None
        downs = [(kind, lines) for time, kind, lines in camera.downs if start_time <= time < end_time]
        if "receiver" in resets:
            lines = [lines for kind, lines in downs if kind == "stream"]
            if lines and lines[0] < camera.height:
                abandon_at = lines[0] if abandon_at is None else min(abandon_at, lines[0])
        clears = []
        if "sdram" in resets:
            lines = [lines for kind, lines in downs if kind == "dma"]
            if lines and lines[0] < camera.height:
                clears.append(lines[0])
            else:
                table_clear_next = True
        for time, lines in camera.size_writes:
            if start_time <= time < end_time:
                if lines < camera.height:
                    clears.append(lines)
                else:
                    table_clear_next = True
        if clears:
            clear_at = min(clears) if abandon_at is None else min(abandon_at, *clears)
            abandon_at = None

        if statistics is None:
            if number + 1 == len(camera.starts) and not any(taken for taken, _ in sides) \
                    and all(position[side] == len(payloads[side]) for side in range(2)):
                raise Mismatch(f"{label}: the last frame sent nothing")
            if not lossy and not tail_lost:
                raise Mismatch(f"{label}: no statistics payload after {len(sides[0][0])} left mask lines")
            skip_from = None
        else:
            if len(statistics) != 11:
                raise Mismatch(f"{label}: statistics payload of {len(statistics)} words")
            first_skipped = statistics[10] >> 16
            skip_from = None if first_skipped == NO_LINE else first_skipped
            if skip_from is not None:
                # The pair decides a line once the right lane holds it, a line
                # after the left lane. When a channel drops at line L, line
                # L - 2 is still undecided and is skipped.
                dropped = clear_at is not None and clear_at - 2 <= skip_from < clear_at
                if not camera.setup["throttled"] and not dropped:
                    raise Mismatch(f"{label}: write-back skipped from line {skip_from} at full bandwidth")
                if skip_from < pair.decisions.resume and not dropped or skip_from >= camera.height:
                    raise Mismatch(f"{label}: first skipped line {skip_from} below the resume line "
                                   f"{pair.decisions.resume} or outside the frame")

        result = pair.run_frame(luma, skip_from=skip_from, abandon_at=abandon_at, table_clear=table_clear,
                                clear_at=clear_at)
        for side in range(2):
            raw_lines[side] += sum(bool(pair.stores[side].raw[line]) for line in result.written)
        counts = []
        for side, (taken, _) in enumerate(sides):
            lane = lanes[side]
            expected_lines = sorted(result.lane_masks[side])
            got_lines = [words[1] & 0xFFFF for words in taken]
            if got_lines != [line for line in expected_lines if line in got_lines]:
                raise Mismatch(f"{label}: lane {lane} mask lines {got_lines} out of order or unexpected, "
                               f"expected {expected_lines}")
            if len(got_lines) != len(expected_lines) and not lossy:
                if not tail_lost or statistics is not None or got_lines != expected_lines[:len(got_lines)]:
                    raise Mismatch(f"{label}: lane {lane} mask lines {got_lines}, expected {expected_lines}")
            for words, line in zip(taken, got_lines):
                want = mask_payload(frame_number, line, side * camera.half, result.lane_masks[side][line], lane, k)
                if corrupt and len(words) > 3:
                    words = list(words)
                    words[3] ^= 1 << 29
                    corrupt = False
                compare_words(f"{label} lane {lane} mask line {line}", words, want)
            counts.append(f"{len(got_lines)}/{len(expected_lines)}")
        if statistics is not None:
            compare_words(f"{label} statistics", statistics, statistics_payload(result.stats, k, k),
                          STATISTICS_FIELDS)
        stats = result.stats
        completed["abandoned" if stats["abandoned"] else "done"] += 1
        notes.append(f"{label}: masks {' and '.join(counts)}, T {stats['threshold_used']}, "
                     f"fg {stats['foreground']}, raw {stats['lines_raw']}, learned {stats['lines_learned']}, "
                     f"skipped {stats['lines_skipped']}"
                     + (f" from {skip_from}" if skip_from is not None else "")
                     + (f", abandoned at {abandon_at}" if abandon_at is not None else "")
                     + (f", table cleared at {clear_at}" if clear_at is not None else "")
                     + (", table cleared" if table_clear else "")
                     + ("" if statistics is not None else ", statistics lost to a reset"))

    for side in range(2):
        if position[side] != len(payloads[side]):
            time, words = payloads[side][position[side]]
            raise Mismatch(f"{label_pair}: lane {lanes[side]} has {len(payloads[side]) - position[side]} payloads "
                           f"left over, the first at {time} ns (type {words[0] >> 24}, frame {words[1] >> 16})")

    # both line tables and every slot against the model's stores, seam columns included
    for side, lane in enumerate(lanes):
        check_store(f"lane {lane}", tables[lane], pair.stores[side], camera.height, camera.half)

    # The lane counters of both lanes hold the pair's decisions, and each
    # lane counts the raw lines of its own half.
    for side, lane in enumerate(lanes):
        def register(name):
            if (str(lane), name) not in registers:
                raise Mismatch(f"registers.txt lacks {name} of lane {lane}")
            return registers[(str(lane), name)]

        want = {"FRAMES": completed["done"], "ABANDONED": completed["abandoned"],
                "LINES_SKIPPED": pair.counters["skipped"], "LINES_PASSED": pair.counters["passed"],
                "LINES_RAW": raw_lines[side], "THRESHOLD_NOW": pair.params.q[pair.decisions.t_index]}
        for name, value in want.items():
            if register(name) != value:
                raise Mismatch(f"lane {lane}: {name} reads {register(name)}, model {value}")
        store = pair.stores[side]
        words, busy = register("DMA_WORDS"), register("DMA_BUSY")
        written = sum(int(store.count[line]) for line in range(camera.height) if store.valid[line])
        if words < written or busy < words:
            raise Mismatch(f"lane {lane}: DMA_WORDS {words} and DMA_BUSY {busy} against {written} stored words")
    valid_lines = int(pair.stores[0].valid.sum())
    notes.append(f"{label_pair}: both tables {valid_lines} of {camera.height} lines valid and equal to the model, "
                 f"registers equal")


def check_camera(camera, params, registers, tables, corrupt, notes, writes=()):
    k = camera.index
    label_lane = f"lane {k}"
    mac_windows = []
    for time, kind in camera.resets:
        if kind in ("mac", "board"):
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

    lane_windows = [time for time, kind in camera.resets if kind in ("lane", "board")]

    def lane_lost(end):
        """A reset of this lane soon after a frame may lose its newest payloads, still queued then."""
        return any(end <= time <= end + 20_000 for time in lane_windows)

    for number, (start_time, camera_frame) in enumerate(camera.starts):
        end_time = camera.starts[number + 1][0] if number + 1 < len(camera.starts) else 1 << 62
        resets = [kind for time, kind in camera.resets if start_time <= time < end_time]
        if lane is None or any(kind in ("lane", "board") for time, kind in camera.resets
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
        lane.params = apply_parameter_writes(lane.params, writes, start_time)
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

        # a board reset after the frame's last line end leaves the frame whole
        # apart from the payloads still queued
        board_cut = "board" in resets and any(kind == "stream" and lines < camera.height
                                              for time, kind, lines in camera.downs
                                              if start_time <= time < end_time)
        if "lane" in resets or board_cut:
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
        # writes after a board reset set up the next lane
        board_time = min([time for time, kind in camera.resets if kind == "board" and start_time <= time < end_time],
                         default=end_time)
        for time, lines in camera.size_writes:
            if start_time <= time < board_time:
                clear_at = lines if abandon_at is None else min(abandon_at, lines)
                abandon_at = None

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
                # a line decided after a table clear in the frame is skipped
                dropped = clear_at is not None and clear_at - 2 <= skip_from < clear_at
                if not camera.setup["throttled"] and not dropped:
                    raise Mismatch(f"{label}: write-back skipped from line {skip_from} at full bandwidth")
                if skip_from < lane.decisions.resume and not dropped or skip_from >= camera.height:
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
    check_store(label_lane, table, store, camera.height, camera.width)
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
    # DROPPED, from the frame starts taken with the channel down and the
    # payloads cut by a FIFO reset that the testbench saw at the ports
    down, cut = camera.starts_down, camera.payloads_cut
    if register("DROPPED") != (down << 16) | cut:
        raise Mismatch(f"{label_lane}: DROPPED reads {register('DROPPED'):08x}, expected {down} frame starts "
                       f"while the channel was down and {cut} cut payloads")
    words, busy = register("DMA_WORDS"), register("DMA_BUSY")
    written = sum(int(store.count[line]) for line in range(camera.height) if store.valid[line])
    if words < written or busy < words:
        raise Mismatch(f"{label_lane}: DMA_WORDS {words} and DMA_BUSY {busy} against {written} stored words")
    notes.append(f"{label_lane}: table {valid_lines} of {camera.height} lines valid and equal to the model, "
                 f"registers equal, DMA {words} words in {busy} clocks")


def check_idle_receivers(registers, start_values, idle):
    """A disabled receiver counts nothing, and a reset of it clears nothing that counted."""
    for k in idle:
        value = registers[(str(k), "RX_ERRORS")]
        if value != 0 or start_values[k] != 0:
            raise Mismatch(f"idle receiver {k}: RX_ERRORS read {start_values[k]:#x} at the start and {value:#x} "
                           f"at the end")


def frames_failed_after_stop(camera, events):
    """Camera frames given up by a FRAME_SIZE write or a channel reset after which a
    port of the camera showed a failed line end before the next frame start.

    The lane takes no input until it has given the frame up, while the camera goes
    on, so the receiver's line FIFO can fill and fail the line in progress in
    either image (lane.rst, Abandon). In dual1080 at the widest line it does."""
    ports = getattr(camera, "lanes", (camera.index,))
    stops = [time for time, _ in camera.size_writes] + [time for time, kind, _ in camera.downs if kind == "dma"]
    failed_ends = [time for time, kind, args in events if kind == "failed_line" and int(args[0]) in ports]
    frames = set()
    for stop in stops:
        begun = [(time, frame) for time, frame in camera.starts if time <= stop]
        following = min((time for time, _ in camera.starts if time > stop), default=1 << 62)
        if begun and any(stop < time < following for time in failed_ends):
            frames.add(max(begun)[1])
    return frames


def check_receive_errors(cameras, registers, start_values, events):
    for camera in cameras:
        k = camera.index
        applied = camera.setup["applied"]
        started = set(frame for _, frame in camera.starts)
        # a dropout fails one line of a frame that was started, and the end of
        # the run stops every camera clock for good. After a failed line the
        # receiver waits for the next frame, so a frame counts one at most.
        failed = len({dropout["frame"] for dropout in applied["dropouts"]
                      if dropout["frame"] in started
                      and camera.abandon_for(dropout["frame"], True) is not None}
                     | frames_failed_after_stop(camera, events))
        timeouts = (1 if applied["unplug"] else 0) + 1
        # a receiver reset clears the counters, after the count taken at the start
        cleared = any(kind in ("receiver", "board") for _, kind in camera.resets)
        value = registers[(str(k), "RX_ERRORS")] - (0 if cleared else start_values[k])
        got = (value >> 16, value & 0xFFFF)
        if got != (timeouts, failed):
            raise Mismatch(f"camera {k}: RX_ERRORS counted {got[0]} timeouts and {got[1]} failed lines, "
                           f"expected {timeouts} and {failed}")


# actions of the cases and the overrun case

# state encodings of lane.sv (wb_state) and eth_tx.sv, as the testbench logs them
WB_DATA = 3
TX_PREAMBLE, TX_HEADER, TX_PAYLOAD = 3, 4, 5
DONE_ABORT = 3


def apply_parameter_writes(params, writes, start_time):
    """MATCH, MODEL and ADAPT as written before a lane's frame start."""
    for time, address, value in writes:
        if time >= start_time:
            continue
        if address == A_MATCH:
            params = dataclasses.replace(params, k1=value & 0xFF, k2=value >> 8 & 0xFF)
        elif address == A_MODEL:
            params = dataclasses.replace(params, kbf=value & 0x3F, vinit=value >> 8 & 0x3F,
                                         winit=value >> 16 & 0x3F)
        elif address == A_ADAPT:
            params = dataclasses.replace(params, a=value & 0xFF, f=value >> 8 & 0xFF)
    return params


def actions_of(case, kind):
    return [action for action in case.get("actions", []) if action["kind"] == kind]


def check_actions_done(case, events):
    done = [args for _, kind, args in events if kind == "action_done"]
    if len(done) != len(case.get("actions", [])):
        raise Mismatch(f"{len(done)} of {len(case.get('actions', []))} actions applied")


def statistics_of(camera):
    return [(time, words) for time, words in camera.payloads if words[0] >> 24 == STATISTICS_PAYLOAD]


def check_frame_size_abort(case, events, cameras):
    notes = []
    for action in actions_of(case, "frame_size_abort"):
        k = action["camera"]
        begun = [time for time, kind, args in events if kind == "action" and args[1] == "frame_size_abort"]
        writes = [(time, args) for time, kind, args in events
                  if kind == "frame_size_write" and int(args[0]) == k and begun and time > begun[0]]
        if len(writes) != 1:
            raise Mismatch(f"lane {k}: {len(writes)} FRAME_SIZE writes seen, the case makes one")
        time, args = writes[0]
        fields = dict(zip(args[1::2], (int(value) for value in args[2::2])))
        if fields["wb_state"] != WB_DATA:
            raise Mismatch(f"lane {k}: the FRAME_SIZE write met write-back state {fields['wb_state']}, not the "
                           f"queueing of words")
        # the open write must end with the abort code, and no write completes in between
        done = [(when, int(args[1])) for when, kind, args in events
                if kind == "done" and int(args[0]) == k and when >= time]
        if not done or done[0][1] != DONE_ABORT:
            raise Mismatch(f"lane {k}: first completion after the FRAME_SIZE write is "
                           f"{done[0][1] if done else 'missing'}, the abort code {DONE_ABORT} expected")
        # the frame is abandoned, and the next one learns every line
        later = [words for when, words in statistics_of(cameras[k]) if when > time]
        if len(later) < 2:
            raise Mismatch(f"lane {k}: {len(later)} statistics payloads after the FRAME_SIZE write")
        if not later[0][1] >> 15 & 1:
            raise Mismatch(f"lane {k}: the frame of the FRAME_SIZE write was not abandoned")
        learned = later[1][6] & 0xFFFF
        if later[1][1] >> 15 & 1 or learned != cameras[k].height:
            raise Mismatch(f"lane {k}: the frame after the clear learned {learned} of {cameras[k].height} lines")
        notes.append(f"lane {k}: FRAME_SIZE write at line {fields['line_ends']} while line {fields['wb_line']} "
                     f"had {fields['wb_left']} words to queue, completed with code {DONE_ABORT}, next frame "
                     f"learned every line")
    return notes


def same_slots(first, second):
    return all((a is None) == (b is None) and (a is None or np.array_equal(a, b))
               for a, b in zip(first.slots, second.slots))


def check_model_write(case, cameras, writes, params):
    wanted = actions_of(case, "model")
    model_writes = [(time, value) for time, address, value in writes if address == A_MODEL]
    if len(model_writes) != len(wanted):
        raise Mismatch(f"{len(model_writes)} MODEL writes logged, the case makes {len(wanted)}")
    notes = []
    for time, value in model_writes:
        for camera in cameras:
            if not any(start < time for start, _ in camera.starts) or not any(start > time
                                                                             for start, _ in camera.starts):
                raise Mismatch(f"lane {camera.index}: MODEL written outside its traffic")
        # The value must change what lane 0 sends or stores, or the case could
        # not tell whether it was taken at all.
        camera = cameras[0]
        old = Lane(camera.width, camera.height, params)
        new = Lane(camera.width, camera.height, params)
        differs = 0
        for start_time, camera_frame in camera.starts:
            luma = camera.frames[camera_frame % len(camera.frames)]
            new.params = apply_parameter_writes(params, writes, start_time)
            before, after = old.run_frame(luma), new.run_frame(luma)
            if any(not np.array_equal(before.masks[line], after.masks[line]) for line in before.masks) \
                    or before.stats != after.stats or not same_slots(old.store, new.store):
                differs += 1
        if not differs:
            raise Mismatch(f"MODEL 0x{value:08x} changes no payload or slot of lane 0")
        notes.append(f"MODEL 0x{value:08x} written at {time} ns inside a frame of every lane, taken at the next "
                     f"frame start, {differs} frames of lane 0 differ from the reset value")
    return notes


def receive_errors_sent(events):
    """Bad frames sent with RX_ER since the last MAC or board reset."""
    count = 0
    for _, kind, args in events:
        if kind == "reset_done" and args[0] in ("mac", "board"):
            count = 0
        elif kind == "rx_error_frames_sent":
            count += int(args[0])
    return count


def check_mdio(case, events):
    if not actions_of(case, "mdio"):
        return []
    host = [args for _, kind, args in events if kind == "mdio_host"]
    phy = [args for _, kind, args in events if kind == "mdio_phy"]
    errors = [int(args[0]) for _, kind, args in events if kind == "mdio_phy_errors"]
    if not host or errors != [0]:
        raise Mismatch(f"{len(host)} MDIO accesses, PHY model errors {errors}")
    if len(phy) != len(host):
        raise Mismatch(f"{len(host)} MDIO accesses written, the PHY saw {len(phy)} frames")
    written = {}
    for access, frame in zip(host, phy):
        op, address, register = (int(value) for value in access[:3])
        data, read = int(access[3], 16), int(access[4], 16)
        if (op, address, register) != tuple(int(value) for value in frame[:3]):
            raise Mismatch(f"MDIO access {access} seen by the PHY as {frame}")
        if op == 1:
            if int(frame[3], 16) != data:
                raise Mismatch(f"MDIO write of {data:04x} reached the PHY as {frame[3]}")
            written[(address, register)] = data
        else:
            if read != int(frame[3], 16):
                raise Mismatch(f"MDIO read of PHY {address} register {register} gave {read:04x}, the PHY sent "
                               f"{frame[3]}")
            if (address, register) in written and read != written[(address, register)]:
                raise Mismatch(f"MDIO register {register} reads {read:04x} after {written[(address, register)]:04x} "
                               f"was written")
    if 1 not in (int(access[0]) for access in host) or 2 not in (int(access[0]) for access in host):
        raise Mismatch("the MDIO accesses lack a read or a write")
    return [f"{len(host)} MDIO frames equal at the host and the PHY, register 4 reads back its written value"]


def check_lane_on_wire(case, events, registers):
    wanted = actions_of(case, "lane_on_wire")
    notes = []
    for action in wanted:
        k = action["camera"]
        seen = [args for _, kind, args in events if kind == "lane_reset_tx" and int(args[0]) == k]
        if len(seen) != 1:
            raise Mismatch(f"lane {k}: {len(seen)} resets seen, the case makes one")
        state, lane = int(seen[0][2]), int(seen[0][4])
        if lane != k or state not in (TX_PREAMBLE, TX_HEADER, TX_PAYLOAD):
            raise Mismatch(f"lane {k}: reset with the transmitter in state {state} on lane {lane}, not on a frame "
                           f"of lane {k}")
        notes.append(f"lane {k}: reset while its frame was on the wire (transmitter state {state})")
    if wanted and registers[("-", "PHY_ABORTED")] < len(wanted):
        raise Mismatch(f"{registers[('-', 'PHY_ABORTED')]} cut frames seen by the PHY for {len(wanted)} lane resets "
                       f"on the wire")
    return notes


def check_overrun(case, cameras, registers):
    """The overrun lane skips and resumes in turn, the others skip nothing and keep the camera rate."""
    if "overrun" not in case:
        return []
    k = case["overrun"]
    camera = cameras[k]
    notes = []
    statistics = [words for _, words in statistics_of(camera)]
    if len(statistics) != len(camera.starts):
        raise Mismatch(f"lane {k}: {len(statistics)} statistics payloads for {len(camera.starts)} frames")
    skipped = [words[5] >> 16 for words in statistics]
    if sum(skipped) == 0 or registers[(str(k), "LINES_SKIPPED")] != sum(skipped):
        raise Mismatch(f"lane {k}: LINES_SKIPPED {registers[(str(k), 'LINES_SKIPPED')]}, statistics "
                       f"{skipped}, and an overrun must skip")
    written = set()
    resume = 0
    for number, words in enumerate(statistics):
        first = words[10] >> 16
        passed = words[5] & 0xFFFF
        if passed != resume:
            raise Mismatch(f"lane {k} frame {number}: {passed} lines passed over below resume line {resume}")
        if first != NO_LINE and first <= resume and resume != 0:
            raise Mismatch(f"lane {k} frame {number}: skipped from line {first} at resume line {resume}")
        end = camera.height if first == NO_LINE else first
        written.update(range(resume, end))
        next_resume = words[10] & 0xFFFF
        if next_resume != (0 if first == NO_LINE else first):
            raise Mismatch(f"lane {k} frame {number}: resume line {next_resume} after first skipped line {first}")
        resume = next_resume
    if written != set(range(camera.height)):
        raise Mismatch(f"lane {k}: lines {sorted(set(range(camera.height)) - written)} never written back")
    notes.append(f"lane {k}: skipped {skipped} lines per frame, every line written back in turn")

    frame_ns = case["timing"]["htotal"] * case["timing"]["vtotal"] * 1000.0 / 74.25
    for other in cameras:
        if other.index == k:
            continue
        label = f"lane {other.index}"
        frames = [frame for _, frame in other.starts]
        if frames != list(range(other.setup["frames"])):
            raise Mismatch(f"{label}: started camera frames {frames}")
        for name in ("LINES_SKIPPED", "LINES_PASSED", "ABANDONED"):
            if registers[(str(other.index), name)] != 0:
                raise Mismatch(f"{label}: {name} reads {registers[(str(other.index), name)]}")
        if registers[(str(other.index), "FRAMES")] != len(frames):
            raise Mismatch(f"{label}: FRAMES reads {registers[(str(other.index), 'FRAMES')]} for {len(frames)}")
        times = [time for time, _ in statistics_of(other)]
        if len(times) != len(frames):
            raise Mismatch(f"{label}: {len(times)} statistics payloads for {len(frames)} frames")
        for words in (words for _, words in statistics_of(other)):
            if words[5] != 0 or words[10] >> 16 != NO_LINE:
                raise Mismatch(f"{label}: statistics word 5 {words[5]:08x}, word 10 {words[10]:08x}")
        # one statistics payload per camera frame, within 1% of the frame period
        gaps = [later - earlier for earlier, later in zip(times, times[1:])]
        if any(abs(gap - frame_ns) > 0.01 * frame_ns for gap in gaps):
            raise Mismatch(f"{label}: statistics {[round(gap) for gap in gaps]} ns apart, the camera frame is "
                           f"{frame_ns:.0f} ns")
    notes.append(f"lanes other than {k}: no skip, every frame completed, statistics one camera frame apart")
    return notes


def damage(corrupt, payloads, tables, registers, idle):
    """One wrong word for the negative checks: a slot word of lane 1, a statistics word of lane 0,
    a receive error on an idle receiver, or a full-FIFO drop on lane 3."""
    if corrupt == "slot":
        line = next((line for line, entry in sorted(tables[1].items()) if entry[0]), None)
        if line is None:
            raise Mismatch("lane 1 holds no valid line to damage")
        tables[1][line][3][0] ^= 1
    elif corrupt == "statistics":
        words = next((words for _, words in payloads
                      if words[0] >> 24 == STATISTICS_PAYLOAD and (words[0] >> 20) & 3 == 0), None)
        if words is None:
            raise Mismatch("lane 0 sent no statistics payload to damage")
        words[4] ^= 1
    elif corrupt == "idle":
        if not idle:
            raise Mismatch("the case has no idle receiver to damage")
        registers[(str(idle[0]), "RX_ERRORS")] += 1
    elif corrupt == "full_dropped":
        registers[(str(LANES - 1), "FULL_DROPPED")] += 1


def check_full_dropped(registers):
    """No case holds the MAC back long enough to fill a lane's own payload FIFO."""
    for k in range(LANES):
        if (str(k), "FULL_DROPPED") not in registers:
            raise Mismatch(f"registers.txt lacks FULL_DROPPED of lane {k}")
        value = registers[(str(k), "FULL_DROPPED")]
        if value != 0:
            raise Mismatch(f"lane {k}: FULL_DROPPED reads {value}, no payload may be dropped at a full lane FIFO")


def check(directory, corrupt=None):
    case = json.loads((directory / "case.json").read_text())
    events = read_events(directory / "events.txt")
    payloads = read_payloads(directory / "payloads.txt")
    registers = read_registers(directory / "registers.txt")
    tables = read_dump(directory / "dump.txt")
    reset_values, start_values = read_reset_values(directory / "reset_values.txt")
    params = parameters_from(reset_values)

    notes = []
    dual = case.get("image") == "dual1080"
    idle = [k for k in range(LANES) if case["cameras"][k].get("idle")]
    active = [k for k in range(LANES) if k not in idle]
    if dual and active != [0, 2]:
        raise Mismatch(f"dual1080 runs cameras 0 and 2, this case runs {active}")
    damage(corrupt, payloads, tables, registers, idle)
    kind = PairCamera if dual else Camera
    cameras = [kind(k, case, directory, events, payloads) for k in active]
    if sum(len(camera.payloads) for camera in cameras) != len(payloads):
        raise Mismatch("a payload names no lane of a running camera")
    writes = [(time, int(args[0], 16), int(args[1], 16)) for time, kind, args in events if kind == "register_write"]
    # Every camera is checked, and the failures are reported together.
    failures = []
    try:
        check_idle_receivers(registers, start_values, idle)
    except Mismatch as error:
        failures.append(str(error))
    try:
        check_full_dropped(registers)
    except Mismatch as error:
        failures.append(str(error))
    for camera in cameras:
        try:
            (check_pair_camera if dual else check_camera)(camera, params, registers, tables,
                                                          corrupt == "mask" and camera.index == 0, notes, writes)
        except Mismatch as error:
            failures.append(str(error))
    if failures:
        for note in notes:
            print(f"  {note}")
        raise Mismatch("\n".join(failures))
    check_receive_errors(cameras, registers, start_values, events)
    check_actions_done(case, events)
    notes += check_frame_size_abort(case, events, cameras)
    notes += check_model_write(case, cameras, writes, params)
    notes += check_mdio(case, events)
    notes += check_lane_on_wire(case, events, registers)
    notes += check_overrun(case, cameras, registers)
    # the case resets lane 2 just after a payload word that is not the last
    if case["name"] == "lane_payload_reset" and cameras[2].payloads_cut != 1:
        raise Mismatch(f"lane 2: {cameras[2].payloads_cut} payloads cut, the case cuts one")
    # a transfer offered in the first clock after a port's reset ends
    releases = [args for _, kind, args in events if kind == "release"]
    offered = [" ".join(args[:2]) for args in releases
               if any(name in ("valid", "cmd_valid") and value == "1" for name, value in zip(args[2::2], args[3::2]))]
    notes.append(f"{len(releases)} port releases, {len(offered)} with a transfer offered in their first clock"
                 + (f" ({', '.join(offered)})" if offered else ""))

    mac_reset = any(kind == "reset_start" and args[0] in ("mac", "board") for _, kind, args in events)
    sent, phy = registers[("-", "TX_FRAMES")], registers[("-", "PHY_FRAMES")]
    if not mac_reset and (sent != phy or phy != len(payloads)):
        raise Mismatch(f"TX_FRAMES {sent}, PHY frames {phy}, captured payloads {len(payloads)}")
    # one frame at most is on the wire when a lane or MAC reset starts
    cutting = sum(kind == "reset_start" and args[0] in ("lane", "mac", "board") for _, kind, args in events)
    if registers[("-", "PHY_ABORTED")] > cutting:
        raise Mismatch(f"{registers[('-', 'PHY_ABORTED')]} cut frames for {cutting} lane and MAC resets")
    if registers[("-", "TX_DROPPED")] != 0:
        raise Mismatch(f"TX_DROPPED reads {registers[('-', 'TX_DROPPED')]} with transmit enabled throughout")
    # Checked last, so that a failure here still shows every check above passed.
    # A MAC reset clears these counters (mac_regs.rst), and the testbench sends
    # the same three frames again after each one.
    sets = sum(kind == "rx_frames_sent" for _, kind, _ in events)
    if sets != 1 + sum(kind == "reset_done" and args[0] in ("mac", "board") for _, kind, args in events):
        raise Mismatch(f"{sets} sets of receive frames sent, one at the start and one after each MAC reset expected")
    received = (registers[("-", "RX_FRAMES")], registers[("-", "RX_ERRORS")])
    rx_er = receive_errors_sent(events)
    if actions_of(case, "rx_error") and rx_er == 0:
        raise Mismatch("no RX_ER frames were sent")
    if received != (2, 1 + rx_er):
        notes.append(f"{len(payloads)} payloads, all accounted for")
        raise Mismatch("\n".join(notes) + f"\nRX_FRAMES and RX_ERRORS read {received}, the testbench sent two "
                       f"good frames, a bad one and {rx_er} with RX_ER"
                       + (" after the last MAC reset" if mac_reset else ""))
    if rx_er:
        notes.append(f"RX_FRAMES {received[0]} and RX_ERRORS {received[1]}, {rx_er} of them with RX_ER")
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
    parser.add_argument("--corrupt", choices=("mask", "slot", "statistics", "idle", "full_dropped"),
                        help="damage one captured word of this kind first")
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
