# Fixed point against floating point

We compare the masks of the bit-exact lane (`Lane`, every frame received
whole, no skips) with those of the floating-point model on every acceptance
scene at 1280 x 720 for 31 frames. The first frame is left out, because
both models learn it. The bar is under 1% of mask pixels.

    python3 tools/fixed_vs_float.py --frames 31 --jobs 4

This took 5 minutes on 4 cores. `summary.csv` holds the table below and
`frames.csv` the figures of every frame, with the threshold that each
model used.

| Scene | Differing pixels, before / after | Worst frame, before / after | Foreground, fixed / float (after) | Bar (after) |
|---|---|---|---|---|
| sensor_noise | 0.000% / 0.000% | 0.000% / 0.000% | 0.00% / 0.00% | pass |
| moving_objects | 0.065% / 0.036% | 0.107% / 0.084% | 4.20% / 4.23% | pass |
| illumination | 2.860% / **1.387%** | 12.180% / 3.832% | 9.26% / 9.15% | **fail** |
| unplugged | 0.009% / 0.002% | 0.032% / 0.007% | 2.62% / 2.62% | pass |
| drifting_clocks | 0.001% / 0.001% | 0.004% / 0.004% | 1.43% / 1.43% | pass |
| incompressible | 0.050% / 0.006% | 0.130% / 0.016% | 99.99% / 100.00% | pass |
| seam_columns | 0.000% / 0.000% | 0.000% / 0.000% | 0.31% / 0.31% | pass |
| seam_churn | 0.000% / 0.000% | 0.001% / 0.001% | 0.93% / 0.93% | pass |

The "before" figures are from the first run, with thresholds rounded down
and the levels at 10, 14 and 20. The specification since rounds ``mu``,
``Tg`` and the noise term of ``T1`` to nearest and sets the levels to 8, 12
and 17. The floating model's algorithm was not changed (its ``alpha`` is still
``1 - 2^(-2/9)``, derived from the variance code's step), and it takes the
new levels from the same ``Params``.

`python3 tools/fixed_vs_float.py --self-test` flips 2% of the pixels of a
mask set and checks that the comparison reports them over the bar.

## Illumination still misses the bar

The illumination scene differs in 1.39% of its pixels, against 2.86%
before, and still fails. The new rounding and levels did what they were
for: the two models now use the same threshold in every frame of every
scene, where before the fixed model sat at 10 while the floating one used
14 from frame 15 on. Forcing the floating model to the fixed model's
threshold sequence gives the same 1.39%, so none of what is left comes
from the threshold decision. Two things remain, both measured with scratch
scripts that instrument the two models.

The first is the rounding of the difference. The fixed model rounds
``AD`` and the 3x3 mean to whole grey levels, so a pixel is foreground
only when its filtered difference rounds above ``T``, which is a real
``D`` of about ``T + 0.5``. The floating model sets the bit as soon as
``D > T``. Before the step the scene brightens the facade by about a grey
level a frame, the one-LSB mean step cannot follow, and the difference of
a broad band of pixels settles near 12, the threshold. In frames 10 to 14
every differing pixel is foreground in the floating model only, with a
median ``D`` of 12.2 to 12.4 there and 12 in the fixed model. Comparing the
floating ``D`` against ``T + 0.5`` instead cuts frame 13 from 3.5% to 1.0%
and the whole scene from 1.39% to 1.05%.

The second is the spread, and it is what keeps the scene over 1% after the
step. The variance code grows sigma by 8% a frame whenever the deviation
exceeds it, while the recursive form grows sigma squared in proportion to
``d^2``. On the facade, where the mean lags the ramp by about 11 grey
levels, the fixed model's sigma grows further. On the pixels concerned
the median sigma at the step is 8.0 in the fixed model and 7.0 in the
floating one, and the input lands a median 22.75 grey levels from the old
mean, 3.0 fixed sigmas and 3.3 floating ones. Within the 3.5-sigma level
of the hysteresis match lie 89% of these pixels in the fixed model and
61% in the floating one, so the fixed model keeps the old component where
the floating one replaces it. From frame 16 on about 1.8% of the pixels
hold backgrounds more than 2 grey levels apart in the two models, and the
3x3 mean and max spread that to between 0.6% and 3.8% of the mask in each
frame.

| Illumination, differing pixels | Whole scene | Frames 10 to 14, worst | Frames 16 to 30, worst |
|---|---|---|---|
| first run | 2.86% | 3.0% (frame 11) | 12.2% (frame 25) |
| this run | 1.39% | 3.5% (frame 13) | 3.8% (frame 24) |
| this run, floating ``D`` compared with ``T + 0.5`` (scratch) | 1.05% | 1.0% (frame 13) | 3.2% (frame 23) |

Neither model was changed to close the gap. Moving the floating comparison
by half a level would make it follow the fixed model's rounding rather
than the algorithm, and retuning ``alpha`` toward the fixed model is ruled
out. A fix belongs in the specification, for example keeping the filtered
difference in half grey levels, and it would still leave about 1.05%
from the variance law on this scene.

## Not covered

The comparison is 31 frames at 1280 x 720 only. The dual1080 masks equal
those of one lane on the whole frame (see `runs/coded_ratio`), so they were
not compared separately. The illumination ramp of this scene moves 0.9 grey
levels per frame in a 31-frame run and 0.09 in a 300-frame run, so a
full-length run is gentler on both causes, but we did not run it.
