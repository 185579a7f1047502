Lane
====

A lane turns one camera's pixel stream (or one half of it in dual1080)
into mask lines and frame statistics, reading and writing the mixture
state of every pixel in its own SDRAM. It runs on the 90 MHz lane clock
and works one column at a time in raster order, at most one column every
two clocks. This document describes the lane's internal structure. The
rules it implements are in ``specification.rst`` and its ports toward the
shell in ``interface.rst``. The parameters ``PAIRED`` and ``RIGHT`` build the two
lanes of a dual1080 pair, whose seam link, shared line decisions and
one-line lag are described in ``pair.rst``.

Column pipeline
---------------

During line time ``t`` input row ``t + 1`` arrives and row ``t`` is
matched. Both go at the same column pace, one slot per column and one
slot more at the line end, so a line takes ``W + 1`` slots. Slot ``c``
does the following:

1. It takes input pixel ``(t + 1, c)`` from the input buffer and its
   pre-update record from the state decoder, or the learned record when
   line ``t + 1`` has no valid table entry. The background flag of the new
   pixel (component 0 near at level 1) is computed in ``lane_flag``.
2. It reads column ``c`` of the column memories, which still hold row ``t``:
   the pre-update record, the luma and the flags of rows ``t - 1`` and
   ``t``. One clock later the new record and luma of row ``t + 1`` are
   written to the same address. Every address is read and then written
   once per line, so one row of each memory is enough.
3. Once the new flag is known (``FLAG_LATENCY`` = 4 clocks after the slot),
   column ``c`` of the three flag rows enters a 3x3 window and the flag row
   memory gets the flags of rows ``t`` and ``t + 1``. The window then
   covers columns ``c - 2`` to ``c``, so pixel ``(t, c - 1)`` is matched: its
   record and luma, read by the previous slot, go to the mixture unit with
   the surrounding check taken from the window.
4. ``MIXTURE_LATENCY`` = 7 clocks later the updated record is written to
   the held-line buffer that is filling and counted by the coded-length
   unit, and the luma and ``BK`` go into the detection FIFO.

The slot at the line end (``c = W``) takes the line-end word, shifts an
empty column into the window and matches column ``W - 1``. Row ``-1``
above the first row and row ``H`` below the last count as outside the
frame, so the first input row writes clear flags above itself and the
last line is matched in a drain line that takes no input. Column ``-1``
and column ``W`` are cleared in the window.

For example, on a 64-pixel line slot 10 takes ``(t + 1, 10)`` and matches
``(t, 9)`` with the flags of columns 8 to 10 of rows ``t - 1`` to ``t + 1``.

The mixture unit takes a pixel every clock and has no stall, so the lane
never holds it. Slots are issued at most every other clock, which is also
the limit of change detection. A slot waits for the stream word and, on a
line with a valid entry, for the decoded record.

.. list-table:: Buffers of a 1280-pixel lane
   :header-rows: 1

   * - Buffer
     - Contents
     - Size
   * - column records and luma
     - pre-update records and luma of the match row, replaced column by
       column by the row arriving
     - 1280 x 72 bits, 1280 x 8 bits
   * - flag rows
     - background flags of the two rows above the arriving one
     - 1280 x 2 bits
   * - held-line buffers
     - updated records of the line being matched and of the line being
       written back
     - 2 x 1280 x 72 bits
   * - detection FIFO
     - luma and ``BK`` of matched pixels not yet released
     - 2048 x 20 bits
   * - line table
     - valid, raw and word count per line
     - 1080 x 14 bits
   * - payload FIFO
     - mask and statistics payloads
     - 512 x 33 bits
   * - state decoder, change detection
     - their own buffers
     - see their documents

Change detection gets row ``r`` only after input row ``r + 1`` has
arrived whole, from the detection FIFO at one pixel every two clocks. So
detection never sees a row that an abandoned frame takes back, and masks
leave about three lines behind the input.

