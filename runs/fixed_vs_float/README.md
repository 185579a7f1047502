# Fixed point against floating point

We compare the masks of the bit-exact lane (`Lane`, every frame received
whole, no skips) with those of the floating-point model on every acceptance
scene at 1280 x 720 for 31 frames. The first frame is left out, because
both models learn it. The bar is under 1% of mask pixels.

    python3 tools/fixed_vs_float.py --frames 31 --jobs 4

The table below is the variance law the design used until d95200a, the
plain one-code step, whose figures are now written with `--plain-variance`
to `summary_plain.csv` and `frames_plain.csv`. The design now uses the
graded step of the third attempt below, and `summary.csv` and `frames.csv`
hold its figures, with the threshold that each model used in every frame.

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

The `binary_noise` scene joined the scene set after these two runs. It
differs in no pixel, and `summary.csv` lists it with the others.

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

## Third attempt: a graded variance step

The two runs above left the variance law as the cause after the step, so
the third attempt changes that law. The plain law steps the code up
whenever ``d > s`` and down only when ``2 d < s``. Under a deviation that
scatters around sigma it therefore ratchets up towards the largest
deviations, while the recursive form settles at their root mean square.
The floating model was left as it is, with the same ``alpha``.

### The graded step

In the code domain the recursive form moves sigma by
``4.5 log2(1 + alpha (r^2 - 1))`` codes in one frame, with ``r = d / s``,
because neighbouring codes differ by ``2^(1/9)`` in sigma. The graded step
is that figure rounded to the nearest whole code. It depends on ``r`` alone,
so the points where it changes are fixed ratios, and we keep them in
sixteenths. For the matched component, with ``s = SIGMA[v]``:

| Step | Condition | Exact ratio |
|---|---|---|
| -1 | ``16 d < 11 s`` | 0.693 |
| 0 | otherwise | |
| +1 | ``16 d > 20 s`` | 1.249 |
| +2 | ``16 d > 27 s`` | 1.680 |
| +3 | ``16 d > 33 s`` | 2.071 |
| +4 | ``16 d > 39 s`` | 2.451 |
| +5 | ``16 d > 45 s`` | 2.829 |
| +6 | ``16 d > 51 s`` | 3.215 |

The step is the highest row whose condition holds, and the new code is
limited to 0 to 63. The recursive form never shrinks sigma by more than one
code a frame, and six steps up cover a match at ``K2 = 28`` (3.5 sigma).
With ``s = 16`` (code 9), for example, ``d = 10`` steps down, 11 to 20 keep
the code, 21 steps up one and 28 up two. Every other rule is unchanged.

### Candidates

We measured each candidate first with a scratch copy of the update, on
every scene at 1280 x 720 for 31 frames. The scratch runs chain
`fixed.frame` without the codec, which is lossless, and compare with the
floating masks of the committed model. The plain rule gave the figures of
the committed `summary.csv` to the last digit, and the graded rule those
of the model with the option on (below).

| Candidate | Rule |
|---|---|
| plain | the committed rule |
| graded | the table above |
| single | one step at the graded ratios, up when ``16 d > 20 s``, down when ``16 d < 11 s`` |
| dither | the recursive form in the code domain, rounded with a 4 x 4 ordered dither that moves every frame (exact ratios) |
| table 12 | ``SIGMA[v] = round(16 * 2^(v / 12))``, 1 to 38 grey levels, ``VINIT`` 40 (10.06), plain law |
| table 12, rounded | the same table, recursive form rounded to the nearest code (exact ratios) |
| table 10 | ``SIGMA[v] = round(12 * 2^(v / 10))``, 0.75 to 59 grey levels, ``VINIT`` 37 (9.75), plain law |
| half | ``AD``, the 3x3 mean and ``D`` in half grey levels, mask bit ``D > 2 T``, bins of ``floor(D / 2)``, block mean from the half-level sum |
| graded, half | both |

Differing pixels, first frame left out:

| Scene | plain | graded | single | dither | table 12 | table 12, rounded | table 10 | half | graded, half |
|---|---|---|---|---|---|---|---|---|---|
| sensor_noise | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% |
| moving_objects | 0.036% | 0.014% | 0.042% | 0.019% | 0.037% | 0.019% | 0.050% | 0.033% | 0.010% |
| illumination | 1.387% | **0.683%** | 0.770% | 0.833% | 1.219% | 0.834% | 1.164% | 1.054% | 0.303% |
| unplugged | 0.002% | 0.002% | 0.002% | 0.002% | 0.002% | 0.002% | 0.002% | 0.001% | 0.001% |
| drifting_clocks | 0.001% | 0.001% | 0.001% | 0.001% | 0.001% | 0.001% | 0.001% | 0.000% | 0.000% |
| incompressible | 0.006% | 0.000% | 0.006% | 0.000% | 0.006% | 0.000% | 0.006% | 0.005% | 0.000% |
| binary_noise | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% |
| seam_columns | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% |
| seam_churn | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% | 0.000% |

Both models used the same threshold in every frame of every scene for
every candidate.

| Illumination | Whole scene | Frames 10 to 14, worst | Frames 16 to 30, worst | Frames 16 to 30, mean |
|---|---|---|---|---|
| plain | 1.387% | 3.51% (frame 13) | 3.83% (frame 24) | 2.17% |
| graded | 0.683% | 3.51% (frame 13) | 2.85% (frame 25) | 0.76% |
| single | 0.770% | 3.51% (frame 13) | 3.04% (frame 25) | 0.94% |
| half | 1.054% | 1.27% (frame 13) | 3.15% (frame 24) | 1.95% |
| graded, half | 0.303% | 1.27% (frame 13) | 1.19% (frame 25) | 0.45% |

