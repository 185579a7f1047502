#!/usr/bin/env python3
"""Coded ratio of the stored state on the acceptance scenes, with exact-decode and split checks."""

import argparse
import csv
import hashlib
import multiprocessing
import pathlib
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import codec  # noqa: E402
from model.lane import Lane, load_stores  # noqa: E402
from model.run import frame_schedule  # noqa: E402
from model.split import Pair  # noqa: E402
from tests.cases.scenes import generate, list_scenes  # noqa: E402

IMAGES = {"quad720": (1280, 720), "dual1080": (1920, 1080)}
BREAK_EVEN = {"quad720": (0.72, 0.87), "dual1080": (0.63, 0.76)}
OUT = ROOT / "runs" / "coded_ratio"
LINES_OUT = ROOT / "build" / "model" / "lines"


class DecodeMismatch(Exception):
    pass


# Ratio run

def lane_views(result, split):
    """Per-lane (pre, post, coded words, stored words, stored raw) of one frame."""
    stored = result.stored if split else [result.stored]
    forms = [(np.array([words for _, words in lane], dtype=np.int64), np.array([raw for raw, _ in lane], dtype=bool))
             for lane in stored]
    if not split:
        return [(result.pre, result.result.post, result.coded_words) + forms[0]]
    half = result.post.shape[1] // 2
    posts = (result.post[:, :half], result.post[:, half:])
    return [views + form for views, form in zip(zip(result.pre, posts, result.coded_words), forms)]


def check_round_trip(records):
    decoded = codec.decode_lines(codec.encode_lines(records), records.shape[1])
    if not np.array_equal(decoded, records):
        raise DecodeMismatch("coded round trip of a raw-stored line differs")


def measure(task):
    scene, image, frames = task[:3]
    width, height = task[3] if len(task) > 3 else IMAGES[image]
    corrupt_at, corrupt_kind = task[4:6] if len(task) > 4 else (None, None)
    lines_out = task[6] if len(task) > 6 else None
    split = image == "dual1080"
    started = time.time()
    video, info = generate(scene, width, height, frames)
    lane = Pair(width, height) if split else Lane(width, height)
    stores = lane.stores if split else [lane.store]
    expected = [None] * len(stores)
    rows = []
    checked = 0
    line_words = {"frame": [], "read": [], "write": []}

    for position, (index, arguments) in enumerate(frame_schedule(info)):
        if position == corrupt_at:
            corrupt(stores[-1], corrupt_kind)
        valid_before = [np.flatnonzero(store.valid) for store in stores]
        read = np.stack([np.where(store.valid, store.count, 0) for store in stores])
        result = lane.run_frame(video[index], **arguments)
        write = np.zeros_like(read)
        for number, (_, _, _, words, _) in enumerate(lane_views(result, split)):
            write[number, result.written] = words[result.written]
        line_words["frame"].append(index)
        line_words["read"].append(read)
        line_words["write"].append(write)

        for number, (store, (pre, post, coded, words, is_raw)) in enumerate(zip(stores, lane_views(result, split))):
            # every valid line decodes to what was last written to it
            if expected[number] is None:
                expected[number] = np.zeros_like(post)
            valid = valid_before[number]
            if not np.array_equal(pre[valid], expected[number][valid]):
                raise DecodeMismatch(f"{scene} {image} lane {number} frame {index}: decoded state differs")
            checked += valid.size
            expected[number][result.written] = post[result.written]

            raw_lines = [line for line in result.written if is_raw[line]]
            if raw_lines:
                check_round_trip(post[raw_lines])
                checked += len(raw_lines)

            if position == 0 or coded.size == 0:
                continue
            ratio = words / result.raw_words
            rows.append({"scene": scene, "image": image, "lane": number, "frame": index,
                         "lines": coded.size, "frame_mean": ratio.mean(), "worst_line": ratio.max(),
                         "worst_coded": coded.max() / result.raw_words,
                         "raw_lines": int(is_raw.sum()),
                         "clock_raw_lines": int((is_raw & (coded < result.raw_words)).sum()),
                         "abandoned": int(result.stats["abandoned"])})

    for number, store in enumerate(stores):
        for line, records in store.load().items():
            if not np.array_equal(records, expected[number][line]):
                raise DecodeMismatch(f"{scene} {image} lane {number}: final state of line {line} differs")
            checked += 1

    # words read and written per line and frame, for tools/occupancy.py
    if lines_out is not None:
        lines_out.mkdir(parents=True, exist_ok=True)
        np.savez_compressed(lines_out / f"{scene}_{image}.npz", width=width, height=height,
                            **{key: np.array(value) for key, value in line_words.items()})
    return {"scene": scene, "image": image, "rows": rows, "checked": checked,
            "frames_sha256": hashlib.sha256(video.tobytes()).hexdigest()[:16], "seconds": time.time() - started}