Stream input
------------

Every stream word goes into a two-entry buffer first, and the slots and the
frame control look at it there a clock later. ``s_ready`` is a register.
It is low in reset and in the clock after it, and otherwise high while the
second entry is empty. A word that the lane cannot use yet stays at the
head of the buffer, and the next word waits behind it in the second entry.
Examples are a pixel whose decoded record has not arrived, a frame start
during a table clear, and any word while the lane is between lines. The
register slice between receiver and lane therefore sees a ready that no
stream word reaches, which breaks the loop through the slice that limited
the lane clock in the full device.

The buffer adds one clock of latency and changes neither which words are
used nor their order. The lane used to take a word only in the clock in
which it used it, so a camera loss or a receiver reset always came after
the words taken before it. To keep this, ``cam_lost`` and
``stream_in_reset`` act only once the words taken before them have been
used, and a word taken in the same clock as the event comes after it.
For example, a loss that follows the handshake of a line end abandons the
frame at the next row even when the line end is still in the buffer.
The abandon then comes as late as those words are used, so a pixel in
the buffer that waits for its decoded record holds it back too. A
frame-size write and a falling ``dma_up`` act at once as before, and the
words in the buffer are then handled like the words still in the stream.

Note that the words in the buffer are not dropped by ``stream_in_reset``,
since they were taken before it, and only a lane reset empties the
buffer. When one of them is a frame start that is waiting (during a table
clear, or while the lane sends its statistics), the lane starts that frame
after the receiver reset and abandons it at row 0 at once. Without the
buffer that frame start would still have been in the register slice and
would have been cleared with it.

In simulation the lane reports an error whenever ``s_ready`` changes
between two clock edges outside reset. The lane testbench switches the
offered word through the other three kinds (with ``s_valid`` high) between
the edges of every clock and checks that ``s_ready`` stays the same.
``tests/lane/timing.sh`` also lists the input ports in the combinational
fan-in of ``s_ready`` after elaboration and fails when there is one.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - File
     - Job
   * - lane
     - ``rtl/lane/lane.sv``
     - column pipeline, buffers, line table, DMA commands, decisions,
       payloads
   * - record layout
     - ``rtl/lane/lane_pkg.sv``, ``rtl/lane/lane_sigma.sv``
     - record type, ``SIGMA`` table (generated by
       ``tests/lane/gen_sigma.py``), constants
   * - mixture
     - ``rtl/lane/mixture.sv``
     - match, update, reorder, ``BK``, fixed latency
   * - background flag
     - ``rtl/lane/lane_flag.sv``
     - component 0 near at level 1, fixed latency
   * - state decoder
     - ``rtl/lane/state_decoder.sv``
     - coded or raw words to records
   * - coded-length counter
     - ``rtl/lane/coded_length.sv``
     - word count of the line being matched
   * - state encoder
     - ``rtl/lane/state_encoder.sv``
     - held records to coded or raw words
   * - change detection
     - ``rtl/lane/detect.sv``
     - difference, filters, mask, statistics, frame decisions
   * - memories
     - ``rtl/lane/lane_ram.sv``, ``rtl/lane/lane_fifo.sv``
     - simple dual-port RAM, FIFO that shows a payload once it is whole

The mixture unit computes the distance, ``SIGMA`` and both products
``K1 * SIGMA`` and ``K2 * SIGMA`` of all three components in parallel, so
it uses six multipliers, and ``lane_flag`` one more. Only the valid bits
of both pipelines are reset, so a lane reset of any length empties them.

