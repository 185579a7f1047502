# Top-level testbench at 1280 x 720

The full-size cases run the top-level testbench (`tests/top`) with all
four cameras at 1280 x 720, 3,300 samples per line and 750 lines per
frame, on the four steady scenes, and check every mask and statistics
payload, the line tables and every stored slot against the model, as the
short cases do. The camera timeout is set to its reset value of 2.0 ms,
because the short cases' 5.7 us timeout fires in the line blanking. A
frame takes 33.3 ms of simulated time, and Verilator runs about 15 to 20
us of it per second on a loaded machine, so a frame takes about half an
hour.

    make top-full                                   # full_720, four frames
    TOP_TIMEOUT=14400 tests/top/run.sh full_720_two_frames

## Runs

| Case | Sources | Simulated | Wall time | Result |
| --- | --- | --- | --- | --- |
| `full_720`, 4 frames | 5928c1f, with the timeout of the short cases | 26.7 ms | 1,356 s | stopped by hand: every stream went down and up in every line, no payload |
| `full_720`, 4 frames | 5928c1f, camera timeout 2.0 ms | 101.37 ms | 6,152 s | failed: `E_BUS` in the SDRAM model of channel 2 in camera frame 3, "write data is not driven" |
| `full_720_two_frames`, 2 frames | 2c5c2fd and this case, board wrapper before the fix below | 69 ms | 4,423 s simulation, 16 min check | **pass**: 5,768 payloads all accounted for, every line table (720 of 720 lines) and slot equal to the model, no line skipped or stored raw |
| `full_720`, 4 frames | a2cef3c | 112.8 ms when the run was cut off | 6,840 s | stopped with the session, no SDRAM model or testbench error up to there; not checked against the model |
| `full_720`, 4 frames | f650144 | 136 ms | 8,962 s simulation (19.1 us/s), about 30 min check | **pass**: 11,536 payloads all accounted for, every line table (720 of 720 lines per lane) and slot equal to the model, no line skipped or stored raw |
| `full_720_unplugged`, 5 frames | f650144, camera 0 unplugged for half a frame in frame 1, camera 2 with four dropouts | 170 ms | 10,494 s simulation (20.3 us/s), about 35 min check | first check failed on its own receive-error count (3 failed lines counted, 4 expected); with the checker fixed, checked again on the same capture: **pass**, 13,147 payloads, every table and slot equal to the model |
| `full_1080`, 4 frames (dual1080) | 53f0684, camera 0 illumination step, camera 2 unplugged for half a frame in frame 1 | 136 ms | 7,228 s simulation (23.8 us/s), about 40 min check | **failed**: two mask bits differ from the whole-frame model, each the last column of a lane's half line (detection's line memories one filter line too short, fixed since, not rerun); the payloads before them agreed, the checker stopped each camera there, and no line was skipped |
| `full_720_incompressible`, 4 frames | f650144, camera 0 incompressible | 136 ms | 8,960 s simulation, about 30 min check | first check failed on its own case: camera 0 was not marked as allowed to skip. Checked again on the same capture with the mark set: **pass**, lanes 1 to 3 skip nothing, lane 0 skips 719 lines in frame 3 |

## Four frames of four cameras

The four-frame run on f650144 passed every check, with the fixed board
wrapper. Every lane learned its 720 lines in frame 0 and read them back
in frames 1 to 3, with no skip, no raw line and no abandoned frame:

    lane 2 frame 3 (camera frame 3): 720 masks, T 17, fg 343746, raw 0, learned 0, skipped 0
    lane 2: table 720 of 720 lines valid and equal to the model, registers equal, DMA 5205464 words in 12952144 clocks
    11536 payloads, all accounted for
    PASS full_720

The busiest channel, lane 2 on the illumination step, was busy in 12.95
million of the 18.1 million SDRAM clocks of the run (71%).

## Two cameras at 1920 x 1080

`full_1080` (`make top-full-dual`) runs the dual1080 image on 53f0684 with
the illumination step on camera 0 and the unplugged scene on camera 2,
four frames. Both pairs learned their 1,080 lines in frame 0, pair 2
abandoned frame 1 at line 540 where its camera was unplugged and took
frame 2 from the stored state, and no line was skipped or stored raw.
The check failed on two mask bits:

    FAIL full_1080: pair 0 (lanes 0 and 1) frame 2 (camera frame 2) lane 1 mask line 155: 33 words, expected 33
      word 32: got fffffffe, expected ffffffff
    pair 2 (lanes 2 and 3) frame 3 (camera frame 3) lane 2 mask line 776: 33 words, expected 33
      word 32: got 00000000, expected 00000001

Both are the last bit of a half line, column 959 of the lane: in lane 1
the right edge of the frame (column 1,919), and in lane 2 the left lane's
column at the seam. Every dual1080 case on 640 x 16 frames passed, so the
fault showed only at 960-pixel half lines. The cause: a pair lane's filter
line holds two columns from beyond the seam, 962 in all at full width, but
detection's two line memories (`detect_column`) were sized for the lane's
960, so columns 960 and 961 of the lines above fell outside them. The pair
case `full_width` (seam_columns at 1920 x 8) fails the same way on the
RTL before the fix, in the last word of the left lane's mask lines, and
passes with the memories sized for the filter line. The full-size run was
not repeated on the fix. The checker stops a camera at its first differing payload,
so later frames of those cameras were not compared. The negative slot
check of this run failed for the same reason, because the first
difference it met was the mask bit.

