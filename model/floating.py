"""Floating-point reference of the lane algorithm, for the mask comparison."""

import numpy as np

from . import fixed
from .params import CODE_MAX, Params

# The variance code moves sigma by a factor 2^(1/9) per frame, so sigma^2 by 2^(2/9).
# We give the recursive form the same per-frame factor, so a run of frames with d = 0
# shrinks sigma^2 exactly as fast as the code steps down.
ALPHA = 1 - 2 ** (-2 / 9)
MEAN_STEP = 1 / 16
NOISE_DB = 3.0


def initial_sigma(params):
    return 0.5 * 2 ** (params.vinit / 9)


def learned_state(luma, params):
    luma = np.asarray(luma, dtype=np.float64)
    shape = luma.shape + (3,)
    mean = np.broadcast_to(luma[..., None], shape).copy()
    variance = np.full(shape, initial_sigma(params) ** 2)
    weight = np.zeros(shape, dtype=np.int64)
    weight[..., 0] = params.kbf
    return mean, variance, weight


def update(luma, state, flag, params):
    x = np.asarray(luma, dtype=np.float64)[..., None]
    mean, variance, weight = state
    distance = np.abs(x - mean)
    sigma = np.sqrt(variance)
    near1 = (weight > 0) & (distance <= params.k1 / 8 * sigma)
    near2 = (weight > 0) & (distance <= params.k2 / 8 * sigma)

    surround = fixed.neighbour_any(near1[..., 0])
    matched = np.where(near1.any(axis=-1), near1.argmax(axis=-1),
                       np.where(surround & near2.any(axis=-1), near2.argmax(axis=-1), -1))
    is_matched = matched >= 0
    chosen = np.arange(3) == matched[..., None]

    new_mean = np.where(chosen, mean + MEAN_STEP * np.sign(x - mean), mean)
    new_variance = np.where(chosen, variance + ALPHA * (distance ** 2 - variance), variance)
    raised = np.minimum(weight + 1, CODE_MAX)
    if flag:
        raised = np.maximum(raised, weight[..., :1])
    new_weight = np.where(chosen, raised, np.maximum(weight - 1, 0))

    fresh = ~is_matched
    new_mean[..., 2] = np.where(fresh, x[..., 0], new_mean[..., 2])
    new_variance[..., 2] = np.where(fresh, initial_sigma(params) ** 2, new_variance[..., 2])
    new_weight[..., 2] = np.where(fresh, params.winit, new_weight[..., 2])

    order = np.argsort(-new_weight, axis=-1, kind="stable")
    post = [np.take_along_axis(field, order, axis=-1) for field in (new_mean, new_variance, new_weight)]
    for component in (1, 2):
        empty = post[2][..., component] == 0
        for field in post[:2]:
            field[..., component] = np.where(empty, field[..., component - 1], field[..., component])

    index = np.maximum(matched, 0)[..., None]
    matched_mean = np.take_along_axis(new_mean, index, axis=-1)[..., 0]
    matched_weight = np.take_along_axis(new_weight, index, axis=-1)[..., 0]
    bk = np.where(is_matched & (matched_weight >= params.kbf), matched_mean, post[0][..., 0])
    return tuple(post), bk


def _windows(values):
    height, width = values.shape
    padded = np.pad(values, 1, mode="edge")
    return [padded[dy:dy + height, dx:dx + width] for dy in (0, 1, 2) for dx in (0, 1, 2)]


def filtered_difference(luma, bk):
    ad = np.abs(np.asarray(luma, dtype=np.float64) - bk)
    a = sum(_windows(ad)) / 9
    return np.maximum.reduce(_windows(a))


def global_threshold(d):
    bins = np.minimum(np.floor(d), fixed.HISTOGRAM_BINS - 1).astype(np.int64)
    histogram, _, counts = fixed.threshold_blocks(bins)
    height, width = d.shape
    columns = counts.shape[1]
    block = (np.arange(height) // fixed.THRESHOLD_BLOCK)[:, None] * columns \
        + np.arange(width) // fixed.THRESHOLD_BLOCK
    sums = np.bincount(block.ravel(), weights=d.ravel(), minlength=counts.size)
    width_bins = fixed.HISTOGRAM_BINS // fixed.SECTIONS
    sections = histogram.reshape(histogram.shape[:-1] + (fixed.SECTIONS, width_bins))
    peaks = sections.argmax(axis=-1) + width_bins * np.arange(fixed.SECTIONS)
    return (peaks.sum() + (sums / counts.ravel()).sum()) / (5 * counts.size)


def noise(luma, hc_prev, vr_prev, nv_prev):
    h, scaled = fixed.noise_blocks(luma)
    variance = scaled / 625
    hq = np.minimum(h, fixed.HOMOGENEITY_MAX)
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio_db = np.abs(10 * np.log10(variance / vr_prev))
    ratio_db = np.where((variance == 0) & (vr_prev == 0), 0.0, ratio_db)
    selected = (hq <= hc_prev) & (ratio_db < NOISE_DB)
    nv = variance[selected].mean() if selected.any() else nv_prev
    histogram = np.bincount(hq.ravel(), minlength=fixed.HOMOGENEITY_MAX + 1)
    hc = fixed.cutoff_from_histogram(histogram, h.size)
    vr = fixed.reference_from_candidates(fixed.noise_candidates(h, scaled, 0, h.shape[1])) / 625
    return hc, vr, nv


def quantize(t1, levels):
    q0, q1, q2 = levels
    if t1 <= (q0 + q1) / 2:
        return 0
    if t1 <= (q1 + q2) / 2:
        return 1
    return 2


def masks(frames, params=Params(), thresholds=None):
    """Masks of every frame. The threshold used by each frame is appended to thresholds if given."""
    frames = np.asarray(frames)
    count, height, width = frames.shape
    result = np.zeros((count, height, width), dtype=bool)
    state = learned_state(frames[0], params)
    t_index, hc, vr, nv, flag = 1, fixed.HOMOGENEITY_MAX, 0.0, 0.0, False
    for index, luma in enumerate(frames):
        state, bk = update(luma, state, flag, params)
        d = filtered_difference(luma, bk)
        mask = d > params.q[t_index]
        result[index] = mask
        if thresholds is not None:
            thresholds.append(params.q[t_index])

        hc_next, vr_next, nv = noise(luma, hc, vr, nv)
        t1 = global_threshold(d) + params.a / 256 * nv
        t_index += int(np.sign(quantize(t1, params.q) - t_index))
        hc, vr = hc_next, vr_next
        flag = mask.sum() > params.f / 256 * mask.size
    return result