The graded variance step needs no multiplier. Its bounds are fixed, and
since ``d`` and ``s`` are integers, ``16 * d > c * s`` holds exactly when
``d > floor(c * s / 16)`` and ``16 * d < 11 * s`` exactly when
``d < ceil(11 * s / 16)``. Beside ``SIGMA``, ``rtl/lane/lane_sigma.sv``
therefore holds the six up limits (``graded_up``) and the down limit
(``graded_down``) of every code as 12-bit constants, which
``tests/lane/gen_sigma.py`` writes from the bounds in ``model/params.py``.
The unit looks the limits up from its input record, keeps them for one
stage and compares the distance with all seven in the stage that forms
the ``K * SIGMA`` products. In the stage after that, the code drops by one
below the down limit, and otherwise gains one for every up limit that the
distance exceeds, saturating at 63. For code 20 (``s = 37``) the up limits
are 46, 62, 76, 90, 104 and 117 and the down limit is 26, so ``d = 80``
gives code 23. The latency stays at 7 clocks.

The up limits (72 bits a code) are placed in block RAM, two EBR per
component, because in LUTs they would cost about 960 LUT4 more per
mixture. The lookup is made from the input record, one stage before the
limits are needed, so the block RAM output goes to a register before the
compares (see the note on clock-to-output time below). The down limits
stay in LUTs. ``gen_sigma.py --check`` reads all limits back from the
committed file and compares each of them with the model's ``16 * d``
comparison for all 64 codes and all 4,096 distances.

.. list-table:: Mixture synthesized alone, ``synth_ecp5 -nowidelut``
   :header-rows: 1

   * - Mixture
     - LUT4
     - CCU2C
     - FF
     - EBR
     - MULT18X18D
   * - single step up or down
     - 909
     - 210
     - 940
     - 0
     - 6
   * - graded step
     - 1,164
     - 303
     - 1,225
     - 6
     - 6

Placed alone at 120 MHz on seeds 1 to 3, the mixture reaches 180.6, 181.6
and 176.9 MHz (177.5, 180.4 and 181.7 MHz with the single step), and its
critical path is still one of the ``K * SIGMA`` products.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``s_valid``, ``s_ready``, ``s_data[9:0]``
     - in, out, in
     - pixel stream of ``interface.rst``
   * - ``stream_in_reset``, ``cam_lost``
     - in
     - the stream FIFO is in reset, the camera timed out (a pulse)
   * - ``width``, ``height``, ``frame_size_write``
     - in
     - frame size register and its write pulse
   * - ``k1``, ``k2``, ``kbf``, ``vinit``, ``winit``, ``q0`` to ``q2``,
       ``a_gain``, ``f_frac``
     - in
     - MATCH, MODEL, THRESHOLD and ADAPT fields, taken at a frame start
   * - ``cmd_*``, ``wr_*``, ``rd_*``, ``done_*``, ``dma_up``
     - 
     - DMA port of ``interface.rst``
   * - ``pay_valid``, ``pay_ready``, ``pay_data[31:0]``, ``pay_last``
     - out, in, out, out
     - payload FIFO port
   * - ``pay_fifo_in_reset``
     - in
     - the payload FIFO is in reset
   * - ``frames_done``, ``frames_abandoned``, ``lines_skipped``,
       ``lines_passed``, ``lines_raw``, ``lines_learned``
     - out
     - 32-bit counters for the register file, cleared by a lane reset
   * - ``threshold_now``
     - out
     - threshold of the current frame
   * - ``event_done``, ``event_abandoned``, ``event_skip``
     - out
     - one-clock pulses for IRQ_STATUS (the first skip of a frame)

Line and frame control
----------------------

A frame starts with the frame-start word. The lane acts on it only when
the channel is up, change detection is idle and no table clear is
running, and then samples every register field. A frame start that
arrives while ``dma_up`` is low is taken and its frame is dropped, since
no state can be read or written. Such a frame is not started. It takes
no frame number, sends no payload and counts only in DROPPED bits
31..16. Words that arrive between frames are dropped.

Read-ahead
~~~~~~~~~~

