# Coded ratio of the stored state

We run the bit-exact lane model on every acceptance scene for 31 frames, at
1280 x 720 on one lane (quad720) and at 1920 x 1080 on a pair of lanes with
960-pixel halves (dual1080), and measure the coded ratio of every line
(stored words over raw words, so a raw line counts as 1.0). The first frame
learns every line and is left out, which leaves 30 measured frames per scene
(27 for `unplugged`, which loses two frames while the camera is away and one
frame abandoned at its first line). The scenes' timing events are applied,
so a dropout or an unplugged camera abandons the frame at that line.

    python3 tools/ratio.py --frames 31 --jobs 4 --lines-out <build folder>/model/lines

The files here come from the run after the encoder clock rule (below),
which took 31 minutes on 4 cores of a heavily loaded shared machine. The
run before it took 14 minutes. `ratio.csv` holds the summary per scene and
lane and `frames.csv` the figures of every frame, where a line stored raw
counts as 1.0 whichever rule made it raw. The run also leaves the words
read and written per line (in `build/model/lines/` unless `--lines-out`
names another folder) for `tools/occupancy.py` (see
`runs/channel_occupancy`).


## Figures with the graded variance step

`ratio.csv` and `frames.csv` were made again on d95200a, where the
specification, the mixture RTL and the model use the graded variance step
(`runs/fixed_vs_float`), with `tools/ratio.py --frames 31 --jobs 3`. Every
decode is exact. The graded step moves the means by at most 0.01 and the
worst lines by at most 0.02. The worst line of dual1080 illumination on
lane 0 is 0.773 of raw, still above the 0.76 break-even at 85%. The tables
further down are those of the earlier runs.

| Scene | Image | Lane | Mean | Worst frame mean | Worst line | Raw lines | Clock-raw lines | Break-even 70% / 85% |
|---|---|---|---|---|---|---|---|---|
| sensor_noise | quad720 | 0 | 0.321 | 0.336 | 0.354 | 0 | 0 | 0.7200 / 0.8700 |
| moving_objects | quad720 | 0 | 0.339 | 0.361 | 0.475 | 0 | 0 | 0.7200 / 0.8700 |
| illumination | quad720 | 0 | 0.447 | 0.595 | 0.689 | 0 | 0 | 0.7200 / 0.8700 |
| unplugged | quad720 | 0 | 0.331 | 0.354 | 0.461 | 0 | 0 | 0.7200 / 0.8700 |
| drifting_clocks | quad720 | 0 | 0.325 | 0.340 | 0.400 | 0 | 0 | 0.7200 / 0.8700 |
| seam_columns | quad720 | 0 | 0.247 | 0.247 | 0.285 | 0 | 0 | 0.7200 / 0.8700 |
| seam_churn | quad720 | 0 | 0.324 | 0.339 | 0.356 | 0 | 0 | 0.7200 / 0.8700 |
| incompressible | quad720 | 0 | 0.982 | 1.000 | 1.000 | 18,727 | 0 | 0.7200 / 0.8700 |
| binary_noise | quad720 | 0 | 0.646 | 0.676 | 0.704 | 0 | 0 | 0.7200 / 0.8700 |
| sensor_noise | dual1080 | 0 | 0.321 | 0.336 | 0.352 | 0 | 0 | 0.6300 / 0.7600 |
| sensor_noise | dual1080 | 1 | 0.321 | 0.336 | 0.354 | 0 | 0 | 0.6300 / 0.7600 |
| moving_objects | dual1080 | 0 | 0.339 | 0.377 | 0.573 | 0 | 0 | 0.6300 / 0.7600 |
| moving_objects | dual1080 | 1 | 0.338 | 0.365 | 0.555 | 0 | 0 | 0.6300 / 0.7600 |
| illumination | dual1080 | 0 | 0.448 | 0.602 | 0.773 | 0 | 0 | 0.6300 / 0.7600 |
| illumination | dual1080 | 1 | 0.445 | 0.587 | 0.649 | 0 | 0 | 0.6300 / 0.7600 |
| unplugged | dual1080 | 0 | 0.330 | 0.373 | 0.573 | 0 | 0 | 0.6300 / 0.7600 |
| unplugged | dual1080 | 1 | 0.329 | 0.362 | 0.539 | 0 | 0 | 0.6300 / 0.7600 |
| drifting_clocks | dual1080 | 0 | 0.327 | 0.342 | 0.461 | 0 | 0 | 0.6300 / 0.7600 |
| drifting_clocks | dual1080 | 1 | 0.320 | 0.335 | 0.352 | 0 | 0 | 0.6300 / 0.7600 |
| seam_columns | dual1080 | 0 | 0.245 | 0.246 | 0.281 | 0 | 0 | 0.6300 / 0.7600 |
| seam_columns | dual1080 | 1 | 0.240 | 0.241 | 0.283 | 0 | 0 | 0.6300 / 0.7600 |
| seam_churn | dual1080 | 0 | 0.324 | 0.338 | 0.357 | 0 | 0 | 0.6300 / 0.7600 |
| seam_churn | dual1080 | 1 | 0.324 | 0.338 | 0.356 | 0 | 0 | 0.6300 / 0.7600 |
| incompressible | dual1080 | 0 | 0.985 | 1.000 | 1.000 | 30,188 | 2,078 | 0.6300 / 0.7600 |
| incompressible | dual1080 | 1 | 0.985 | 1.000 | 1.000 | 30,196 | 2,079 | 0.6300 / 0.7600 |
| binary_noise | dual1080 | 0 | 0.647 | 0.677 | 0.710 | 0 | 0 | 0.6300 / 0.7600 |
| binary_noise | dual1080 | 1 | 0.647 | 0.677 | 0.713 | 0 | 0 | 0.6300 / 0.7600 |

