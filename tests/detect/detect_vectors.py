#!/usr/bin/env python3
"""Stimulus and expected results for the change-detection testbench, from the lane model."""
import argparse
import contextlib
import dataclasses
import json
import pathlib
import sys
import zlib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fixed  # noqa: E402
from model.lane import Lane  # noqa: E402
from model.params import Params  # noqa: E402
from model.run import frame_schedule  # noqa: E402
from tests.cases.scenes import generate  # noqa: E402

NO_LINE = 0xFFF

# Pixel pacing of the testbench driver: 0 every second clock, 1 short random gaps,
# 2 long random gaps, 3 every clock (twice the rate the lane ever sends).
EVERY_SECOND, SHORT_GAPS, LONG_GAPS, EVERY_CLOCK = 0, 1, 2, 3

# Word layouts, most significant field first, the same in detect_tb.sv.
CONTROL = [("reset_before", 1), ("reset_at", 24), ("width", 12), ("height", 12), ("abandon", 12),
           ("q0", 8), ("q1", 8), ("q2", 8), ("a", 8), ("f", 8), ("pacing", 4), ("pixels", 24), ("masks", 24)]
EXPECT = [("threshold_used", 8), ("threshold_next", 8), ("tg", 8), ("t1", 8), ("nv", 24), ("nv_port", 18),
          ("hc", 16), ("selected", 16), ("vr", 32), ("foreground", 32), ("flag_used", 1), ("flag_next", 1),
          ("abandoned", 1)]
CONTROL_BITS = 160
EXPECT_BITS = 192


def pack(layout, values, bits):
    word = 0
    for name, width in layout:
        value = int(values[name])
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word = (word << width) | value
    return f"{word:0{bits // 4}x}"


@contextlib.contextmanager
def given_background(bk):
    """Run the model with BK given instead of coming from the mixture update."""
    original = fixed.update

    def update(luma, pre, flag, params):
        return np.asarray(pre, dtype=np.int64), np.asarray(bk, dtype=np.int64), np.full(np.shape(luma), -1)

    fixed.update = update
    try:
        yield
    finally:
        fixed.update = original