The read-ahead looks up the table entry of line ``t + 2`` while row
``t + 1`` is decoded, so at most two lines are queued for the decoder. A
valid entry gives a read command for the stored word count, and an
invalid one a learned line. When the command register is taken, by a
command the DMA has not yet taken or by a write-back granted in the same
clock, the read-ahead keeps the line until its read is granted and only
then moves on. A line whose write-back is still open is not
looked up until its completion has set the entry, and the check is made
in the clock of the table read itself, so a completion in that clock
cannot slip past it. Within a frame this never happens, because the
lines written back lie two or more lines behind. Across frames it can,
when a write-back of a frame is still running as the next frame reads
the same line. The DMA holds a read whose bank has a write open until
that write completes, which happens when a write falls four or more
lines behind.

Decisions
~~~~~~~~~

When the last record of row ``t`` is in its held-line buffer and its
coded length is known, the line is decided: passed over below the resume
line, skipped when the frame is already skipping or an earlier
write-back is still open, and otherwise written back, raw when the coded
count is not smaller than the raw count. Two cases are added to the
specification's rule:

* A line decided while ``dma_up`` is low, or after a table clear in the
  same frame, is skipped, also below the resume line, since no write-back
  may complete after the clear.
* The last line of a frame waits for the open write-back instead of
  skipping, because the drain line runs at full speed and no input waits
  behind it. Without the wait the drain would skip the last line of many
  frames and the resume rule would then pass over nearly all of the next
  frame.

The held-line buffer that fills is always the one the last written line
did not use, never the one of the line's parity. Only one write-back is
open at a time, so that buffer is free, and a line that is passed over
or skipped simply leaves it to the next line. The line at a nonzero
resume line is never skipped: the lines before it are passed over, and
the lookup of the line just before it has already waited for the write
that the previous frame left open.

Write-back
~~~~~~~~~~

A write-back clears the table entry, issues the write command with the
word count and hands the line to the encoder, which reads the held
records itself with two clocks of read latency. The words go to the
write FIFO, and the entry is set (valid, raw, count) when completion
code 2 arrives. Reads and writes share one command register, writes
first. The first row of a slot is kept as a running sum while the lines
advance (one more slot every four lines), so no multiplier is needed.

A command is granted only while the command register is empty, never in
the clock in which the DMA takes the one before. ``cmd_ready`` then does
nothing but clear ``cmd_valid``, which keeps it out of the grant logic.
That matters because it comes from the SDRAM channel's command FIFO at the
device edge. The price is one idle clock between two commands, against
about two commands per line. The word count of a granted read reaches the
count of outstanding read words one clock later through a register, and
the flush after an abandon waits for both to be zero.

Line table
~~~~~~~~~~

The table is one block RAM of 1080 entries. A lane reset, a falling
``dma_up`` and a frame-size write start a clear that writes one entry per
clock, so it takes 1080 clocks (12 us at 90 MHz). While it runs, no table
read is issued and no frame start is taken. The read-ahead's go condition
is registered, so the lookup also tests the clear in its own clock. The
first clock of a clear writes entry 0, and the block RAM has no bypass
for a read of the address being written. A lookup made just before a
clear can still return a valid entry, so no read command is granted after
the clock of the clear request until the next frame. A read granted in
that very clock still goes out a clock later, and the flush that follows
drains its words (a falling ``dma_up`` drops it with the channel). A
completion never sets an entry during a clear.

When the table is cleared with a write-back open, the write is voided: its
completion will not set the entry. A write whose command has not gone out
is dropped. If the command has gone out and some words are still to be
queued, the encoder stops and the abort marker is sent, and the DMA
answers with code 3. If every word is already queued, no marker is sent
and the code 2 that follows is discarded. A falling ``dma_up`` drops
every open transfer at once, since the DMA and its FIFOs are being reset.
Every clear also sets the resume line to 0, because every line is
learned afterwards.

Abandon
~~~~~~~

