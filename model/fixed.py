"""One frame of the fixed-point algorithm over a whole frame."""

from dataclasses import dataclass

import numpy as np

from .params import CODE_MAX, GRADED_DOWN, GRADED_UP, MEAN, SIGMA, VARIANCE, WEIGHT, Params

THRESHOLD_BLOCK = 64
HISTOGRAM_BINS = 32
SECTIONS = 4
NOISE_BLOCK = 5
HOMOGENEITY_MAX = 1023


@dataclass
class Decisions:
    t_index: int = 1
    hc: int = HOMOGENEITY_MAX
    vr: int = 0
    nv: int = 0
    flag: bool = False
    resume: int = 0


@dataclass
class FrameResult:
    post: np.ndarray
    bk: np.ndarray
    matched: np.ndarray
    ad: np.ndarray
    a: np.ndarray
    d: np.ndarray
    mask: np.ndarray
    t: int
    tg: int
    t1: int
    tq: int
    nv: int
    hc: int
    vr: int
    selected: int
    fg: int
    next_decisions: Decisions


# Mixture update

def learned_records(luma, params=Params()):
    luma = np.asarray(luma, dtype=np.int64)
    records = np.empty(luma.shape + (3, 3), dtype=np.int64)
    records[..., MEAN] = 16 * luma[..., None]
    records[..., VARIANCE] = params.vinit
    records[..., WEIGHT] = 0
    records[..., 0, WEIGHT] = params.kbf
    return records


def neighbour_any(flags):
    """True where any of the eight neighbours inside the frame is set."""
    height, width = flags.shape
    padded = np.zeros((height + 2, width + 2), dtype=bool)
    padded[1:-1, 1:-1] = flags
    result = np.zeros_like(flags)
    for dy in (0, 1, 2):
        for dx in (0, 1, 2):
            if dy != 1 or dx != 1:
                result |= padded[dy:dy + height, dx:dx + width]
    return result


def variance_step(distance, sigma, params):
    if not params.graded_variance:
        return np.where(distance > sigma, 1, np.where(2 * distance < sigma, -1, 0))
    up = sum((16 * distance > bound * sigma).astype(np.int64) for bound in GRADED_UP)
    return np.where(16 * distance < GRADED_DOWN * sigma, -1, up)


def update(luma, pre, flag, params):
    x = 16 * np.asarray(luma, dtype=np.int64)[..., None]
    pre = np.asarray(pre, dtype=np.int64)
    mean, variance, weight = pre[..., MEAN], pre[..., VARIANCE], pre[..., WEIGHT]
    sigma = SIGMA[variance]
    distance = np.abs(x - mean)
    near1 = (weight > 0) & (8 * distance <= params.k1 * sigma)
    near2 = (weight > 0) & (8 * distance <= params.k2 * sigma)

    # hysteresis match with the surrounding check on stored state
    surround = neighbour_any(near1[..., 0])
    matched = np.where(near1.any(axis=-1), near1.argmax(axis=-1),
                       np.where(surround & near2.any(axis=-1), near2.argmax(axis=-1), -1))
    is_matched = matched >= 0
    chosen = np.arange(3) == matched[..., None]

    # matched component
    step = np.sign(x - mean)
    new_mean = np.where(chosen, mean + step, mean)
    new_variance = np.where(chosen, np.clip(variance + variance_step(distance, sigma, params), 0, CODE_MAX),
                            variance)
    raised = np.minimum(weight + 1, CODE_MAX)
    if flag:
        raised = np.maximum(raised, weight[..., :1])
    new_weight = np.where(chosen, raised, np.maximum(weight - 1, 0))

    # unmatched pixel replaces component 2
    fresh = ~is_matched
    new_mean[..., 2] = np.where(fresh, x[..., 0], new_mean[..., 2])
    new_variance[..., 2] = np.where(fresh, params.vinit, new_variance[..., 2])
    new_weight[..., 2] = np.where(fresh, params.winit, new_weight[..., 2])

    # stable reorder by weight, then the canonical form of empty components
    order = np.argsort(-new_weight, axis=-1, kind="stable")
    post = np.stack([np.take_along_axis(field, order, axis=-1)
                     for field in (new_mean, new_variance, new_weight)], axis=-1)
    for component in (1, 2):
        empty = post[..., component, WEIGHT] == 0
        post[..., component, MEAN] = np.where(empty, post[..., component - 1, MEAN], post[..., component, MEAN])
        post[..., component, VARIANCE] = np.where(empty, post[..., component - 1, VARIANCE],
                                                  post[..., component, VARIANCE])

    # background value
    index = np.maximum(matched, 0)[..., None]
    matched_mean = np.take_along_axis(new_mean, index, axis=-1)[..., 0]
    matched_weight = np.take_along_axis(new_weight, index, axis=-1)[..., 0]
    secondary = is_matched & (matched_weight >= params.kbf)
    bk = np.where(secondary, matched_mean, post[..., 0, MEAN])
    return post, bk, matched