## The encoder clock rule

The encoder could take longer than a line period on a coded line whose
long codes come first (2,923 clocks at 960 pixels against 2,666, and
4,023 at 1280 against 4,000), and the rest of the frame would then skip
write-back. The specification now stores a line raw also when the
encoder's clock bound passes the budget of the image (2,602 clocks in
dual1080, 3,936 in quad720), and this run measures what that costs. The
new column `clock_raw_lines` counts the lines that are raw only because
of this rule.

The rule changes no line of any scene but `incompressible`, and there only
in dual1080. In its frames 3 to 5, while the noise takes over, lines that
code to 0.88 to 0.98 of raw have bounds above 2,602 and are now stored
raw:

    incompressible dual1080 0 3 1080 0.8864 1.0000 0.9079 31 31 0
    incompressible dual1080 0 4 1080 0.9998 1.0000 0.9759 1077 1077 0
    incompressible dual1080 0 5 1080 1.0000 1.0000 1.0264 1080 594 0

| Scene, image, lane | Raw lines, word rule / with the clock rule | Clock-raw lines | Mean ratio, before / after |
|---|---|---|---|
| incompressible, dual1080, 0 | 27,486 / 29,188 | 1,702 | 0.978 / 0.980 |
| incompressible, dual1080, 1 | 27,534 / 29,181 | 1,647 | 0.978 / 0.980 |
| every other scene and lane | unchanged | 0 | unchanged |

These lines are well above both dual1080 break-evens, so the channel
could not carry them either way. The bound is loose by up to about 220
clocks on heavy lines (see `doc/codec.rst`), so some of them would have
coded in time. No RTL was run on these lines.

## The run that changed the coding

The first run used the coding as first written, with `m1` and `m2`
predicted from the component before them alone. Its figures are kept in
`previous/` (`ratio.csv`, `frames.csv`, and `long_ratio.csv` for the long
run below). In dual1080 the illumination scene reached a frame mean of
0.700 and a worst line of 0.852, above both break-evens, with runs of
more than a hundred lines above 0.76 in frames 18 to 20.

The cause is the sudden-illumination rule. The step at frame 15 makes
nearly every pixel miss, the new component is promoted, and the old
background decays one weight step per frame. For as many frames as the old
weight code (38 here, 63 in a long run) every pixel carries two live
components whose means are 10 to 58 grey levels apart, and predicting the
second mean from the first alone costs up to 21 bits. Neighbouring pixels
hold about the same offset between their two means, so we measured
alternatives on the same states:

| Coding | illumination dual1080 worst frame mean / worst line | moving_objects dual1080 | sensor_noise dual1080 | illumination quad720 |
|---|---|---|---|---|
| first coding (order-0 everywhere) | 0.700 / 0.852 | 0.392 / 0.666 | 0.334 / 0.351 | 0.693 / 0.773 |
| order-2 for m1, m2 | 0.700 / 0.832 | 0.440 / 0.673 | 0.389 / 0.407 | 0.694 / 0.762 |
| order-4 for m1, m2 | 0.701 / 0.811 | 0.488 / 0.683 | 0.445 / 0.463 | 0.695 / 0.756 |
| order-2 for every mean | 0.676 / 0.807 | 0.415 / 0.648 | 0.365 / 0.382 | 0.670 / 0.738 |
| offset prediction of m1, m2 | 0.603 / 0.770 | 0.375 / 0.565 | 0.334 / 0.351 | 0.597 / 0.708 |
| offset prediction, order-1 for m1, m2 | 0.603 / 0.759 | 0.399 / 0.572 | 0.361 / 0.379 | 0.598 / 0.702 |

