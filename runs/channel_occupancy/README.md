# Channel load per line period

The lane's buffers hold about a line, so the state traffic has to fit the
channel line by line, and a frame mean under break-even can hide line
periods that the channel cannot carry. This run checks the line rate with
the word counts of the coded-ratio run.

During line period `t` the lane reads line `t + 2`, stored at the end of
the previous frame, and writes back line `t - 1` of this frame. The words
moved in period `t` are therefore

    load(t) = stored(t + 2, previous frame) + stored(t - 1, this frame)

for `t` from -2 (the read of line 0, in vertical blanking) to `H` (the
write-back of the last line). A line without a valid entry is not read,
and a line that is not written back adds nothing. The channel moves one
32-bit word per SDRAM clock at its peak, so we divide the load by the
clocks in a line period (5,926 in quad720 and 3,951 in dual1080) and
compare it with 85%, the efficiency the controller is designed for, and
with 96.9%, the lowest efficiency measured in `sdram.rst` with both read
and write at most 85% of raw.

    python3 tools/ratio.py --frames 31 --jobs 4 --lines-out <build folder>/model/lines
    python3 tools/occupancy.py --lines <build folder>/model/lines

The first command is the coded-ratio run, which leaves the stored word
count of every line read and written in `build/model/lines/`. The second
takes a few seconds and writes `occupancy.csv`. It exits with an error
when a scene other than `incompressible` has a line period above 85%.
`python3 tools/occupancy.py --self-test` builds a frame at 35% of raw with
a hundred raw lines in it and checks that the hundred are caught and the
quiet frame is not.

## Figures

All 31 frames of every scene are included, the first (learned, so
write-back only) too.

| Scene | Image | Mean load | Largest load (frame, period) | Periods over 85% (longest run) | Periods over 96.9% (longest run) |
|---|---|---|---|---|---|
| sensor_noise | quad720 | 0.304 | 0.341 (28, 589) | 0 | 0 |
| moving_objects | quad720 | 0.321 | 0.457 (21, 472) | 0 | 0 |
| illumination | quad720 | 0.419 | 0.659 (19, 534) | 0 | 0 |
| unplugged | quad720 | 0.302 | 0.438 (27, 520) | 0 | 0 |
| drifting_clocks | quad720 | 0.287 | 0.383 (14, 592) | 0 | 0 |
| seam_columns | quad720 | 0.235 | 0.275 (8, 588) | 0 | 0 |
| seam_churn | quad720 | 0.307 | 0.345 (30, 590) | 0 | 0 |
| incompressible | quad720 | 0.916 | 0.972 (5, 33) | 19,373 (717) | 17,972 (717) |
| binary_noise | quad720 | 0.603 | 0.675 (29, 34) | 0 | 0 |
| sensor_noise | dual1080 | 0.343 | 0.384 (30, 761) | 0 | 0 |
| moving_objects | dual1080 | 0.361 | 0.625 (24, 708) | 0 | 0 |
| illumination | dual1080 | 0.473 | 0.823 (19, 829) | 0 | 0 |
| unplugged | dual1080 | 0.340 | 0.605 (27, 843) | 0 | 0 |
| drifting_clocks | dual1080 | 0.326 | 0.490 (14, 890) | 0 | 0 |
| seam_columns | dual1080 | 0.262 | 0.307 (20, 889) | 0 | 0 |
| seam_churn | dual1080 | 0.346 | 0.387 (29, 758) | 0 | 0 |
| incompressible | dual1080 | 1.036 | 1.093 (4, 1) | 30,610 (1,077) | 30,104 (1,077) |
| binary_noise | dual1080 | 0.680 | 0.770 (30, 929) | 0 | 0 |

Each dual1080 row gives the worse of the two lanes.

These figures come from the ratio run on d95200a, with the graded
variance step and the encoder clock rule (`tools/ratio.py --frames 31
--jobs 3`, then `tools/occupancy.py`). The graded step moved the mean and
largest loads by at most 0.02, and the largest load of a realistic scene is
now 0.823 (dual1080 illumination, lane 0, period 829 of frame 19), against
0.836 before. The paragraphs below give the figures of the earlier run with
the encoder clock rule (see `runs/coded_ratio`). The rule changed only the incompressible dual1080
rows. Its mean load went from 1.029 to 1.031 and its periods over 96.9%
from 29,079 to 29,109, because 3,349 lines of frames 3 to 5 that coded to
0.88 to 0.98 of raw are now raw. The largest load is the same 4,320 words,
now first reached in frame 4. The `binary_noise` rows are new to this run.

## What it means

Every scene but the incompressible one stays under 85% in every line
period, in both images, so none of them should skip write-back if the
controller reaches its design efficiency. The closest is the dual1080
illumination scene on lane 0, with 3,304 words in period 921 of frame 19
(0.836). There line 920 is written at 1,650 words (0.764 of raw) and line
923 is read at 1,654 (0.766). Both are above the dual1080 break-even of
0.76 in `runs/coded_ratio`, but that break-even is taken at 33 Mpix/s. In
the real line period of 29.63 us the channel carries 0.85 x 3,951 = 3,358
words at 85%, which is 0.777 of the 4,320 raw words, and the worst line
of the run is 0.770. The load of this lane is above 0.80 in 127 periods,
in runs of up to 43.

The margin is small. At the 33 Mpix/s that the specification keeps as the
budget rate, a line period is 960 / 33 Mpix/s = 29.09 us, or 3,879
clocks, and the same 3,304 words come to 0.852, one period just over 85%
(`tools/occupancy.py --clocks dual1080=3879 --out build/model/occupancy_33`).
The measured efficiency of about 97% covers it either way.

The incompressible scene loads the channel beyond what it can carry from
the first frame on, as intended. With every line raw, quad720 needs 5,760
words per 5,926 clocks (0.972, above the measured 96.9%) and dual1080
4,320 per 3,951 (1.093). Its periods over the limits run the length of
the frame. The model writes every line back, so these figures are the
demand, not what the lane would move once it skips.

## Not covered

The load is computed from word counts, not from a channel simulation. It
leaves out refresh, row changes and turnarounds (these are inside the
measured efficiency), the slack that the read buffer gives the read of
line `t + 2`, and the lane's own pace. The runs are 31 frames, so the
illumination scene's old component decays from weight 38, not 63 as in a
full-length run (see the long run in `runs/coded_ratio`).