# Change detection

def difference(luma, bk):
    luma = np.asarray(luma, dtype=np.int64)
    return np.minimum(255, (np.abs(16 * luma - bk) + 8) // 16)


def _windows(values):
    height, width = values.shape
    padded = np.pad(values, 1, mode="edge")
    return [padded[dy:dy + height, dx:dx + width] for dy in (0, 1, 2) for dx in (0, 1, 2)]


def mean3x3(ad):
    total = sum(_windows(np.asarray(ad, dtype=np.int64)))
    return (2 * total + 9) // 18


def max3x3(a):
    return np.maximum.reduce(_windows(np.asarray(a, dtype=np.int64)))


# Threshold

def threshold_blocks(d):
    """Histogram, sum and pixel count of every 64x64 threshold block, (rows, columns, ...)."""
    d = np.asarray(d, dtype=np.int64)
    height, width = d.shape
    rows = -(-height // THRESHOLD_BLOCK)
    columns = -(-width // THRESHOLD_BLOCK)
    block = (np.arange(height) // THRESHOLD_BLOCK)[:, None] * columns + np.arange(width) // THRESHOLD_BLOCK
    bins = np.minimum(d, HISTOGRAM_BINS - 1)
    histogram = np.bincount((block * HISTOGRAM_BINS + bins).ravel(), minlength=rows * columns * HISTOGRAM_BINS)
    sums = np.zeros(rows * columns, dtype=np.int64)
    np.add.at(sums, block.ravel(), d.ravel())
    counts = np.bincount(block.ravel(), minlength=rows * columns)
    return (histogram.reshape(rows, columns, HISTOGRAM_BINS), sums.reshape(rows, columns),
            counts.reshape(rows, columns))


def threshold_from_blocks(histogram, sums, counts):
    width = HISTOGRAM_BINS // SECTIONS
    sections = histogram.reshape(histogram.shape[:-1] + (SECTIONS, width))
    peaks = sections.argmax(axis=-1) + width * np.arange(SECTIONS)
    means = (2 * sums + counts) // (2 * counts)
    total = int(peaks.sum()) + int(means.sum())
    return (2 * total + 5 * counts.size) // (10 * counts.size)


def threshold_stats(d):
    histogram, sums, counts = threshold_blocks(d)
    return {"tg": threshold_from_blocks(histogram, sums, counts),
            "histogram": histogram, "sums": sums, "counts": counts}


def decide(tg, nv, t_index_prev, params):
    q0, q1, q2 = params.q
    t1 = tg + (params.a * nv + 2048) // 4096
    if 2 * t1 <= q0 + q1:
        level = 0
    elif 2 * t1 <= q1 + q2:
        level = 1
    else:
        level = 2
    t_index = t_index_prev + int(np.sign(level - t_index_prev))
    return {"t1": t1, "tq": params.q[level], "t_index": t_index, "t": params.q[t_index]}


# Noise estimate

def noise_blocks(luma):
    """Homogeneity h and 625 times the variance V of every whole 5x5 block, (rows, columns)."""
    luma = np.asarray(luma, dtype=np.int64)
    rows = luma.shape[0] // NOISE_BLOCK
    columns = luma.shape[1] // NOISE_BLOCK
    blocks = luma[:rows * NOISE_BLOCK, :columns * NOISE_BLOCK]
    p = blocks.reshape(rows, NOISE_BLOCK, columns, NOISE_BLOCK).transpose(0, 2, 1, 3)

    s1 = p.sum(axis=(-2, -1))
    s2 = (p * p).sum(axis=(-2, -1))
    variance = 25 * s2 - s1 * s1

    # four times the middle pixel minus the other four, on eight lines through the block
    lines = [p[..., row, :] for row in (1, 2, 3)] + [p[..., :, column] for column in (1, 2, 3)]
    lines.append(np.stack([p[..., k, k] for k in range(5)], axis=-1))
    lines.append(np.stack([p[..., k, 4 - k] for k in range(5)], axis=-1))
    h = sum(np.abs(5 * line[..., 2] - line.sum(axis=-1)) for line in lines)
    return h, variance


def cutoff_from_histogram(histogram, blocks):
    """Smallest HC with at least ceil(N / 10) blocks at or below it."""
    return int(np.searchsorted(np.cumsum(histogram), -(-blocks // 10)))


def reference_from_candidates(candidates):
    """VR from (h, block index, V) candidates: the median V of the three smallest (h, index)."""
    best = sorted(candidates)[:3]
    values = sorted(candidate[2] for candidate in best)
    if len(values) == 3:
        return values[1]
    return values[0]


def noise_candidates(h, variance, first_index, stride):
    """The three smallest (h, index, V) of a set of blocks, index counted over the whole frame."""
    rows, columns = h.shape
    index = np.arange(rows)[:, None] * stride + first_index + np.arange(columns)
    flat_h, flat_index, flat_v = h.ravel(), index.ravel(), variance.ravel()
    order = np.lexsort((flat_index, flat_h))[:3]
    return [(int(flat_h[k]), int(flat_index[k]), int(flat_v[k])) for k in order]


def noise_selection(h, variance, hc_prev, vr_prev):
    hq = np.minimum(h, HOMOGENEITY_MAX)
    selected = (hq <= hc_prev) & (vr_prev <= 2 * variance) & (variance <= 2 * vr_prev)
    histogram = np.bincount(hq.ravel(), minlength=HOMOGENEITY_MAX + 1)
    return int(variance[selected].sum()), int(selected.sum()), histogram


def noise_stats(luma, hc_prev, vr_prev):
    h, variance = noise_blocks(luma)
    nv_sum, nv_count, histogram = noise_selection(h, variance, hc_prev, vr_prev)
    if h.size:
        hc = cutoff_from_histogram(histogram, h.size)
        vr = reference_from_candidates(noise_candidates(h, variance, 0, h.shape[1]))
    else:
        hc, vr = hc_prev, vr_prev
    return {"hc": hc, "vr": vr, "nv_sum": nv_sum, "nv_count": nv_count,
            "h": h.ravel(), "v": variance.ravel()}


def noise_variance(nv_sum, nv_count, nv_prev):
    if nv_count == 0:
        return nv_prev
    return (16 * nv_sum) // (625 * nv_count)


# Whole frame

def sudden_illumination(fg, pixels, params):
    return 256 * fg > params.f * pixels


def frame(luma, pre, decisions, params=Params()):
    luma = np.asarray(luma, dtype=np.int64)
    t = params.q[decisions.t_index]
    post, bk, matched = update(luma, pre, decisions.flag, params)
    ad = difference(luma, bk)
    a = mean3x3(ad)
    d = max3x3(a)
    mask = d > t
    fg = int(mask.sum())

    tg = threshold_stats(d)["tg"]
    noise = noise_stats(luma, decisions.hc, decisions.vr)
    nv = noise_variance(noise["nv_sum"], noise["nv_count"], decisions.nv)
    decision = decide(tg, nv, decisions.t_index, params)
    following = Decisions(t_index=decision["t_index"], hc=noise["hc"], vr=noise["vr"], nv=nv,
                          flag=bool(sudden_illumination(fg, luma.size, params)), resume=decisions.resume)
    return FrameResult(post=post, bk=bk, matched=matched, ad=ad, a=a, d=d, mask=mask, t=t,
                       tg=tg, t1=decision["t1"], tq=decision["tq"], nv=nv, hc=noise["hc"],
                       vr=noise["vr"], selected=noise["nv_count"], fg=fg, next_decisions=following)