These were measured without the scenes' timing events. Order-k codes cost
k extra bits on every empty component, so they make the common scenes
worse and help the illumination case little. Offset prediction
(`m1` from `m0 + (m1' - m0')` of the previous pixel, and likewise `m2`)
is never worse on these scenes and costs the decoder one more addition per
secondary mean. The specification adopted it, together with thresholds
rounded to nearest and new reset levels (8, 12, 17), and this run measures
the result.

## Figures

| Scene | Image | Mean, before / after | Worst frame mean, before / after | Worst line, before / after | Break-even 70% / 85% |
|---|---|---|---|---|---|
| sensor_noise | quad720 | 0.325 / 0.325 | 0.334 / 0.334 | 0.350 / 0.350 | 0.72 / 0.87 |
| moving_objects | quad720 | 0.349 / 0.342 | 0.370 / 0.359 | 0.529 / 0.473 | 0.72 / 0.87 |
| illumination | quad720 | 0.508 / 0.455 | 0.693 / 0.597 | 0.773 / 0.708 | 0.72 / 0.87 |
| unplugged | quad720 | 0.340 / 0.335 | 0.362 / 0.354 | 0.513 / 0.463 | 0.72 / 0.87 |
| drifting_clocks | quad720 | 0.331 / 0.329 | 0.341 / 0.339 | 0.426 / 0.401 | 0.72 / 0.87 |
| seam_columns | quad720 | 0.247 / 0.247 | 0.247 / 0.247 | 0.285 / 0.285 | 0.72 / 0.87 |
| seam_churn | quad720 | 0.328 / 0.328 | 0.336 / 0.337 | 0.352 / 0.352 | 0.72 / 0.87 |
| incompressible | quad720 | 0.968 / 0.978 | 1.000 / 1.000 | 1.000 / 1.000 | 0.72 / 0.87 |
| sensor_noise | dual1080 | 0.325 / 0.325 | 0.334 / 0.334 | 0.351 / 0.351 | 0.63 / 0.76 |
| moving_objects | dual1080 | 0.348 / 0.341 | 0.392 / 0.375 | 0.666 / 0.565 | 0.63 / 0.76 |
| illumination | dual1080 | 0.508 / 0.455 | **0.700** / 0.603 | **0.852** / **0.770** | 0.63 / 0.76 |
| unplugged | dual1080 | 0.339 / 0.334 | 0.390 / 0.372 | 0.673 / 0.572 | 0.63 / 0.76 |
| drifting_clocks | dual1080 | 0.335 / 0.331 | 0.352 / 0.344 | 0.518 / 0.459 | 0.63 / 0.76 |
| seam_columns | dual1080 | 0.245 / 0.245 | 0.246 / 0.246 | 0.283 / 0.283 | 0.63 / 0.76 |
| seam_churn | dual1080 | 0.327 / 0.328 | 0.336 / 0.336 | 0.354 / 0.354 | 0.63 / 0.76 |
| incompressible | dual1080 | 0.968 / 0.978 (0.980 with the clock rule) | 1.000 / 1.000 | 1.000 / 1.000 | 0.63 / 0.76 |
| binary_noise | quad720 | - / 0.646 | - / 0.676 | - / 0.703 | 0.72 / 0.87 |
| binary_noise | dual1080 | - / 0.647 | - / 0.678 | - / 0.713 | 0.63 / 0.76 |

Each dual1080 row gives the worse of the two lanes in each column. Bold
figures are above a break-even. The `binary_noise` scene was added after
the run that changed the coding, so it has no figures before.

## What it means

On static and moving street scenes the coded state is about a third of
raw, well below the assumed 55%, because most pixels hold one live
component and the empty ones cost one bit per field. The new prediction
does not change these scenes except where objects leave a second
component behind them, and there it lowers the worst line (dual1080
`moving_objects` from 0.666 to 0.565).