A failed line end, a line end before ``W`` pixels, a pixel where the line
end should be, a line-end word whose last-line bit disagrees with the
height, a frame start inside a frame, ``cam_lost`` or ``stream_in_reset``
abandon the frame at line ``y``, and a falling ``dma_up`` or a frame-size
write gives it up at ``y`` the same way, with the table cleared. ``y`` is
the row being received and decoded, or the next one when the event comes
after the row's line end. The lane then

1. stops taking input, lets the match of row ``y - 2`` finish when it is
   still running, and decides it,
2. waits until detection has every released pixel, drops the unreleased
   rest of the detection FIFO, and pulses ``abandon`` with line ``y``,
3. resets the decoder and drains the read words still to come,
4. sends the statistics payload with the abandoned bit, the held
   decisions, ``y`` lines completed and the resume line: the first skipped
   line when the frame skipped, 0 after a table clear, and otherwise
   ``max(RL, y - 1)``,
5. waits for the next frame start. An open write-back goes on to its
   completion unless the table was cleared.

An event after the line end of the last row does not abandon the frame,
since every row has arrived. A table clear in that drain still skips the
lines left to decide and sets the resume line to 0.

From step 1 to step 5 the lane takes no stream word once its input
buffer is full, so what the camera sends meanwhile waits in the
receiver's line FIFO. The steps set this time, not the event, and they
give a bound at the widest line:

* Detection takes the rest of the released row ``y - 2`` at one pixel
  every two clocks, at most ``2W`` clocks when the event comes just after
  the line end of row ``y - 1``.