# Random frames: textured luma with flat and noisy patches, and a background that
# follows it closely in most places and is far off in moving patches.
def random_frame(rng, height, width, style):
    rows, columns = np.mgrid[0:height, 0:width]
    smooth = 100 + 60 * np.sin(rows / 7.0 + rng.uniform(0, 6)) * np.cos(columns / 11.0 + rng.uniform(0, 6))
    sigma = rng.choice([0.0, 0.7, 2.0, 4.0, 9.0], size=(height // 8 + 1, width // 8 + 1))
    noise = rng.normal(0, 1, (height, width)) * sigma[rows // 8, columns // 8]
    luma = np.clip(np.round(smooth + noise), 0, 255).astype(np.int64)
    if style == "binary":
        # the largest block variances there are, so NV passes 16 bits
        luma = rng.choice([0, 255], (height, width), p=[0.45, 0.55])
    else:
        flat = rng.random((height // 5 + 1, width // 5 + 1)) < 0.15
        luma = np.where(flat[rows // 5, columns // 5], luma[0, 0], luma)
    luma = np.where(rng.random((height, width)) < 0.01, rng.choice([0, 255], (height, width)), luma)

    bk = 16 * luma + np.round(rng.normal(0, 24, (height, width))).astype(np.int64)
    for _ in range(rng.integers(1, 6)):
        top, left = rng.integers(0, height), rng.integers(0, width)
        bottom = min(height, top + rng.integers(1, max(2, height // 2)))
        right = min(width, left + rng.integers(1, max(2, width // 2)))
        bk[top:bottom, left:right] += rng.choice([-1, 1]) * rng.integers(200, 4096)
    if style == "ramps":
        # linear 5 by 5 ramps have h = 0 whatever their slope, so many blocks tie on h
        slope_x = rng.integers(-12, 13, (height // 5 + 1, width // 5 + 1))
        slope_y = rng.integers(-12, 13, (height // 5 + 1, width // 5 + 1))
        luma = 128 + slope_x[rows // 5, columns // 5] * (columns % 5 - 2) + slope_y[rows // 5, columns // 5] * (rows % 5 - 2)
        bk = 16 * luma + rng.integers(-64, 65, (height, width))
    if style == "stripes":
        # Block row 0 peaks at bins 0, 8, 16 and 24. Block row 1 peaks at 7, 15, 23
        # and 31 and also touches the row-0 peaks, so counts carried between block
        # rows would move all four peaks of its blocks.
        luma = np.full((height, width), 100)
        stripe = (columns // 16) % 4
        level = np.where((rows // 64) % 2 == 0, 8 * stripe, 8 * stripe + 7)
        patch = ((rows // 64) % 2 == 1) & (np.abs(rows % 64 - 32) <= 4) & (np.abs(columns % 16 - 8) <= 4)
        level = np.where(patch, 8 * stripe, level)
        bk = 16 * (luma + level)
    if style == "quiet":
        bk = 16 * luma
    if style == "bands":
        # each 64-line band of threshold blocks has its own difference level
        offset = np.array([3, 20, 9, 27, 1])[(rows // 64) % 5]
        bk = 16 * (luma + offset) + rng.integers(-40, 41, (height, width))
    if style == "border":
        # no difference except isolated points on and next to the four edges
        bk = 16 * luma
        for _ in range(rng.integers(2, 7)):
            edge = rng.integers(0, 4)
            depth = rng.integers(0, 2)
            row = [depth, height - 1 - depth, rng.integers(0, height), rng.integers(0, height)][edge]
            column = [rng.integers(0, width), rng.integers(0, width), depth, width - 1 - depth][edge]
            bk[row, column] = rng.choice([0, 4095])
        for row, column in ((0, 0), (0, width - 1), (height - 1, 0), (height - 1, width - 1)):
            if rng.random() < 0.5:
                bk[row, column] = 4095 - bk[row, column]
    if style == "extreme":
        corner = rng.random((height, width)) < 0.2
        luma = np.where(corner, rng.choice([0, 255], (height, width)), luma)
        bk = np.where(corner, rng.choice([0, 4095], (height, width)), bk)
    return luma, np.clip(bk, 0, 4095)


@dataclasses.dataclass
class Case:
    name: str
    width: int
    height: int
    frames: int
    source: str
    pacing: int
    abandons: dict = dataclasses.field(default_factory=dict)
    params: list = None
    style: str = "textured"
    reset_at: tuple = None
    events: bool = False


CASES = [
    Case("tiny_random", 16, 8, 9, "random", EVERY_SECOND, {3: 4, 5: 0, 7: 7}, style="extreme"),
    Case("objects_64x16", 64, 16, 12, "moving_objects", SHORT_GAPS, {4: 1, 6: 2, 8: 3, 10: 5}),
    Case("border_16x8", 16, 8, 8, "random", SHORT_GAPS, style="border", params=[Params(q=(4, 6, 8))] * 8),
    Case("border_128x24", 128, 24, 6, "random", EVERY_SECOND, style="border", params=[Params(q=(2, 3, 5))] * 6),
    Case("illumination_128x24", 128, 24, 16, "illumination", LONG_GAPS, {5: 23, 12: 12}),
    Case("bands_96x192", 96, 192, 3, "random", EVERY_SECOND, style="bands"),
    Case("stripes_64x128", 64, 128, 2, "random", SHORT_GAPS, style="stripes"),
    Case("quiet_16x8", 16, 8, 3, "random", SHORT_GAPS, style="quiet", params=[Params(f=0)] * 3),
    Case("ramps_40x20", 40, 20, 4, "random", EVERY_SECOND, style="ramps"),
    # below the specification's smallest frame: two, one and no whole noise blocks
    Case("two_blocks_10x5", 10, 5, 3, "random", EVERY_SECOND),
    Case("one_block_6x5", 6, 5, 3, "random", SHORT_GAPS),
    Case("no_block_4x4", 4, 4, 3, "random", SHORT_GAPS),
    Case("noise_320x64", 320, 64, 5, "sensor_noise", EVERY_SECOND),
    Case("random_200x136", 200, 136, 4, "random", SHORT_GAPS, {2: 70},
         params=[Params(), Params(q=(3, 9, 30), a=200, f=10), Params(q=(7, 7, 8), a=255, f=255),
                 Params(q=(0, 40, 250), a=0, f=0)]),
    Case("unplugged_64x16", 64, 16, 10, "unplugged", SHORT_GAPS, events=True),
    Case("incompressible_128x24", 128, 24, 6, "incompressible", EVERY_SECOND),
    Case("binary_96x20", 96, 20, 4, "random", SHORT_GAPS, style="binary", params=[Params(a=255)] * 4),
    Case("narrow_block_66x65", 66, 65, 3, "random", EVERY_SECOND, {1: 65 - 1}),
    Case("full_width_1280x8", 1280, 8, 2, "random", SHORT_GAPS),
    Case("reset_mid_frame", 64, 16, 6, "moving_objects", SHORT_GAPS, reset_at=(3, 500)),
    Case("every_clock_64x16", 64, 16, 6, "moving_objects", EVERY_CLOCK, {2: 9}),
]


def run_case(case, seed):
    """Control, pixel, mask and expectation records of every frame of one case."""
    rng = np.random.default_rng(seed)
    height, width = case.height, case.width
    if case.source != "random":
        video, info = generate(case.source, width, height, case.frames)
        schedule = frame_schedule(info) if case.events else [(n, {}) for n in range(case.frames)]
    else:
        schedule = [(n, {}) for n in range(case.frames)]

    records = []
    lane = None
    flag_used = False
    first = True
    for position, (index, arguments) in enumerate(schedule):
        params = case.params[position] if case.params else Params()
        if lane is None:
            lane = Lane(width, height, params)
            flag_used = False
        lane.params = params
        abandon = case.abandons.get(index, arguments.get("abandon_at"))

        if case.source == "random":
            luma, bk = random_frame(rng, height, width, case.style)
            with given_background(bk):
                result = lane.run_frame(luma, abandon_at=abandon)
        else:
            luma = video[index].astype(np.int64)
            result = lane.run_frame(luma, abandon_at=abandon)
            bk = result.result.bk

        # the lane delivers lines 0 to y - 2 of a frame abandoned at line y
        delivered = height if abandon is None else max(abandon - 1, 0)
        pixels = np.stack([luma[:delivered].ravel(), bk[:delivered].ravel()], axis=1)
        masks = np.concatenate([result.masks[line] for line in sorted(result.masks)]) if result.masks \
            else np.zeros(0, dtype=bool)
        if sorted(result.masks) != list(range(len(result.masks))):
            raise AssertionError("mask lines are not a prefix of the frame")

        stats = result.stats
        expect = {
            "threshold_used": stats["threshold_used"], "threshold_next": stats["threshold_next"],
            "tg": stats["tg"], "t1": stats["t1"], "nv": stats["nv"], "nv_port": stats["nv"],
            "hc": stats["hc"], "selected": stats["blocks_selected"], "vr": stats["vr"],
            "foreground": stats["foreground"], "flag_used": flag_used, "flag_next": stats["flag"],
            "abandoned": stats["abandoned"],
            "tie": boundary_tie(luma),
        }
        flag_used = stats["flag"]
        control = {
            "reset_before": first, "reset_at": 0, "width": width, "height": height,
            "abandon": NO_LINE if abandon is None else abandon,
            "q0": params.q[0], "q1": params.q[1], "q2": params.q[2], "a": params.a, "f": params.f,
            "pacing": case.pacing, "pixels": len(pixels), "masks": len(masks),
        }
        records.append((control, pixels, masks, expect))
        first = False

        # A reset in the middle of a frame: the partial frame is checked for silence
        # after the reset, and the lane model starts again.
        if case.reset_at and position == case.reset_at[0]:
            luma, bk = random_frame(rng, height, width, "textured")
            count = case.reset_at[1]
            pixels = np.stack([luma.ravel()[:count], bk.ravel()[:count]], axis=1)
            control = dict(control, reset_at=count, abandon=NO_LINE, pixels=count, masks=0)
            carried = dict(expect, threshold_used=stats["threshold_next"], flag_used=stats["flag"], abandoned=0)
            records.append((control, pixels, np.zeros(0, dtype=bool), carried))
            lane = None
    return records


def boundary_tie(luma):
    """Whether the third and fourth most homogeneous noise blocks have the same h."""
    h, _ = fixed.noise_blocks(luma)
    ordered = np.sort(h.ravel())
    return len(ordered) > 3 and ordered[2] == ordered[3]


def corrupt(records, kind):
    """Spoil one expected value, or overrun an abandon, for the testbench's negative runs."""
    for number, (control, pixels, masks, expect) in enumerate(records):
        if kind == "overrun" and expect["abandoned"] and control["abandon"] >= 2:
            extra = np.repeat(pixels[-1:], control["width"] // 2, axis=0)
            records[number] = (dict(control, pixels=control["pixels"] + len(extra)),
                               np.concatenate([pixels, extra]), masks, expect)
            return
        if number < 3:
            continue
        if kind == "mask" and len(masks) > 100:
            masks[len(masks) // 2 + 7] ^= True
            return
        if kind in ("tg", "vr") and not expect["abandoned"] and control["reset_at"] == 0:
            expect[kind] += 1
            return
    raise AssertionError(f"nothing to corrupt for {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="*", help="case names")
    parser.add_argument("--corrupt", choices=["mask", "tg", "vr", "overrun"])
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cases = [case for case in CASES if not args.only or case.name in args.only]
    if not cases:
        parser.error("no case selected")

    records, summary = [], []
    for case in cases:
        # a seed of its own per case, so adding a case changes no other
        case_records = run_case(case, args.seed * 1000003 + zlib.crc32(case.name.encode()))
        summary.append({"case": case.name, "frames": len(case_records),
                        "abandoned": sum(int(r[3]["abandoned"]) for r in case_records),
                        "pixels": sum(len(r[1]) for r in case_records)})
        records += case_records
    if args.corrupt:
        corrupt(records, args.corrupt)

    with open(out / "control.hex", "w") as control_file, open(out / "expect.hex", "w") as expect_file, \
            open(out / "pixels.hex", "w") as pixel_file, open(out / "masks.hex", "w") as mask_file:
        for control, pixels, masks, expect in records:
            control_file.write(pack(CONTROL, control, CONTROL_BITS) + "\n")
            expect_file.write(pack(EXPECT, expect, EXPECT_BITS) + "\n")
            pixel_file.writelines(f"{luma:02x}{bk:03x}\n" for luma, bk in pixels)
            mask_file.writelines("1\n" if bit else "0\n" for bit in masks)

    totals = {"frames": len(records), "pixels": sum(len(r[1]) for r in records),
              "masks": sum(len(r[2]) for r in records)}
    (out / "sizes.hex").write_text("".join(f"{totals[key]:x}\n" for key in ("frames", "pixels", "masks")))
    covered = coverage(records)
    (out / "summary.json").write_text(json.dumps({"totals": totals, "coverage": covered, "cases": summary},
                                                 indent=1) + "\n")
    print(f"{totals['frames']} frames, {totals['pixels']} pixels, {totals['masks']} mask bits")
    missing = [name for name, count in covered.items() if count == 0]
    if missing and not args.only:
        print(f"error: the set no longer covers {', '.join(missing)}")
        return 1
    return 0


def coverage(records):
    """How many frames show each behaviour the set is meant to exercise."""
    complete = [(c, e) for c, _, _, e in records if not e["abandoned"] and c["reset_at"] == 0]
    abandoned = [c["abandon"] for c, _, _, e in records if e["abandoned"]]
    counts = {
        "threshold up": sum(e["threshold_next"] > e["threshold_used"] for _, e in complete),
        "threshold down": sum(e["threshold_next"] < e["threshold_used"] for _, e in complete),
        "threshold held": sum(e["threshold_next"] == e["threshold_used"] for _, e in complete),
        "sudden flag set": sum(bool(e["flag_next"]) for _, e in complete),
        "T1 above 255": sum(e["t1"] == 255 for _, e in complete),
        "NV above 16 bits": sum(e["nv"] > 0xFFFF for _, e in complete),
        "no block selected": sum(e["selected"] == 0 for _, e in complete),
        "cut-off below 1023": sum(e["hc"] < 1023 for _, e in complete),
        "abandoned at lines 0 to 4": sum(line <= 4 for line in abandoned),
        "abandoned later": sum(line > 4 for line in abandoned),
        "reset in a frame": sum(c["reset_at"] != 0 for c, _, _, _ in records),
        "h tied among the three": sum(e["tie"] for _, e in complete),
        "fewer than three noise blocks": sum((c["width"] // 5) * (c["height"] // 5) < 3 for c, _ in complete),
        "256 fg equal to F W H": sum(256 * e["foreground"] == c["f"] * c["width"] * c["height"]
                                     for c, e in complete),
    }
    return {name: int(count) for name, count in counts.items()}


if __name__ == "__main__":
    sys.exit(main())