The illumination scene now keeps every frame mean below the break-even at
70% channel efficiency in both images (0.603 against 0.63 in dual1080,
0.597 against 0.72 in quad720). The worst dual1080 line is 0.770 (lane 0,
frame 19), still above the break-even of 0.76 at 85%. Lane 0 has 19 such
lines, 1 in frame 18 and 18 in frame 19, no more than 3 in a row, where
the first coding had 103 and 128 in a row. Lane 1 has none. quad720 stays
below both break-evens on every scene but the incompressible one.

A line above break-even is only a problem when the channel cannot carry
its read and write in one line period. The line-rate check in
`runs/channel_occupancy` pairs each write-back with the read that shares
its line period and finds a largest load of 0.836 of the dual1080 channel,
under 85%, so these 19 lines are not expected to skip. The break-even of
0.76 is taken at 33 Mpix/s, while in the real 29.63 us line period 85% of
the channel carries 0.777 of raw both ways. At the 33 Mpix/s rate the
same worst period comes to 0.852.

The incompressible scene stores 85% of its lines raw (90% in dual1080
with the clock rule) and misses both break-evens, as intended. Its coded
form is up to 1.31 of raw, against 1.27 before, because offset prediction
adds the noise of two unrelated pixels when the means do not follow each
other. Every such line is stored raw anyway.

Every decode of the run returned exactly what was written. Each frame
compares the decoded pre-update state of every valid line with the records
last written to it, lines stored raw also go through the coded form and
back, and the slots are decoded once more after the last frame (22,320
line decodes per quad720 scene, 66,960 per dual1080 pair, more for
`incompressible`). `python3 tools/ratio.py --self-test` spoils a slot in two
ways (a flipped bit, and a well-formed line with one mean changed) and the
check reports both.

## Two-lane split

`Pair` updates, filters and counts each half on its own with only what the
seam link carries, and must equal `Lane` run on the whole frame.

    python3 tools/ratio.py --split-check --jobs 3

| Scene | Size | Frames | Line events | Differences |
|---|---|---|---|---|
| seam_columns, seam_churn, moving_objects | 1920 x 1080 | 6 | none | 0 |
| seam_columns, seam_churn, moving_objects, drifting_clocks | 640 x 360 | 31 | scene events, skips, table clears | 0 |
| unplugged | 640 x 360 | 29 | scene events, skips, table clears | 0 |
| seam_columns with the seam differences cut | 640 x 360 | 31 | none | 24 (first at frame 19) |

The table clears are now of both kinds, before a frame (`table_clear`)
and during one (`clear_at`). Masks, every statistics field except the two
that depend on how a line is split (raw lines and coded words), and the
decoded state of every line were equal in every frame. The last row is the
negative test. It drops the two difference columns that the right lane
sends, and the check catches it as soon as the stepped column reaches the
right side of the seam. The run took 5 minutes and its results are in
`split.csv`.

## Long run at reduced size

To see what the 31-frame run leaves out, we ran three scenes for 300
frames at 640 x 360 on one lane. The figures are in `long/`.

    python3 tools/ratio.py --frames 300 --images quad720 --size 640x360 --jobs 3 \
        --scenes sensor_noise moving_objects illumination --out runs/coded_ratio/long \
        --lines-out build/model/lines_long

| Scene | Mean, before / after | Worst frame mean, before / after | Worst line, before / after |
|---|---|---|---|
| sensor_noise | 0.321 / 0.322 | 0.338 / 0.338 | 0.357 / 0.357 |
| moving_objects | 0.345 / 0.339 | 0.358 / 0.352 | 0.573 / 0.525 |
| illumination | 0.411 / 0.385 | 0.723 / 0.608 (frame 162) | 0.866 / 0.738 (frame 184) |

Static scenes settle slightly lower than in the short run (0.317 by frame
300). After the illumination step at frame 150 the old component decays
from weight 63, and the frame mean stays above 0.55 for 55 frames (150 to
204). With the first coding it stayed between 0.67 and 0.723 for 62
frames, above the 70% break-even of both images. Now its worst frame is
0.608, under both, and its worst line 0.738, above the quad720 break-even
at 70% (0.72) in 261 lines with no more than 8 in a row, and under the one
at 85% in both images. This run took 5 minutes on 3 cores.

## Not covered

The full-size runs are 31 frames. No write-back was skipped in any of
these runs, because the model has no SDRAM timing and `skip_from` was not
set. The channel load is estimated from the word counts in
`runs/channel_occupancy`, not measured.