* The lane then drains the read words still to come at one a clock, while
  detection clears its histograms in about 1,030 clocks. The read-ahead
  has at most two lines queued, the row being received and the next, and a
  line holds at most its raw length ``R`` = 9W/4 words, rounded up (2,880
  at 1,280 pixels, 2,160 at a pair lane's 960). The drain therefore takes
  at most ``2R`` clocks. The SDRAM channel reads at up to 133 Mwords/s
  into the lane's 2,048-word read buffer, faster than the drain, and in
  every probe run the drain took one clock a word. A channel reset drops
  the reset lane's read words at once, which only shortens this part.
* In a pair the right lane first matches the rest of its own last row
  without input, up to a whole row of ``2(W + 1)`` clocks, and then feeds
  that row to detection, ``2(W + 2)`` clocks for its ``W`` pixels and the
  two seam items. Its drain follows. The left lane drains its own reads
  meanwhile and sends the pair's statistics payload once the right lane
  has passed it its counts.
* Fixed steps add about 15 clocks in a lane alone, for the event's
  register, the flush and the 12-clock statistics payload. A pair adds
  about 65, for the right lane's pipeline, which runs up to 37 clocks
  past its last row, and the left lane's end, up to 14 clocks after the
  right lane's. We counted these in probe runs on f4135ee
  (``runs/input_pause``).

The time from the event to step 5 is then at most:

.. list-table::
   :header-rows: 1

   * - Image
     - Lane width
     - Event to step 5, at most
     - Line FIFO room
     - Receiver
   * - quad720
     - 1,280
     - 2W + 2R + 15 = 8,335 clocks (92.6 us)
     - 2,040 words
     - can fail a line
   * - dual1080
     - 960
     - 2(W + 1) + 2(W + 2) + 2R + 65 = 8,231 clocks (91.5 us)
     - 1,016 words per port
     - fails the line in progress

The bound comes from the steps rather than from a run, and it takes both
queued lines stored raw. Only its fixed parts were counted. The sweep of
``runs/input_pause`` (``tools/input_pause.py``, on ada25d5) puts the
event at twelve places over a line period of frame 1 and stays well below
it, with ``s_ready`` low for at most 3,591 clocks in quad720 and 5,598 in
dual1080, because frame 1 reads the lines that frame 0 stored from
learned records, which code far below raw length. Probe runs on f4135ee
with the event in frame 3 or 5 (recorded there, not committed) came
closer. From the event to step 5 they took up to 7,068 clocks in quad720,
whose stored lines coded to about 2,330 words, and 8,169 in dual1080,
whose frame 4 stored every line raw.

``s_ready`` is low for this time once words arrive. In a pair it can
already be low at the event, because the left lane holds its input at
each line end until the right lane reaches its own (442 to 695 clocks in
the probe runs). The run with ``s_ready`` low then starts before the
event and can be longer than the table's figure. The longest seen was
8,765 clocks (97.4 us), 596 of them before the event.

An event in the camera's horizontal blanking starts the steps before any
word waits, so the time from the event to step 5 can be longer than the
time with ``s_ready`` low (4,714 clocks against 3,591 in
``pause_720_raw_size_3``, split into its steps in ``runs/input_pause``),
but the FIFO fills only while ``s_ready`` is low.

In dual1080 a port's FIFO has room for only about 14 us of camera pixels
beyond its peak (``receiver.rst``), so the receiver fails the line in
progress, counts it in RX_ERRORS and sends nothing more until the next
frame start. In quad720 the FIFO's 2,040 words hold one line and 760
words of the next. A pause longer than a line period (4,000 lane clocks,
44.4 us) can fill it with the rest of the line in progress and the next
line, and the receiver then fails that line in the same way. Nothing is
lost that the lane would have used, since it gives the frame up anyway,
and the next frame is taken whole.

Payloads
--------

Mask bits of a line are packed into 32-bit words, first column in bit 31,
behind the three header words of the mask payload. The header words go
into the payload FIFO at the first bit of the line and the data words
every 32 bits, and the FIFO shows the payload to the port only when its
last word is written. A line is kept only if the FIFO has room for all of
it at its first bit, otherwise it is dropped whole, because detection
cannot wait. The statistics payload is written after the frame end or the
abandon, once detection is idle and no mask line is open. An abandoned
frame reports the held threshold, ``NV``, ``HC``, ``VR`` and flag, with
``Tg``, ``T1``, the foreground count and the selected blocks as zero.

Word 3 carries ``NV`` unsaturated in bits 17..0, as detection gives it,
with the upper bits zero. The lane keeps an 18-bit copy of the last
complete frame's ``NV`` for the payload of an abandoned frame.

The threshold used, in word 2, is the value the masks of the frame were
compared with. Detection looks it up from the frame's own ``Q`` registers
on ``detect_start``, a clock after the frame start, so the lane copies it
one clock after that. For example, levels written while frame 2 runs are
taken at the start of frame 3, and frame 3's payload reports the new
level as used, while the threshold for the next frame in frame 2's
payload was still given in the old levels.

When ``pay_fifo_in_reset`` rises while a payload is halfway out, the rest
of that payload is dropped, and the next one starts clean.

Verification
------------

``tests/lane/run.sh`` runs every lane check, building into
``build/lane`` (or ``LANE_BUILD``). The mixture testbench compares the
mixture and flag units with ``model/fixed.py`` on random records built
around the two match limits and the graded-step limits, with empty
components, saturated fields, equal weights, the sudden flag and the
surrounding check both ways, at three issue paces. ``mixture_vectors.py``
fails unless the matched components take every graded step from -1 to 6,
saturate at both ends of the code range, and sit on both sides of every
graded limit of every code (896 edges). The lane testbench plays scenes
from ``tests/cases`` through the stream port, serves the DMA port from a
behavioural channel (``tests/lane/dma_model.sv``) that also checks the
lane's side of the line-slot protocol, and records every payload and, at
the end, the line table and the slots. The channel can leave each command
in the lane's register for a set number of clocks before ``cmd_ready``
takes it, as a command FIFO that is slow to show room would. The checker
bound into the lane (``tests/lane/protocol_assertions.sv``) keeps its own
account of the table from the table ports. Among its rules, a lookup that
finds an entry valid must be followed by that line's read command before
the next lookup, unless a table clear, a flush or a frame start comes
first. ``tests/lane/check_lane.py``
replays the same frames and events on ``model/lane.py`` and compares
every payload, the table, every stored slot word and the decoded slots.
A line skipped by the lane is given to the model as ``skip_from``, and it
must be one the rules allow: in a case whose channel is slowed, or a line
decided after a table clear, and never below the resume line.

.. list-table:: Lane cases
   :header-rows: 1

   * - Case
     - Content
   * - ``steady_64x16``, ``steady_128x24``
     - six frames of moving objects and of sensor noise, random stream
       and payload stalls
   * - ``incompressible``
     - six frames of the incompressible scene, raw lines, skips at the
       slower channel rate
   * - ``binary_noise``
     - six frames of black and white noise, whose NV of about 184,000
       needs all 18 bits of statistics word 3
   * - ``skip_resume``
     - writes twelve times slower for three frames, then full speed: the
       skips and the resume rule
   * - ``line_failures``
     - a failed line in frame 2 and a camera loss mid-line in frame 4
   * - ``stream_reset``
     - a receiver reset just after a line end
   * - ``size_write``
     - a frame-size write mid-line, then three frames of 48 x 12
   * - ``slow_write``
     - writes 120 times slower for two frames, so a write-back is still
       open when the next frame reads its line and the read-ahead waits
   * - ``lane_reset``
     - a lane reset while the DMA holds part of a write-back, a frame
       start in the first clock after the reset, exact decode afterwards
   * - ``channel_reset``
     - ``dma_up`` low for 40 clocks mid-line, the frame given up with the
       table cleared
   * - ``mac_reset``
     - a payload FIFO reset while a mask payload is halfway out
   * - ``flat_step``
     - frames of flat luma 100, 127 and 127 at 64 x 8, so no pixel of
       frame 1 matches, the last two columns of row 0 included
   * - ``size_at_lookup``
     - frame-size writes of the same size from the clock before the
       lookup of line 0 to eight clocks after it, each frame given up at
       line 0 and followed by a whole one
   * - ``slow_commands``
     - five frames of moving objects with every command left in the
       lane's register for 24 clocks, so that reads wait behind write-back
       commands and write words are queued before their command is taken
       (the case fails unless both happen)

Each check is also shown to fail on a bad input. The mixture testbench
gets one expected vector with a flipped bit, the checker gets a capture
with one flipped mask bit, the ``SIGMA`` check gets a tampered table, and
the lane testbench is run with six planted faults (an abort marker with
no write open, a read of the line under write-back, a command outside
the slot map, a port that handshakes in reset, two pixels to detection in
consecutive clocks, an ``s_ready`` that follows the offered word). It is
also run 22 times with planted faults for the bound checker, each on a
case that reaches its situation. Two of them concern the read rule above.
One takes a looked-up valid entry for a learned line, so that its read is
never issued, and the other lets reads be granted after a clear. Each
must fail with its own report.

.. list-table:: Results of ``tests/lane/run.sh``
   :header-rows: 1

   * - Check
     - Figure
   * - mixture and flag units
     - 51,200 vectors at each of three paces, no mismatch, latency 7 and 4
   * - lane cases
     - 28 cases, every payload, table entry and slot word equal to the model
   * - negative checks
     - 33 bad inputs and planted faults, each reported
   * - run time
     - 1.6 min on e84b6d0 with the machine otherwise idle, building
       included, two build threads

Resources and timing
--------------------

``tests/lane/timing.sh`` synthesizes the lane with yosys (``synth_ecp5``)
and places and routes it out of context with ``nextpnr-ecp5 --85k
--package CABGA756 --speed 8 --out-of-context`` at 120 MHz, a third above
the lane clock. ``SEED`` gives one seed or a list, and a list is placed
side by side on one core per seed after a single synthesis. The script
also synthesizes once with the hierarchy kept, to split the cells by unit.
``timing.sh codec-stubs`` replaces the state decoder and encoder with
register-only stand-ins (``tests/lane/timing_stubs.sv``), which times the
lane's own logic apart from the codec. The figures below come from
``SEED="1 2 3" tests/lane/timing.sh full``.

.. list-table:: Cells per unit, hierarchy kept
   :header-rows: 1

   * - Unit
     - LUT4
     - FF
     - CCU2C
     - EBR
     - MULT18X18D
   * - lane (own logic and memories)
     - 2,208
     - 1,746
     - 346
     - 24
     - 0
   * - mixture
     - 868
     - 1,080
     - 210
     - 0
     - 6
   * - lane_flag
     - 77
     - 97
     - 19
     - 0
     - 1
   * - coded_length
     - 377
     - 460
     - 132
     - 0
     - 0
   * - state_decoder
     - 3,774
     - 1,151
     - 138
     - 0
     - 0
   * - state_encoder
     - 2,057
     - 1,437
     - 158
     - 1
     - 0
   * - detect
     - 2,910
     - 2,639
     - 647
     - 9
     - 6
   * - total
     - 12,271
     - 8,610
     - 1,650
     - 34
     - 13

Flattened, the lane takes 10,191 LUT4, 8,338 FF, 1,643 CCU2C, 34 EBR and
13 multipliers. The lane's own 24 EBR are the held lines (10), the column
records (6), the column luma and flags (1 each), the line table (2), the
detection FIFO (3) and the payload FIFO (1).

.. list-table:: Place and route at 120 MHz
   :header-rows: 1

   * - Seed
     - Fmax
     - Result
     - Critical path
   * - 1
     - 125.7 MHz
     - pass
     - noise statistics, ``candidate_v`` to ``reference`` along a carry chain
   * - 2
     - 128.4 MHz
     - pass
     - state encoder, an engine's ``load_has`` to ``takers``
   * - 3
     - 123.6 MHz
     - pass
     - state encoder, the raw read address ``read_at`` to ``unsent``

Before the stream input buffer, the same command gave 114.6, 117.6 and
117.5 MHz. Seed 1 was limited by the encoder's loop through the write
grant (``unsent`` to ``grant_write`` and back), and seeds 2 and 3 by the
decoder, from a stream's ``bits`` through the take of
``codec_decode_setup`` into ``takers``. With the buffer alone the seeds
gave 123.0, 122.1 and 123.7 MHz, all limited in detection's threshold unit
(the bin counter into the bin memory's write data). None of these paths
runs through the stream input, and out of context nextpnr does not time
the ports, so most of that step is the placement moving with the netlist.
The buffer itself adds 27 LUT4 and 26 FF.

The decoder's look-ahead then got shorter. ``take`` comes late from the
stream registers, so the takers are now counted for both sets of streams
that can be pending next clock (the other half, or the rest of the
current one), and ``half_done`` picks one of the two counts at the end.
The function is unchanged. Synthesized alone with ``synth_ecp5`` and
placed with the options above on seeds 1 to 3, the decoder went from
126.6, 130.2 and 134.9 MHz to 133.6, 137.9 and 131.9 MHz. Before, two of
its three seeds were limited by ``bits`` into ``takers`` or
``in_second``, and afterwards none is. The change costs 203 LUT4 in the
decoder alone (2,919 to 3,122) and 50 in the flattened lane.

Earlier rounds shortened three paths of the lane's own logic. ``hq`` is
saturated one stage before the cut-off compare, the statistics word and
the payload data multiplexer use registered selects only, and the DMA
command grant does not depend on ``cmd_ready`` (see Write-back).
``timing.sh codec-stubs`` was not run on these sources.

The outputs of the line table, the held lines and the detection FIFO go
through a register before any logic, because a block RAM's
clock-to-output time (about 4.2 ns here) leaves little of the 8.3 ns
period.
