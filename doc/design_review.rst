Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins.
A second review of the plan added DR-11 to DR-14, and the project's own
runs and a review of the built shell units added DR-15 onwards. DR-20 to
DR-24 come from a review of the pair's shared line decisions and of the
coded or raw choice by encoder clocks, which worked concrete cases through
both: the pair held on every case worked except DR-23, and the choice
failed on the two cases in DR-20 and DR-21. DR-25 comes from the first
full-size dual1080 run. Each finding below
has its failing case, its severity, the fix now in the specification,
and the test or run that covers it. The status column says what has been
run, and ``open`` means the covering test or run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A noisy static scene with secondary components always present
       codes to 53% to 71% of raw, above the dual1080 break-even of 63%
       at 70% channel efficiency.
     - critical
     - The controller is designed for 85% with whole-slot row-length
       bursts (break-even 87% and 76%). Empty components take a
       canonical form that codes in one bit per field. The ratio is
       measured per scene before coding RTL, and after the first
       measurement the secondary means are predicted with the previous
       pixel's offset.
     - ``runs/coded_ratio`` and ``runs/channel_occupancy``; full-length
       runs in both images with no skipped write-back
     - model figures met except the incompressible scene, which is
       meant to miss; full-length runs open
   * - DR-2
     - dual1080 at 66% coded needs 385 MB/s at the line rate, which the
       frame-mean budget (limit 67%) accepted.
     - major
     - Budgets at the line rate and at the external 33 Mpix/s, with the
       arithmetic in the specification.
     - specification "Rates"; per-line channel load in
       ``runs/channel_occupancy``; full-length runs
     - largest load 0.836 of the channel on realistic scenes (model);
       full-length runs open
   * - DR-3
     - A dual1080 slot of 2,160 words is 4.22 rows, so the read of line
       n+1 and the write of line n share a bank 78% of the time.
     - major
     - Line n in bank n mod 4, slots rounded to whole rows.
     - SDRAM unit testbench efficiency patterns (``tests/sdram``);
       full-length dual1080 run
     - 86.5 to 97.4% measured in the unit testbench; full-length run
       open
   * - DR-4
     - A lane reset after 900 of 1,584 words of a write-back leaves an
       entry that says coded, 1,500 words, over a torn slot.
     - critical
     - The entry is cleared before the first word and set when the last
       word is accepted. Queued words of an aborted line are dropped.
       The table is cleared on lane reset, channel reset and frame-size
       writes.
     - Murphi models (``make model``); lane testbench resets in mid
       write-back with an exact decode afterwards; top-level resets
     - Murphi models pass and nine seeded faults are caught; the lane
       testbench resets the lane in mid write-back and decodes exactly;
       the top-level ``resets`` and ``abort_cut`` cases and the dual1080
       ``d_resets_lanes`` and ``d_resets_shell`` cases pass
   * - DR-5
     - A 1280-pixel line that codes to 2,879 words is known raw only at
       its last pixel, and a single raw buffer is overrun by 503 words.
     - major
     - Ping-pong raw line buffers, the coded length counted during the
       line, nothing written before the choice.
     - testbench incompressible line and frame with exact decode; the
       incompressible scene
     - lane testbench incompressible case passes with raw lines and an
       exact decode; full-length run open
   * - DR-6
     - In dual1080 a single difference at column 961 changes the mask at
       column 959, which the left lane cannot see.
     - critical
     - The seam link carries the differences of two columns each way.
     - dual1080 seam scene (a), masks equal to the whole-frame model
     - model split check, the lane-pair testbench's seam_columns case
       (``tests/pair``) and the dual1080 top-level ``d_seam`` case pass
   * - DR-7
     - A seam store updated at write-back is read after the update by
       the other lane.
     - critical
     - The pre-update edge component is sent live, and the right lane
       matches one line behind.
     - dual1080 seam scene (b) over many frames, masks and stored state
       equal to the model
     - seam_churn and seam_steps pass in the lane-pair testbench over
       several frames, masks and stored state equal to the model, and
       ``d_seam`` at the top level
   * - DR-8
     - A camera lost mid-line in dual1080 lets one lane commit a line
       that the other invalidates.
     - critical
     - The left lane makes every decision for the pair, and a reset of
       either lane resets both.
     - Murphi pair variant; dual1080 testbench cases for camera loss,
       a skip on one channel and a reset of each lane
     - the left lane decides every line for both; pair cases
       throttle_left, throttle_right, camera_lost, failed_line,
       reset_left, reset_right, channel_code2 and size_write pass
       against the whole-frame model, and the dual1080 top-level cases
       ``d_one_channel_skip``, ``d_lost_size`` and ``d_resets_lanes``
   * - DR-9
     - A dropout shorter than the timeout shifts every later line of the
       frame by one, and an uncut line overruns its slot.
     - major
     - Every line is validated and cut at the width register, and a
       failed line abandons the frame.
     - receiver unit testbench dropouts at several points of a line and
       a receiver reset mid-line; the same in the top-level testbench
     - receiver testbench and the top-level dropouts case pass
   * - DR-10
     - Counting every buffer the plan needs gives about 36 EBR per lane,
       above the estimate's 29.
     - major
     - The plan carries its own count, and the read buffer is sized by
       flow control.
     - synthesis reports of EBR per unit in both images
     - 40 EBR per lane and 196 of 208 in quad720 after synthesis on
       d95200a (34 before the graded variance tables), and 168 of 208 in
       dual1080 on 53f0684 (``runs/pnr``)
   * - DR-11
     - With all lines raw in quad720, line 0 is still being written when
       line 1 ends, so lines 1 to 719 skip in every frame and never learn.
     - major
     - After a frame that skipped from line S, the next frame passes over
       lines 0 to S-1 and resumes at S. The passed lines are counted.
     - model tests of the resume rule; Murphi pipeline model; lane
       testbench forced skip
     - model tests, Murphi and the lane testbench's forced skip and
       resume_growth cases pass
   * - DR-12
     - A MAC reset alone returns the mask FIFO's read pointer to zero
       while its write pointer stays, and an asynchronous reset moves
       several Gray bits at once.
     - major
     - Every dual-clock FIFO has one asynchronous reset for both sides,
       asserted whenever either side's logic is reset, and each side is
       released on its own clock. A channel reset abandons the frame.
     - FIFO users' testbenches with a reset of each side in mid-traffic
       (``tests/rx``, ``tests/mac``, ``tests/sdram``); top-level resets
     - unit testbenches pass; the top-level ``resets`` case (each domain
       alone in mid-traffic) and the dual1080 ``d_resets_shell`` case pass
   * - DR-13
     - A frame abandoned at line 300 leaves open which lines are
       committed, which masks are sent and whether the partial
       statistics count.
     - major
     - Lines up to y-2 are committed, masks up to y-4 are sent, the
       partial statistics are discarded and the frame decisions kept.
     - model tests of the abandon and mid-frame clear rules; detect
       testbench abandons; lane testbench camera loss
     - model, detect and lane testbench camera-loss cases pass
   * - DR-14
     - Adding block counts to the mask packets after release changes the
       packetizer, which is in the locked shell.
     - major
     - Lanes send whole payloads with a type and a length, and the MAC
       adds only network headers and the frame check sequence.
     - interface document; MAC testbench with payloads of random
       type and length
     - MAC testbench passes (``tests/mac``)
   * - DR-15
     - A dual-clock FIFO side leaves reset up to a few clocks before the
       other and accepts a word while the other side is still in reset.
     - minor
     - Each side waits for the other through a two-flop synchronizer and
       reports the FIFO in reset until both are up.
     - FIFO users' testbenches with resets in mid-traffic and a first
       access after release
     - unit testbenches pass
   * - DR-16
     - A FRAME_SIZE write of 2048 pixels in quad720 is passed to a lane
       whose line buffers hold 1280.
     - major
     - Writes outside the specification's range are ignored.
     - register-file testbench with six illegal sizes, shown to fail
       when the check is removed
     - passes
   * - DR-17
     - The noise variance in the statistics payload saturates at 65,535,
       while the model sends up to 259,683 (uniform noise over the full
       range gives about 86,700).
     - minor
     - Widen the detector's statistics port to 18 bits and send it
       unsaturated in word 3.
     - detection testbench on ``binary_96x20`` (NV up to 248,425), and
       the lane case ``binary_noise`` (NV 183,351 to 185,329), which
       failed on word 3 with the 16-bit port
     - fixed
   * - DR-18
     - On the illumination scene the fixed-point masks differ from the
       floating-point model in 2.86% of pixels, against the 1% bar.
     - major
     - Rounding of the block mean, Tg and the noise term and reset levels
       away from the operating point took it to 1.39%. A graded variance
       step, the floating update in the code domain rounded to the
       nearest code, took it to 0.683%.
     - ``runs/fixed_vs_float``
     - every scene under 1% with the graded step, which the RTL and the
       model use by default since d95200a
   * - DR-19
     - The first full synthesis of quad720 needs 116% of the device's
       logic cells, because the state codec alone takes 13.7k LUTs per
       lane against a plan of about 5k.
     - critical
     - Time-shared stream engines in the decoder, encoder and
       coded-length counter.
     - synthesis utilization per unit; full place and route
     - codec time-shared; quad720 placed and routed at 94.9% of the logic
       cells on d95200a and dual1080 at 95.9% on 53f0684
       (``runs/pnr``); 98.5% for dual1080 after the graded variance step,
       against the 85% aim
   * - DR-20
     - A 960-pixel line codes to 2,041 words with an encoder bound of
       2,598 clocks, under the 2,602 budget, so it is stored coded. The
       DMA starts a write burst only when all its words are queued, so
       code 2 comes 203 to 404 lane clocks after the last word, and
       2,839 clocks after the command, past the 2,666-clock line.
     - major
     - None yet. The bound should add the DMA's completion tail for the
       line's word count, or the DMA should send the end of a line in
       short bursts, and the 64-clock margin should be a measured figure.
     - encoder word times replayed into the channel testbench; a lane run
       with the real channel that fails a coded line completing after the
       line period
     - open
   * - DR-21
     - The bound assumes every word waits up to 32 pixels for its fill,
       which gives up to 458 clocks of slack when long codes sit in the
       last pixels. A 960-pixel line of 702 words that the encoder codes
       in 2,394 clocks has a bound of 2,852 and goes raw at 2,160 words,
       and a frame of such lines stored raw needs 4,320 words a line
       against 3,951 SDRAM clocks.
     - major
     - None yet. Track the pixel at which each stream fills its current
       word, and state the remaining slack.
     - an adversarial line set with a check that a line the encoder codes
       within the budget is not sent raw
     - open
   * - DR-22
     - In a pair the read-ahead of line t + 4 follows the write-back of
       line t in the same bank, so the DMA holds every read until code 2
       of the write, against the specification's statement that the two
       use different banks.
     - minor
     - None yet. A pair bank map that separates t and t + 4, or the
       serialization stated and the read prefetch sized for it.
     - pair testbench requiring no bank wait in steady frames
     - open
   * - DR-23
     - A FRAME_SIZE write or a channel reset in the drain lines of a pair
       does not give up the frame. The RTL completes it with the last two
       lines skipped, and the split model refuses a clear at line H.
     - minor
     - None yet. The outcome of a clear in the drain lines is to be
       specified and taken by the model.
     - pair cases with a clear after the last line end
     - open
   * - DR-24
     - The dual1080 line period was given as 2,667 lane clocks in the
       rates table and 2,666 in the budget table.
     - minor
     - One figure, 2,666 (2,666.7 rounded down).
     - none needed
     - fixed
   * - DR-25
     - At full width a pair lane filters a line of 962 columns, but
       detection's two line memories held 960, so the lines above were
       lost at columns 960 and 961 and the mask of column 959 could
       differ from the whole-frame model (two bits in the first
       full-size dual1080 run).
     - major
     - The line memories are sized for the filter line.
     - pair case ``full_width`` (1920 x 8), which fails on the earlier
       RTL; the full-size dual1080 run
     - fixed in the pair testbench; the full-size run not repeated
