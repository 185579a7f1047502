#!/usr/bin/env python3
"""Replay a pair testbench case on model/split.py and compare masks, statistics, line tables and slots."""
import argparse
import json
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import codec  # noqa: E402
from model.lane import MASK_PAYLOAD, STATISTICS_PAYLOAD, mask_payload, statistics_payload  # noqa: E402
from model.split import Pair  # noqa: E402
from tests.lane.check_lane import STATISTICS_FIELDS, Mismatch, compare_words, payload_kind  # noqa: E402

SIDES = ("left", "right")
PARTS = ("state", "masks", "statistics")


def read_payloads(path):
    items = []
    for line in path.read_text().splitlines():
        if not line.startswith("p "):
            raise Mismatch(f"unparsed capture line {line!r} in {path.name}")
        items.append([int(word, 16) for word in line.split()[1:]])
    return items


def read_dump(path):
    tables, counters = ({}, {}), [None, None]
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "t":
            side, number, valid, raw, count = (int(value) for value in fields[1:6])
            words = np.array([int(word, 16) for word in fields[6:]], dtype=np.uint32)
            tables[side][number] = (bool(valid), bool(raw), count, words)
        elif fields[0] == "c":
            counters[int(fields[1])] = [int(value) for value in fields[2:]]
        else:
            raise Mismatch(f"unparsed dump line {line!r}")
    if None in counters:
        raise Mismatch("dump lacks a counter line")
    return tables, counters


def check_state(pair, tables):
    for side, (store, table) in enumerate(zip(pair.stores, tables)):
        for line in range(pair.height):
            if line not in table:
                raise Mismatch(f"{SIDES[side]} dump lacks line {line}")
            valid, raw, count, words = table[line]
            if valid != bool(store.valid[line]):
                raise Mismatch(f"{SIDES[side]} line {line}: table valid {valid}, model {bool(store.valid[line])}")
            if not valid:
                continue
            if raw != bool(store.raw[line]) or count != int(store.count[line]):
                raise Mismatch(f"{SIDES[side]} line {line}: table raw {raw} count {count}, model raw "
                               f"{bool(store.raw[line])} count {int(store.count[line])}")
            compare_words(f"{SIDES[side]} slot of line {line}", words, store.slots[line][:count])
            if not np.array_equal(codec.load_line(raw, words, pair.half), store.state(line)):
                raise Mismatch(f"{SIDES[side]} line {line}: decoded slot differs from the model's state")
    return f"tables and slots of both lanes equal to the model, {int(pair.stores[0].valid.sum())} lines each"


def check(directory, parts, corrupt=None):
    case = json.loads((directory / "case.json").read_text())
    video = np.load(directory / "video.npy")
    width, height = case["size"]
    camera = case["camera"]
    payloads = [read_payloads(directory / f"payloads_{side}.txt") for side in SIDES]
    tables, counters = read_dump(directory / "dump.txt")

    # the negative tests: one flipped mask bit, one changed statistics word, one changed slot word
    if corrupt == "masks":
        for words in payloads[1]:
            if payload_kind(words) == MASK_PAYLOAD and len(words) > 3:
                words[3] ^= 1 << 31
                break
    elif corrupt == "statistics":
        for words in payloads[0]:
            if payload_kind(words) == STATISTICS_PAYLOAD:
                words[4] ^= 1
                break
    elif corrupt == "state":
        for line in sorted(tables[1]):
            if tables[1][line][0]:
                tables[1][line][3][0] ^= 1
                break

    pair = Pair(width, height)
    position = [0, 0]
    summary, failures = [], {}

    def fail(part, message):
        failures.setdefault(part, []).append(message)

    for number in range(case["frames"]):
        frame_number = pair.frames_started % 65536
        result = pair.run_frame(video[number])
        label = f"frame {number}"
        mismatched = 0
        for side in range(2):
            items = payloads[side]
            for line in sorted(result.lane_masks[side]):
                if position[side] >= len(items) or payload_kind(items[position[side]]) != MASK_PAYLOAD:
                    fail("masks", f"{label}: {SIDES[side]} lane lacks the mask payload of line {line}")
                    break
                words = items[position[side]]
                position[side] += 1
                want = mask_payload(frame_number, line, side * pair.half, result.lane_masks[side][line],
                                    case["lanes"][side], camera)
                try:
                    compare_words(f"{label} {SIDES[side]} mask line {line}", words, want)
                except Mismatch as error:
                    mismatched += 1
                    if mismatched <= 3:
                        fail("masks", str(error))
            if side == 0:
                if position[0] >= len(items) or payload_kind(items[position[0]]) != STATISTICS_PAYLOAD:
                    fail("statistics", f"{label}: no statistics payload from the left lane")
                    continue
                try:
                    compare_words(f"{label} statistics", items[position[0]],
                                  statistics_payload(result.stats, case["lanes"][0], camera), STATISTICS_FIELDS)
                except Mismatch as error:
                    fail("statistics", str(error))
                position[0] += 1
        if mismatched:
            fail("masks", f"{label}: {mismatched} mask payloads differ")
        stats = result.stats
        summary.append(f"{label}: T {stats['threshold_used']}, fg {stats['foreground']}, raw {stats['lines_raw']}, "
                       f"learned {stats['lines_learned']}, skipped {stats['lines_skipped']}")

    for side in range(2):
        left_over = len(payloads[side]) - position[side]
        if left_over:
            fail("masks", f"{left_over} payloads of the {SIDES[side]} lane left over")

    try:
        summary.append(check_state(pair, tables))
    except Mismatch as error:
        fail("state", str(error))
    want = [case["frames"], 0, pair.counters["skipped"], pair.counters["passed"], pair.counters["raw"],
            pair.counters["learned"]]
    for side in range(2):
        if counters[side] != want:
            fail("state", f"{SIDES[side]} counters (done, abandoned, skipped, passed, raw, learned) "
                          f"{counters[side]}, model {want}")
    return summary, {part: failures.get(part, []) for part in parts}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", type=pathlib.Path)
    parser.add_argument("--part", choices=PARTS, action="append", help="parts to judge, every part by default")
    parser.add_argument("--corrupt", choices=PARTS, help="damage one captured word of this part first")
    args = parser.parse_args()
    name = args.case.name
    parts = args.part or list(PARTS)
    try:
        summary, failures = check(args.case, parts, args.corrupt)
    except (Mismatch, OSError, ValueError, KeyError) as error:
        print(f"FAIL {name}: {error}")
        return 1
    for line in summary:
        print(f"  {line}")
    status = 0
    for part in parts:
        if failures[part]:
            status = 1
            print(f"FAIL {name} {part}:")
            for message in failures[part]:
                print("  " + message.replace("\n", "\n  "))
        else:
            print(f"PASS {name} {part}")
    return status


if __name__ == "__main__":
    sys.exit(main())
