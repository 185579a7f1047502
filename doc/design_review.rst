Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins.
A second review of the plan added DR-11 to DR-14, and the project's own
runs and a review of the built shell units added DR-15 onwards. Each finding below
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
       top-level reset case fails (README)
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
     - model split check and the lane-pair testbench's seam_columns
       case pass (``tests/pair``)
   * - DR-7
     - A seam store updated at write-back is read after the update by
       the other lane.
     - critical
     - The pre-update edge component is sent live, and the right lane
       matches one line behind.
     - dual1080 seam scene (b) over many frames, masks and stored state
       equal to the model
     - seam_churn and seam_steps pass in the lane-pair testbench over
       several frames, masks and stored state equal to the model
   * - DR-8
     - A camera lost mid-line in dual1080 lets one lane commit a line
       that the other invalidates.
     - critical
     - The left lane makes every decision for the pair, and a reset of
       either lane resets both.
     - Murphi pair variant; dual1080 testbench cases for camera loss,
       a skip on one channel and a reset of each lane
     - open: the left lane does not yet decide for both lanes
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
     - 34 EBR per lane and 172 of 208 in all after synthesis
       (``runs/pnr/quad720``); dual1080 open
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
     - unit testbenches pass; the top-level reset case fails (README)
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
       away from the operating point took it to 1.39%. The rest comes
       from the variance-code law during the ramp before the step.
     - ``runs/fixed_vs_float``
     - open, two attempts recorded
   * - DR-19
     - The first full synthesis of quad720 needs 116% of the device's
       logic cells, because the state codec alone takes 13.7k LUTs per
       lane against a plan of about 5k.
     - critical
     - Time-shared stream engines in the decoder, encoder and
       coded-length counter.
     - synthesis utilization per unit; full place and route
     - codec time-shared, lanes at about 14.3k LUT sites, the placed
       image at 92% of the logic cells (``runs/pnr/quad720``)