## The unplugged camera and dropouts at full size

`full_720_unplugged` plays the unplugged scene on camera 0, drawn over ten
frames and played for five, with its first unplug shortened to half a
frame period in frame 1 so that the camera returns within the run, and the
drifting-clock scene with its dropouts on camera 2. Lane 0 abandoned frame
1 at line 360, froze, restarted at the next frame start and took every
line of frame 2 from the stored state, learning none. Lane 2 abandoned frames 1 to 3 at lines 180, 360
and 719:

    lane 0 frame 1 (camera frame 1): 357 masks, T 8, fg 0, raw 0, learned 0, skipped 0, abandoned at 360
    lane 0 frame 2 (camera frame 2): 720 masks, T 8, fg 16467, raw 0, learned 0, skipped 0
    lane 2 frame 3 (camera frame 3): 716 masks, T 8, fg 0, raw 0, learned 0, skipped 0, abandoned at 719

The first check failed on the receive-error count of camera 2: the
receiver counted 3 failed lines and the checker expected 4. Frame 2 has
two dropouts, at lines 360 and 540, and after the failed line 360 the
receiver waits for the next frame, so it never sees the second. The
checker counted every dropout of an abandoned frame. It now counts one
failed line at most per frame, and the check on the same capture passes.

## The incompressible scene at full size

`full_720_incompressible` puts the incompressible scene on camera 0 and
sensor noise, the illumination step and drifting clocks on cameras 1 to 3.
The run on f650144 (the encoder before its clock bound) stored frames 1
and 2 of camera 0 coded, at about 2,100 to 2,280 words a line, and in
frame 3 the write-back of line 0 was still open when line 1 ended, so
lines 1 to 719 skipped:

    lane 0 frame 3 (camera frame 3): 720 masks, T 17, fg 921600, raw 0, learned 0, skipped 719
    lane 0: table 720 of 720 lines valid and equal to the model, registers equal, DMA 7965232 words in 15336734 clocks

The statistics payload of that frame gives first skipped line 1 and resume
line 1, LINES_SKIPPED reads 719, and the other three lanes skip nothing,
complete every frame and match the model. The case as first written did
not mark camera 0 as allowed to skip, so the checker rejected the skip;
the check was run again on the same capture with the mark set, which is
how the case now stands in `tests/top/cases.py`. Four frames end before
the resume rule brings the skipped lines back, so the case now runs six
frames with the overrun check of the short case `overrun_short` (the
resume line passed over, every line written back in turn, the other lanes
at the camera rate). That six-frame run has not been made.

## The SDRAM bus error

The first run with the right timeout stopped at 101,370,380,875 ps:

    ERROR sdram_model E_BUS at 101370380875 ps: write data is not driven

Camera 2 (the illumination scene) had a 1,394-word write and a 1,445-word
read open in different banks. Its lines in frame 3 code to about 1,400 to
1,470 words against about 830 in the earlier frames, so the read-ahead of
three lines overfills the 2,048-word read buffer, the reads run as bursts
paced by the lane, and the write's first row became ready during a read
burst. The controller ended the read with a PRECHARGE, left the two idle
cycles that `doc/sdram.rst` specifies, and issued the WRITE with DQ driven
and DQM open, which is legal.

The error came from the testbench. The board wrapper in
`tests/tb/sdram_model.sv` copied DQ into the model with a blocking delay,
which carries one change per delay. In the top-level testbench it is fed
from the shared DQ net, which the device releases 2.3 ns before the FPGA
drives it, so the wrapper missed the drive and the model saw an undriven
write cycle. A scratch channel testbench that wires DQ the same way
reproduced the error on the 5928c1f controller and on the reworked one,
and passed once the wrapper copied DQ with a transport delay, which is the
fix in a2cef3c. The channel testbench in `tests/sdram` feeds the wrapper
from the FPGA's output register and never saw it. No channel or top case
of the CI set has a write waiting behind a read burst with the shared
net, so there is no short regression case for it yet.

## Two frames

The two-frame run on 2c5c2fd passed on every check. Each lane learned
all 720 lines in frame 0 and took every line from the SDRAM in frame 1,
with no skip, no raw line and no failed line, and the DMA of each lane
moved 1.78 to 2.05 million words in about 6.3 million SDRAM clocks.

    lane 2 frame 1 (camera frame 1): 720 masks, T 8, fg 921600, raw 0, learned 0, skipped 0
    lane 2: table 720 of 720 lines valid and equal to the model, registers equal, DMA 2052480 words in 6324967 clocks
    5768 payloads, all accounted for
    PASS full_720_two_frames

It ran with the board wrapper that could miss a DQ change, which lets the
model see a stale DQ for up to 3.25 ns after two quick changes. None of
the model's checks fired, but the run does not show the fixed wrapper at
full size. It ran as two processes by hand, the
simulation and then `check_top.py`, the same steps as `run.sh`.
