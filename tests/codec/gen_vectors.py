#!/usr/bin/env python3
"""Write the codec testbench vectors, with every expected word and count from model.codec."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import codec  # noqa: E402

FIELD_BITS = np.array([12, 6, 6] * 3)
PREVIOUS_PIXEL = (0, 1, 2, 5, 8)
OFFSET_PIXEL = (3, 6)

# line flags
RAW = 1
CHECK_RECORDS = 2
ENCODE = 4
BUDGET = 8

# decoder error bits, as state_decoder reports them
LEFT_OVER = 1
RAN_OUT = 2
BAD_CODE = 4

# largest coded ratio the SDRAM channel carries at 85% efficiency
BREAK_EVEN = {960: 0.76, 1280: 0.87}

# the image of each lane line width, for the encoder budget and the line period
IMAGE = {960: "dual1080", 1280: "quad720"}

# Clock limits without stalls: 2.5 clocks per record on ordinary lines and
# on evenly coded lines up to break-even, one word per clock on raw lines
# with a few clocks of pipeline around them
SUSTAINED = 2.5
RAW_SLACK = 12


class Line:
    tamper = False
    clock_rule = True

    def __init__(self, records, flags=0, words=None, error=0, mask=0b111, limit=0):
        self.records = np.asarray(records, dtype=np.int64)
        self.width = self.records.shape[0]
        self.budget = codec.ENCODE_BUDGET[IMAGE.get(self.width, "quad720")]
        self.is_raw, stored = codec.store_line(self.records, self.budget if Line.clock_rule else None)
        self.stored = np.asarray(stored, dtype=np.uint32)
        self.coded = codec.coded_length(self.records)
        self.clocks = codec.encoder_clock(self.records)
        self.words = self.stored if words is None else np.asarray(words, dtype=np.uint32)
        self.flags = flags | (RAW if self.is_raw else 0)
        self.error = error
        self.mask = mask
        self.limit = limit
        if limit:
            self.flags |= BUDGET

        # the model must read its own output back
        stored = self.stored.copy()
        if Line.tamper:
            stored[len(stored) // 2] ^= 1 << 3
        back = codec.load_line(self.is_raw, stored, self.width)
        if not np.array_equal(back, self.records):
            raise SystemExit(f"model does not read back a line of {self.width} pixels")

    def entry(self):
        return ((self.width << 116) | (self.flags << 112) | (len(self.stored) << 96)
                | (len(self.words) << 80) | (self.coded << 64) | (self.error << 60)
                | (self.mask << 56) | (self.limit << 40) | (self.clocks << 24) | (self.budget << 12))


# Records

def records_from_residuals(residuals):
    """Records whose stream residuals are the given (W, 9) signed values."""
    width = residuals.shape[0]
    values = np.zeros((width, 9), dtype=np.int64)
    previous = np.zeros(9, dtype=np.int64)
    for pixel in range(width):
        for stream in range(9):
            if stream in PREVIOUS_PIXEL:
                base = previous[stream]
            elif stream in OFFSET_PIXEL:
                base = values[pixel, stream - 3] + previous[stream] - previous[stream - 3]
            else:
                base = values[pixel, stream - 3]
            values[pixel, stream] = (base + residuals[pixel, stream]) % (1 << FIELD_BITS[stream])
        previous = values[pixel]
    return values.reshape(width, 3, 3)


def residual_of_length(rng, length, bits):
    """A residual whose order-0 Exp-Golomb code is `length` bits long."""
    top = (length - 1) // 2
    low, high = (1 << top) - 1, (1 << (top + 1)) - 2
    high = min(high, 1 << bits)
    u = int(rng.integers(low, high + 1))
    return (u + 1) // 2 if u % 2 else -(u // 2)


def records_from_lengths(rng, lengths):
    residuals = np.zeros(lengths.shape, dtype=np.int64)
    for (pixel, stream), length in np.ndenumerate(lengths):
        residuals[pixel, stream] = residual_of_length(rng, length, FIELD_BITS[stream])
    records = records_from_residuals(residuals)

    # the shape of a line is only worth testing if the model codes it as planned
    if not np.array_equal(codec.code_lengths(records), lengths):
        raise SystemExit("records do not code to the planned lengths")
    return records


def longest_lengths(width):
    return np.tile(2 * FIELD_BITS + 1, (width, 1))


def background_line(rng, width, noise=3):
    """Records shaped like a settled background with some secondary components."""
    luma = np.cumsum(rng.integers(-1, 2, width)) + int(rng.integers(40, 200))
    luma = np.clip(luma, 16, 235)
    records = np.zeros((width, 3, 3), dtype=np.int64)
    records[:, 0, 0] = np.clip(16 * luma + rng.integers(-noise, noise + 1, width), 0, 4095)
    records[:, 0, 1] = 30 + (np.cumsum(rng.random(width) < 0.05) % 4)
    records[:, 0, 2] = np.where(rng.random(width) < 0.9, 63, rng.integers(20, 64, width))
    for component in (1, 2):
        active = rng.random(width) < 0.3 / component
        offset = rng.integers(40, 600, width) * rng.choice([-1, 1], width)
        mean = np.clip(records[:, 0, 0] + offset, 0, 4095)
        records[:, component, 0] = np.where(active, mean, records[:, component - 1, 0])
        records[:, component, 1] = np.where(active, rng.integers(30, 50, width),
                                            records[:, component - 1, 1])
        records[:, component, 2] = np.where(active, rng.integers(1, 20, width), 0)
    return records


def random_line(rng, width):
    records = np.zeros((width, 3, 3), dtype=np.int64)
    records[..., 0] = rng.integers(0, 4096, (width, 3))
    records[..., 1:] = rng.integers(0, 64, (width, 3, 2))
    return records


def crossing_lengths(rng, width):
    """Every stream crosses a word boundary in pixels 2 and 4, the second time
    with its leading one still in the old word, and the mean streams cross
    again with 25-bit codes from pixel 8."""
    lengths = rng.choice([1, 3, 5], (width, 9))
    lengths[0] = np.where(FIELD_BITS == 12, 25, 13)
    lengths[1] = np.where(FIELD_BITS == 12, 1, 13)
    lengths[2:5] = 13
    lengths[5:8] = np.where(FIELD_BITS == 12, 3, 1)
    lengths[8:12, FIELD_BITS == 12] = 25
    return lengths


def lengths_for_count(rng, width, target):
    """Code lengths whose coded line takes exactly `target` words."""
    lengths = rng.choice([3, 5, 7, 9], (width, 9))
    for _ in range(200000):
        count = int(np.sum((lengths.sum(axis=0) + 31) // 32))
        if count == target:
            return lengths
        pixel, stream = int(rng.integers(width)), int(rng.integers(9))
        longest = 2 * FIELD_BITS[stream] + 1
        step = 2 if count < target else -2
        lengths[pixel, stream] = min(max(lengths[pixel, stream] + step, 1), longest)
    raise SystemExit(f"no line of {width} pixels codes to {target} words")


def front_loaded_lengths(width, limit):
    """Longest codes at the start of the line and one-bit codes after them,
    with as many long pixels as keep the line below `limit` words."""
    best = None
    for heavy in range(width):
        lengths = np.ones((width, 9), dtype=np.int64)
        lengths[:heavy] = 2 * FIELD_BITS + 1
        if np.sum((lengths.sum(axis=0) + 31) // 32) >= limit:
            break
        best = lengths
    return best


# Line sets

def mixed_set(rng, widths):
    lines = []
    for width in widths:
        lines.append(Line(background_line(rng, width), CHECK_RECORDS | ENCODE))
        lines.append(Line(random_line(rng, width), CHECK_RECORDS | ENCODE))
        lines.append(Line(records_from_lengths(rng, longest_lengths(width)), CHECK_RECORDS | ENCODE))
        heavy = longest_lengths(width)
        heavy[width // 4:] = 1
        lines.append(Line(records_from_lengths(rng, heavy), CHECK_RECORDS | ENCODE))
        lines.append(Line(records_from_lengths(rng, crossing_lengths(rng, width)), CHECK_RECORDS | ENCODE))
        raw = codec.raw_words(width)
        for target in (raw, raw - 1):
            lines.append(Line(records_from_lengths(rng, lengths_for_count(rng, width, target)),
                              CHECK_RECORDS | ENCODE))
    return lines


def error_set(rng, widths):
    lines = []
    for width in widths:
        coded = Line(background_line(rng, width))
        raw = Line(random_line(rng, width))
        if coded.is_raw or not raw.is_raw:
            raise SystemExit("error lines need one coded and one raw line")
        extra = rng.integers(0, 1 << 32, 2, dtype=np.uint64).astype(np.uint32)
        lines.append(Line(coded.records, CHECK_RECORDS, np.concatenate([coded.stored, extra]), LEFT_OVER))
        lines.append(Line(coded.records, 0, coded.stored[:-1], RAN_OUT, RAN_OUT))
        lines.append(Line(raw.records, CHECK_RECORDS, np.concatenate([raw.stored, extra[:1]]), LEFT_OVER))
        lines.append(Line(raw.records, 0, raw.stored[:-1], RAN_OUT))
        broken = coded.stored.copy()
        broken[0] = 0
        lines.append(Line(coded.records, 0, broken, BAD_CODE, BAD_CODE))
        lines.append(Line(coded.records, CHECK_RECORDS))
    return lines


def rate_set(rng, widths):
    """Line shapes for the throughput table. Lines whose long codes come first
    are held to the line period, which the lane meets by storing them raw when
    the encoder could not code them in time."""
    lines = []
    for width in widths:
        sustained = int(SUSTAINED * width)
        period = codec.LINE_CLOCKS[IMAGE[width]]
        for _ in range(2):
            lines.append(Line(background_line(rng, width, noise=8), CHECK_RECORDS | ENCODE, limit=sustained))
        heavy = longest_lengths(width)
        heavy[width // 3:] = np.where(FIELD_BITS == 12, 3, 1)
        lines.append(Line(records_from_lengths(rng, heavy), CHECK_RECORDS | ENCODE, limit=period))
        carried = int(BREAK_EVEN[width] * codec.raw_words(width))
        lines.append(Line(records_from_lengths(rng, front_loaded_lengths(width, carried)),
                          CHECK_RECORDS | ENCODE, limit=period))
        lines.append(Line(records_from_lengths(rng, front_loaded_lengths(width, codec.raw_words(width))),
                          CHECK_RECORDS | ENCODE, limit=period))
        lines.append(Line(records_from_lengths(rng, lengths_for_count(rng, width, carried)),
                          CHECK_RECORDS | ENCODE, limit=sustained))
        random = random_line(rng, width)
        lines.append(Line(random, CHECK_RECORDS | ENCODE, limit=codec.raw_words(width) + RAW_SLACK))
    return lines


def write_set(directory, name, lines, corrupt=None):
    directory.mkdir(parents=True, exist_ok=True)
    records = np.concatenate([line.records for line in lines])
    stored = np.concatenate([line.stored for line in lines])
    words = np.concatenate([line.words for line in lines])

    packed = []
    for record in records.reshape(-1, 9):
        value = 0
        for stream, field in enumerate(record):
            value = (value << int(FIELD_BITS[stream])) | int(field)
        packed.append(value)

    if corrupt == "records":
        packed[len(packed) // 2] ^= 1 << 40
    if corrupt == "stored":
        stored = stored.copy()
        stored[len(stored) // 2] ^= 1 << 7
    entries = [line.entry() for line in lines]
    if corrupt in ("coded", "clocks"):
        index = next(i for i, line in enumerate(lines) if line.flags & ENCODE)
        entries[index] += 1 << (64 if corrupt == "coded" else 24)

    def dump(suffix, values, digits):
        with open(directory / f"{name}.{suffix}", "w") as out:
            out.write("\n".join(f"{int(value):0{digits}x}" for value in values) + "\n")

    dump("lines", [len(lines)] + entries, 32)
    dump("records", packed, 18)
    dump("stored", stored, 8)
    dump("words", words, 8)
    print(f"{name}: {len(lines)} lines, {len(packed)} records, {len(stored)} stored words")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--widths", default="16,64,960,1280")
    parser.add_argument("--tamper", action="store_true",
                        help="damage a stored word before the model reads it back, which must fail")
    args = parser.parse_args()

    Line.tamper = args.tamper
    rng = np.random.default_rng(args.seed)
    widths = [int(value) for value in args.widths.split(",")]
    sets = {
        "mixed": mixed_set(rng, widths),
        "errors": error_set(rng, [16, 64, 960]),
        "rate": rate_set(rng, [960, 1280]),
    }
    for name, lines in sets.items():
        write_set(args.out, name, lines)

    # one damaged expected value per copy, for the runs that must fail
    for corrupt in ("records", "stored", "coded", "clocks"):
        write_set(args.out / f"bad-{corrupt}", "mixed", sets["mixed"], corrupt)

    # the rate lines as stored without the clock rule, where the worst orders
    # must miss their line period
    Line.clock_rule = False
    write_set(args.out / "bad-choice", "rate", rate_set(np.random.default_rng(args.seed + 1), [960, 1280]))


if __name__ == "__main__":
    main()