The two causes are independent. No variance law changes a pixel in
frames 10 to 14, where the rounding of the difference is all that
differs, and the half-level difference moves frames 16 to 30 much less
(2.17% to 1.95% on average). The graded step takes those frames from
2.17% to 0.76% on average. Of its gain of 0.70 points on the whole scene,
0.62 come from moving the two ratios of the plain law (``single``) and
0.09 from the larger steps. A finer table alone helps little, because the
ratchet stays. The dither tracks the recursive form on average but adds
its own scatter, and it would need a dither source in the lane.

The mechanism shows in the state just before the step. On the facade
pixels that brightened by more than 8 grey levels by frame 14 (3x3 mean,
12.6% of the frame), component 0 has these spreads (scratch script, frame
15 input against the state after frame 14):

| Model | Median sigma | Mean sigma | Frame 15 input within 3.5 sigma |
|---|---|---|---|
| fixed, plain | 10.06 | 10.62 | 26.8% |
| fixed, graded | 9.31 | 9.41 | 10.1% |
| floating | 9.43 | 9.50 | 10.6% |

With the plain law more than twice as many of these pixels lie within
reach of the level-2 match as in the floating model, and with the graded
step about as many.

### Decision and runs

The graded step brings every scene under the bar and makes none worse.
It was first put in the model behind `Params.graded_variance`, and since
d95200a the specification, the mixture RTL (`rtl/lane/mixture.sv`) and the
model's default use it. The half-level difference would take the scene to
0.30%, but it widens the difference, the filters and the seam link, so we
left it out. It remains the next step if more margin is needed.

The figures were made again on d95200a, the graded step by default and the
plain law for the record:

    python3 tools/fixed_vs_float.py --frames 31 --jobs 3
    python3 tools/fixed_vs_float.py --frames 31 --jobs 2 --plain-variance

The first wrote `summary.csv` and `frames.csv`, the second
`summary_plain.csv` and `frames_plain.csv`, with the same figures as the
runs made while the option was off by default. The plain run exits with a
failure because of the illumination scene, the graded one passes:

    illumination     overall 0.01387 worst frame 0.03832 fg fixed 0.0926 float 0.0915 threshold apart in 0 frames FAIL (238 s)
    illumination     overall 0.00683 worst frame 0.03514 fg fixed 0.0854 float 0.0915 threshold apart in 0 frames pass (323 s)

| Scene | Differing, off / on | Worst frame, off / on | Foreground fixed, off / on | Bar, off / on |
|---|---|---|---|---|
| sensor_noise | 0.000% / 0.000% | 0.000% / 0.000% | 0.00% / 0.00% | pass / pass |
| moving_objects | 0.036% / 0.014% | 0.084% / 0.031% | 4.20% / 4.22% | pass / pass |
| illumination | 1.387% / 0.683% | 3.832% / 3.514% | 9.26% / 8.54% | **fail** / pass |
| unplugged | 0.002% / 0.002% | 0.007% / 0.007% | 2.62% / 2.62% | pass / pass |
| drifting_clocks | 0.001% / 0.001% | 0.004% / 0.003% | 1.43% / 1.43% | pass / pass |
| incompressible | 0.006% / 0.000% | 0.016% / 0.001% | 99.99% / 100.00% | pass / pass |
| binary_noise | 0.000% / 0.000% | 0.000% / 0.000% | 52.98% / 52.98% | pass / pass |
| seam_columns | 0.000% / 0.000% | 0.000% / 0.000% | 0.31% / 0.31% | pass / pass |
| seam_churn | 0.000% / 0.000% | 0.001% / 0.001% | 0.93% / 0.93% | pass / pass |

With the step on, the fixed model shows less foreground than the floating
one (8.54% against 9.15%), and 0.61 of the 0.68 points left are foreground
in the floating model only. A scratch replay of both models shows where.
In frames 10 to 14 and 24 to 26 (up to 3.5% a frame) they are pixels whose
fixed ``D`` is 12, the threshold, while the floating ``D`` lies just above
it (median 12.2 to 12.4), which is the rounding cause again. Frames 16 to
23 keep 0.2% to 0.45% a frame, shared between the two models, where the
backgrounds still differ after the step.

The graded step also changes the variance codes that are stored. A
scratch run of `tools/ratio.py` on the illumination and sensor_noise
scenes in both images, with the lane and the pair built on the option,
moved the frame mean, worst frame and worst line by less than 0.02 either
way. `runs/coded_ratio` and `runs/channel_occupancy` were made again on
d95200a with the graded step.

## Not covered

The comparison is 31 frames at 1280 x 720 only. The RTL follows the
graded step bit for bit in the lane, pair and top-level testbenches, which
compare with the model, but the full-size top-level runs in `runs/top_full`
were made before it. The dual1080 masks equal
those of one lane on the whole frame (see `runs/coded_ratio`), so they were
not compared separately. The illumination ramp of this scene moves 0.9 grey
levels per frame in a 31-frame run and 0.09 in a 300-frame run, so a
full-length run is gentler on both causes, but we did not run it.
