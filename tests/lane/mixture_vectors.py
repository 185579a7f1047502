#!/usr/bin/env python3
"""Stimulus and expected results for the mixture testbench, from model/fixed.py."""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import fixed  # noqa: E402
from model.params import CODE_MAX, GRADED_DOWN, GRADED_UP, MEAN, SIGMA, VARIANCE, WEIGHT, Params  # noqa: E402

HEIGHT, WIDTH = 8, 16


def random_params(rng, case):
    if case == 0:
        return Params()
    k1 = int(rng.integers(1, 256))
    k2 = int(rng.integers(k1, 256)) if rng.random() < 0.8 else int(rng.integers(0, 256))
    extremes = [0, 1, 62, 63]
    pick = lambda: int(rng.choice(extremes)) if rng.random() < 0.25 else int(rng.integers(0, 64))  # noqa: E731
    return Params(k1=k1, k2=k2, kbf=pick(), vinit=pick(), winit=pick())


def random_records(rng, luma, params):
    """Records whose means sit around the match limits and the graded-step limits, with many ties and extremes."""
    shape = luma.shape + (3,)
    x = 16 * luma[..., None].astype(np.int64)
    variance = rng.integers(0, 64, shape)
    variance = np.where(rng.random(shape) < 0.1, rng.choice([0, 63], shape), variance)

    # weights from a short list, so equal weights are common
    weight = rng.choice([0, 0, 1, 2, 3, 5, 23, 24, 25, 62, 63], shape)
    weight = np.where(rng.random(shape) < 0.2, rng.integers(0, 64, shape), weight)

    # distance as a multiple of each match limit, or anywhere
    sigma = SIGMA[variance]
    scale = rng.choice([params.k1, params.k2, 8], shape) * sigma / 8.0
    distance = np.round(scale * rng.uniform(0.0, 1.6, shape)).astype(np.int64)
    distance += rng.integers(-1, 2, shape)

    # or on either side of one of the graded-step limits
    bounds = np.array(GRADED_UP + (GRADED_DOWN,))
    bound = rng.choice(bounds, shape)
    edge = np.where(bound == GRADED_DOWN, -(-GRADED_DOWN * sigma // 16) - rng.integers(0, 2, shape),
                    bound * sigma // 16 + rng.integers(0, 2, shape))
    distance = np.where(rng.random(shape) < 0.3, edge, distance)

    # the sign that keeps the mean in range, where one does
    sign = rng.choice([-1, 1], shape)
    sign = np.where(x + distance > 4095, -1, np.where(x - distance < 0, 1, sign))
    mean = np.clip(x + sign * distance, 0, 4095)
    far = rng.random(shape) < 0.1
    mean = np.where(far, rng.choice([0, 4095, 1, 4094], shape), mean)
    mean = np.where(rng.random(shape) < 0.05, x, mean)

    records = np.stack([mean, variance, weight], axis=-1)

    # canonical empties in some frames, arbitrary ones in the others
    if rng.random() < 0.5:
        for component in (1, 2):
            empty = records[..., component, WEIGHT] == 0
            records[..., component, MEAN] = np.where(empty, records[..., component - 1, MEAN],
                                                     records[..., component, MEAN])
            records[..., component, VARIANCE] = np.where(empty, records[..., component - 1, VARIANCE],
                                                         records[..., component, VARIANCE])
    return records


def random_luma(rng):
    luma = rng.integers(0, 256, (HEIGHT, WIDTH))
    return np.where(rng.random(luma.shape) < 0.05, rng.choice([0, 255], luma.shape), luma)


def pack_record(record):
    value = 0
    for component in range(3):
        value = (value << 12) | int(record[component, MEAN])
        value = (value << 6) | int(record[component, VARIANCE])
        value = (value << 6) | int(record[component, WEIGHT])
    return value


def build(frames, seed):
    rng = np.random.default_rng(seed)
    stimulus, expected = [], []
    limits_seen = set()
    counts = {"matched1": 0, "matched2": 0, "surround_only": 0, "unmatched": 0, "sudden": 0,
              "ties": 0, "secondary": 0, "weight_max": 0, "variance_max": 0, "variance_min": 0,
              "step_down": 0, **{f"step{step}": 0 for step in range(7)}, "clip_high": 0, "clip_low": 0}
    for case in range(frames):
        params = random_params(rng, case)
        luma = random_luma(rng)
        pre = random_records(rng, luma, params)
        flag = bool(rng.random() < 0.3)
        post, bk, matched = fixed.update(luma, pre, flag, params)

        # the surround input, computed as the lane computes it from the stored flags
        x = 16 * luma.astype(np.int64)
        distance = np.abs(x[..., None] - pre[..., MEAN])
        sigma = SIGMA[pre[..., VARIANCE]]
        near1 = (pre[..., WEIGHT] > 0) & (8 * distance <= params.k1 * sigma)
        near2 = (pre[..., WEIGHT] > 0) & (8 * distance <= params.k2 * sigma)
        background = near1[..., 0]
        surround = fixed.neighbour_any(background)

        counts["matched1"] += int(near1.any(axis=-1).sum())
        only2 = ~near1.any(axis=-1) & near2.any(axis=-1)
        counts["matched2"] += int((only2 & surround).sum())
        counts["surround_only"] += int((only2 & ~surround).sum())
        counts["unmatched"] += int((matched < 0).sum())
        counts["sudden"] += int(flag) * luma.size
        counts["ties"] += int(((post[..., 0, WEIGHT] == post[..., 1, WEIGHT])
                               | (post[..., 1, WEIGHT] == post[..., 2, WEIGHT])).sum())
        counts["weight_max"] += int((post[..., WEIGHT] == CODE_MAX).sum())
        counts["variance_max"] += int(((pre[..., VARIANCE] == CODE_MAX) & (post[..., VARIANCE] == CODE_MAX)).sum())
        counts["variance_min"] += int(((pre[..., VARIANCE] == 0) & (post[..., VARIANCE] == 0)).sum())
        counts["secondary"] += int(((matched >= 0) & (bk != post[..., 0, MEAN])).sum())

        # graded variance step of the matched component, counted from the 16 d compares
        chosen = np.maximum(matched, 0)[..., None]
        code = np.take_along_axis(pre[..., VARIANCE], chosen, axis=-1)[..., 0]
        gap = np.take_along_axis(distance, chosen, axis=-1)[..., 0]
        spread = SIGMA[code]
        step = sum((16 * gap > bound * spread).astype(np.int64) for bound in GRADED_UP)
        step = np.where(16 * gap < GRADED_DOWN * spread, -1, step)
        step = np.where(matched >= 0, step, -2)
        counts["step_down"] += int((step == -1).sum())
        for value in range(7):
            counts[f"step{value}"] += int((step == value).sum())
        counts["clip_high"] += int(((step > 0) & (code + step > CODE_MAX)).sum())
        counts["clip_low"] += int(((step == -1) & (code == 0)).sum())
        for limit_index, bound in enumerate(GRADED_UP + (GRADED_DOWN,)):
            edge = -(-bound * spread // 16) - 1 if bound == GRADED_DOWN else bound * spread // 16
            for side in (0, 1):
                hit = (matched >= 0) & (gap == edge + side)
                limits_seen.update((int(value), limit_index, side) for value in np.unique(code[hit]))

        for y in range(HEIGHT):
            for x_ in range(WIDTH):
                word = params.k1
                word = (word << 8) | params.k2
                word = (word << 6) | params.kbf
                word = (word << 6) | params.vinit
                word = (word << 6) | params.winit
                word = (word << 1) | int(flag)
                word = (word << 1) | int(surround[y, x_])
                word = (word << 8) | int(luma[y, x_])
                word = (word << 72) | pack_record(pre[y, x_])
                stimulus.append(word)

                code = 3 if matched[y, x_] < 0 else int(matched[y, x_])
                result = pack_record(post[y, x_])
                result = (result << 12) | int(bk[y, x_])
                result = (result << 2) | code
                result = (result << 1) | int(background[y, x_])
                expected.append(result)

    counts["graded_edges"] = len(limits_seen)
    return stimulus, expected, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--frames", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", type=int, default=None,
                        help="flip the BK LSB of this expected vector, for the negative test")
    args = parser.parse_args()

    stimulus, expected, counts = build(args.frames, args.seed)
    if args.corrupt is not None:
        expected[args.corrupt] ^= 1 << 3
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "stimulus.hex").write_text("".join(f"{word:032x}\n" for word in stimulus))
    (args.out / "expected.hex").write_text("".join(f"{word:024x}\n" for word in expected))
    print(f"{len(stimulus)} vectors, " + ", ".join(f"{key} {value}" for key, value in counts.items()))

    # every case the testbench must see
    missing = [key for key, value in counts.items() if value == 0]
    if missing:
        print(f"FAIL vectors lack cases: {', '.join(missing)}")
        return 1

    # both sides of every graded limit of every code, on a matched component
    edges = (CODE_MAX + 1) * (len(GRADED_UP) + 1) * 2
    if counts["graded_edges"] != edges:
        print(f"FAIL vectors reach {counts['graded_edges']} of {edges} graded-limit edges")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