def corrupt(store, kind):
    """Spoil one coded slot: a flipped bit, or a well-formed line with one mean moved."""
    line = int(np.flatnonzero(store.valid & ~store.raw)[0])
    if kind == "bit":
        store.slots[line][store.count[line] // 2] ^= np.uint32(1 << 7)
        return
    records = store.state(line)
    records[store.width // 2, 0, 0] ^= 1
    store.put(line, False, codec.encode_coded(records))


def self_test():
    """The decode check must catch both kinds of spoiled slot."""
    caught = True
    for kind in ("bit", "value"):
        try:
            measure(("moving_objects", "quad720", 4, (320, 180), 2, kind))
            print(f"self-test: spoiled slot ({kind}) NOT caught")
            caught = False
        except (DecodeMismatch, ValueError) as error:
            print(f"self-test: spoiled slot ({kind}) caught: {error}")
    return caught


def summarize(rows, image):
    measured = [row for row in rows if row["lines"]]
    total_lines = sum(row["lines"] for row in measured)
    mean = sum(row["frame_mean"] * row["lines"] for row in measured) / total_lines
    low, high = BREAK_EVEN[image]
    worst_frame = max(row["frame_mean"] for row in measured)
    worst_line = max(row["worst_line"] for row in measured)
    return {"frames": len({row["frame"] for row in measured}), "mean": mean, "worst_frame_mean": worst_frame,
            "worst_line": worst_line, "worst_coded": max(row["worst_coded"] for row in measured),
            "raw_lines": sum(row["raw_lines"] for row in measured),
            "clock_raw_lines": sum(row["clock_raw_lines"] for row in measured), "break_even_70": low, "break_even_85": high,
            "frame_mean_over_85": int(worst_frame > high), "line_over_85": int(worst_line > high)}


def write_csv(path, fields, rows, command):
    with open(path, "w", newline="") as file:
        file.write(f"# generated by {command}\n")
        writer = csv.DictWriter(file, fieldnames=fields, extrasaction="ignore")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: f"{value:.4f}" if isinstance(value, float) else value
                             for key, value in row.items()})


# Split check

class CutSeam(Pair):
    """A pair whose seam link drops the differences from beyond the seam, to show the check fails."""

    def filter_halves(self, left, right, threshold):
        right.ad, saved = right.ad.copy(), right.ad
        right.ad[:, :2] = 0
        super().filter_halves(left, right, threshold)
        right.ad = saved


def compare_split(task):
    scene, width, height, frames, events, pair_class = task
    video, info = generate(scene, width, height, frames)
    lane, pair = Lane(width, height), pair_class(width, height)
    schedule = frame_schedule(info) if events else [(index, {}) for index in range(frames)]
    differences = []
    for position, (index, arguments) in enumerate(schedule):
        if events and position % 5 == 3:
            arguments = dict(arguments, skip_from=height * (position % 7) // 7)
        if events and position % 11 == 7:
            arguments = dict(arguments, table_clear=True)
        if events and position % 13 == 10 and arguments.get("abandon_at") is None:
            arguments = dict(arguments, clear_at=height * (position % 5 + 1) // 6)
        whole = lane.run_frame(video[index], **arguments)
        halves = pair.run_frame(video[index], **arguments)
        if whole.masks.keys() != halves.masks.keys() or any(
                not np.array_equal(whole.masks[line], halves.masks[line]) for line in whole.masks):
            differences.append((index, "masks"))
        for key, value in whole.stats.items():
            if key not in ("lines_raw", "coded_words") and halves.stats[key] != value:
                differences.append((index, key))
        whole_state = load_stores([lane.store])[0]
        halves_state = load_stores(pair.stores)
        if whole_state.keys() != halves_state[0].keys() or whole_state.keys() != halves_state[1].keys():
            differences.append((index, "valid lines"))
        elif any(not np.array_equal(records, np.concatenate([halves_state[0][line], halves_state[1][line]]))
                 for line, records in whole_state.items()):
            differences.append((index, "decoded state"))
    return {"scene": scene, "size": f"{width}x{height}", "frames": len(schedule), "events": int(events),
            "pair": pair_class.__name__, "differences": len(differences),
            "first": f"frame {differences[0][0]} {differences[0][1]}" if differences else ""}


def split_check(jobs, command, out):
    tasks = [(scene, 1920, 1080, 6, False, Pair) for scene in ("seam_columns", "seam_churn", "moving_objects")]
    tasks += [(scene, 640, 360, 31, True, Pair)
              for scene in ("seam_columns", "seam_churn", "moving_objects", "unplugged", "drifting_clocks")]
    tasks.append(("seam_columns", 640, 360, 31, False, CutSeam))
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(compare_split, tasks)
    fields = ["scene", "size", "frames", "events", "pair", "differences", "first"]
    write_csv(out / "split.csv", fields, results, command)
    good = all(result["differences"] == 0 for result in results if result["pair"] == "Pair")
    caught = all(result["differences"] > 0 for result in results if result["pair"] != "Pair")
    for result in results:
        print(" ".join(str(result[field]) for field in fields))
    print(f"split equal to whole frame: {'yes' if good else 'NO'}, cut seam caught: {'yes' if caught else 'NO'}")
    return good and caught


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=31)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--scenes", nargs="*", default=None)
    parser.add_argument("--images", nargs="*", default=list(IMAGES), choices=list(IMAGES))
    parser.add_argument("--size", help="frame size WxH instead of the image's own, for shorter runs")
    parser.add_argument("--out", type=pathlib.Path, default=OUT, help="folder for the CSV files")
    parser.add_argument("--lines-out", type=pathlib.Path, default=LINES_OUT,
                        help="folder for the words read and written per line")
    parser.add_argument("--split-check", action="store_true", help="compare the pair with one lane instead")
    parser.add_argument("--self-test", action="store_true", help="show that the decode check fails on a bad slot")
    args = parser.parse_args(argv)
    command = "tools/ratio.py " + " ".join(sys.argv[1:] if argv is None else argv)
    out = args.out
    out.mkdir(parents=True, exist_ok=True)

    if args.self_test:
        return 0 if self_test() else 1
    if args.split_check:
        return 0 if split_check(args.jobs, command, out) else 1

    scenes = args.scenes or list_scenes()
    size = tuple(int(value) for value in args.size.split("x")) if args.size else None
    tasks = [(scene, image, args.frames, size or IMAGES[image], None, None, args.lines_out)
             for image in args.images for scene in scenes]
    tasks.sort(key=lambda task: task[1] != "dual1080")
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(measure, tasks, chunksize=1)

    frame_fields = ["scene", "image", "lane", "frame", "lines", "frame_mean", "worst_line", "worst_coded",
                    "raw_lines", "clock_raw_lines", "abandoned"]
    write_csv(out / "frames.csv", frame_fields, [row for result in results for row in result["rows"]], command)

    summary = []
    for result in sorted(results, key=lambda result: (result["image"] != "quad720", result["scene"])):
        lanes = sorted({row["lane"] for row in result["rows"]})
        for number in lanes:
            rows = [row for row in result["rows"] if row["lane"] == number]
            entry = {"scene": result["scene"], "image": result["image"], "lane": number}
            entry.update(summarize(rows, result["image"]))
            entry["lines_decoded_exact"] = result["checked"]
            entry["frames_sha256"] = result["frames_sha256"]
            summary.append(entry)
        print(f"{result['scene']} {result['image']}: {result['checked']} line decodes exact, "
              f"{result['seconds']:.0f} s", flush=True)
    fields = ["scene", "image", "lane", "frames", "mean", "worst_frame_mean", "worst_line", "worst_coded",
              "raw_lines", "clock_raw_lines", "break_even_70", "break_even_85", "frame_mean_over_85", "line_over_85",
              "lines_decoded_exact", "frames_sha256"]
    write_csv(out / "ratio.csv", fields, summary, command)
    for entry in summary:
        print(" ".join(f"{entry[field]:.3f}" if isinstance(entry[field], float) else str(entry[field])
                       for field in fields))
    return 0


if __name__ == "__main__":
    sys.exit(main())
