Lane pair
=========

In dual1080 two lanes share one camera. ``rtl/lane/lane_pair.sv`` holds
the two lanes, built from ``lane.sv`` with ``PAIRED`` set and ``RIGHT``
clear or set, a window filter on each stream port (``pair_window.sv``) and
the seam link between them. The left lane owns columns ``0`` to ``W/2 - 1``
and the right lane ``W/2`` to ``W - 1``. Each lane matches, codes and stores
only its own half line, in its own SDRAM, with the predictors of the coded
line reset at its first column, and sends its own half of every mask line.
The rules are those of the specification's section on the two-lane split.

Stream windows
--------------

The receiver gives the left lane columns ``0`` to ``W/2 + 1`` on port A and
the right lane columns ``W/2 - 2`` to ``W - 1`` on port B. ``pair_window``
drops the two columns beyond the seam (the last two pixels of a left line,
the first two of a right line), so each lane sees a line of ``W/2`` pixels
and its own line end. Frame-start and line-end words pass unchanged. The
pair gets the whole width from the frame-size register and gives ``W/2``
to both lanes.

Seam link
---------

The surround check of an edge pixel needs the stored-state background
flags of the column beyond the seam, three rows of it. Each lane sends
the pre-update component 0 and the luma of its edge column over the link,
one 32-bit word per row, at the slot that takes that pixel from the
decoder (or the learned record, on a line without a table entry). The
receiving lane puts the word through its own ``lane_flag`` unit with the
frame's ``K1``, so the flag is computed exactly as the sender would, and
queues the flag.

.. list-table:: Seam link words
   :header-rows: 1

   * - Direction
     - Bits 31..8
     - Bits 7..0
     - Sent at
     - Taken at
   * - left to right
     - component 0 of ``(s, W/2 - 1)``: mean, variance code, weight code
     - luma of ``(s, W/2 - 1)``
     - the left lane's slot of column ``W/2 - 1`` of input row ``s``
     - the right lane's slot of column 0 of input row ``s + 1``
   * - right to left
     - component 0 of ``(s, W/2)``
     - luma of ``(s, W/2)``
     - the right lane's slot of column 0 of input row ``s``
     - the left lane's line-end slot of input row ``s``

A lane holds a slot that would send a word while the other side has no
room, and a slot that must take a flag until the flag is there. The link
has one register stage each way, because the two lanes are placed apart.
The receiver's room counts the flags held, the words inside the flag unit
and the word arriving. It is registered in the receiver and once more in
``lane_pair``, so the sender's slot decision starts from a flop of its
own. The sender therefore sees the count two clocks late, and up to two
words it has not seen can be on the way, because a lane issues a slot at
most every other clock. Room is given only while the count is at most
one, so at most three flags are held in a queue of four. The lanes do not
need more room than that, because a lane sends the flag of row ``s`` only
after the other lane has taken the flag of row ``s - 2``. The testbench
checks the bound on every clock and reports the largest queue seen.

One-line lag
------------

A lane of its own matches row ``t`` while input row ``t + 1`` arrives (see
``lane.rst``). The left lane keeps that timing. Its match of
``(t, W/2 - 1)`` happens at the line-end slot of input row ``t + 1`` and
needs the flags of column ``W/2`` in rows ``t - 1`` to ``t + 1``. The right
lane decodes ``(t + 1, W/2)`` at the start of the same input row, so the
left lane waits at most for the right lane to begin its line.

The right lane cannot do the same, because its first match of row ``t``
needs ``(t + 1, W/2 - 1)``, which the left lane decodes only at the end of
input row ``t + 1``. So the right lane matches row ``s - 2`` while input
row ``s`` arrives:

* its column records and luma are kept for two rows, even rows in one half
  of the memory and odd rows in the other, and slot ``c`` of input row
  ``s`` reads row ``s - 2`` and writes row ``s`` at the same address;
* its flag memory keeps three rows, and the window covers rows ``s - 3`` to
  ``s - 1``, all read from memory;
* column ``-1`` of the window is the left lane's column ``W/2 - 1``, whose
  flag of row ``s - 1`` arrived at the end of the left lane's input row
  ``s - 1``;
* input rows 0 and 1 match nothing, and two drain lines without input
  match rows ``H - 2`` and ``H - 1``.

For example, with ``H = 16`` the left lane works 17 line times (16 input
rows and a drain), and the right lane 18. While both lanes receive row 9,
the left lane matches row 8 and the right lane row 7, and the right lane's
first slot of row 9 has waited for the left lane's last pixel of row 8.

The two lanes therefore run in step a line apart. Neither can get more than
about a line ahead, because the left lane's line end of row ``s`` waits for
the right lane's start of row ``s``, and that waits for the left lane's end
of row ``s - 1``. The right lane's held line of ``t`` is ready one line
time later than the left lane's.

Differences across the seam
---------------------------

The 3x3 mean and max of an edge pixel need ``AD`` of the two columns
beyond the seam. Detection in a pair lane therefore works on a line of
``W/2 + 2`` columns. The left lane puts the right lane's ``AD`` of columns
``W/2`` and ``W/2 + 1`` after its own pixels, and the right lane puts the
left lane's ``AD`` of ``W/2 - 2`` and ``W/2 - 1`` before its own. A value
``a`` from the other lane enters detection as a pixel with luma ``a`` and
``BK`` of 0, which the difference stage turns back into ``a`` exactly,
since ``(16a + 8) // 16 = a``.

``detect`` with ``PAIRED`` set widens its filter line by two columns and
replicates the edges of that wider line. Only the lane's own columns give
mask bits, threshold statistics, noise statistics, the foreground count
and ``F · W · H``, so a replicated value beyond the seam never reaches an
own column. ``detect`` also sends the ``AD`` of its two columns next to
the seam as it computes them (``edge_valid``, ``edge_value``). Each lane
queues what it receives (eight entries), and the feed into detection takes
the pair of values at the seam position of every row, at the same pace of
one item every other clock as the pixels.

The right lane detects row ``r`` about a line after the left lane would,
because it matches a line later. The left lane feeds its own pixels of row
``r`` as soon as they are released (row 0 a little later, see Abandons and
table clears) and then waits at the seam position for the right lane's two
values, so its masks leave about a line later than those of a lane of its
own. While it waits, its detection FIFO fills with
the row being matched. The seam link lets the right lane fall up to about
a line behind the left lane, and then the FIFO holds two rows (1,920
entries at ``W/2 = 960``) and the pipeline's tail, too close to 2048, so the
left lane's FIFO is 4096 entries deep. The right lane's values of row
``r`` can only follow the left lane's values of row ``r``, so a queue of
differences never holds more than two rows of values (four entries). A
simulation check fails if a queue overflows, and the testbench reports the
deepest queue and FIFO.

Statistics merge
----------------

Every frame statistic is a sum, a histogram or a sorted set of three, so
the left lane merges the right lane's exactly and decides for both. At the
end of its flush the right lane's ``detect`` sends one 320-bit word of
figures: the threshold block total and ``K``, the selected noise sum and
count, the number of whole noise blocks ``N``, the foreground count,
``F · W · H`` and its three most homogeneous blocks with their ``h``, ``V``
and block row. The left lane's ``detect`` waits for that word before its
divisions, adds the sums and counts, and takes ``VR`` from the merged set.

Ties in the set are broken by whole-frame block index. Within one lane the
set is already in index order. Between the lanes a left block comes first
when its block row is not below the right block's, because every left
block of a row lies before every right block of the same row. Each lane
therefore tags its candidates with their block row, which steps after the
block of the lane's last column (the lane width is a multiple of five).

The merge of the two sets runs through five register stages, because its
comparators and the median took 16.5 ns as one path. Its result is needed
only when the frame decisions are taken, at least a dozen clocks after
the last candidate is known, and a simulation check in ``detect`` fails if
``VR`` is taken less than five clocks after a candidate changed.

The two ``hq`` histograms are added during the cut-off scan, with both
scans in step. The left lane reports when it is ready to scan, the right
lane starts its scan when both are ready and tells the left lane, which
starts one clock later. With one register stage on each link, the right
lane's bin count arrives in the same clock as the left lane's own count
of the same bin. ``N`` is the sum of both lanes' block counts.

The left lane then sends its decisions (threshold level, flag, ``NV``,
``HC`` and ``VR``) to the right lane, whose ``detect`` waits for them and
takes them instead of its own. The left lane's statistics payload also
adds the right lane's raw lines and coded words of the frame, which the
right lane sends when its frame ends.

Payloads and resets
-------------------

A mask payload carries its lane's first column (0 or ``W/2``) and ``W/2``
bits. Only the left lane writes the statistics payload. The right lane
still walks its statistics state so that its frame ends the same way.
A reset of either lane resets both lanes, both windows and the link,
because ``lane_pair`` ORs the two lane resets.

Line decisions
--------------

The left lane decides every line for both lanes. Line ``n`` is decided
when both lanes hold its last record, with the specification's rule: it is
passed over below the resume line, skipped when the frame already skips,
when either channel has a write-back open or is down, or after a table
clear in the frame, and otherwise written back. Each lane then stores its
own half, coded or raw by its own count, so the two halves of a line can
differ in form but never in age.

The right lane holds line ``t`` about a line after the left lane, because
it matches a line behind. The left lane therefore moves a finished line
into a held slot (row, slot row, form, word count, learned flag and
buffer) and keeps it there until the right lane reports the same line,
while its next line fills a third held-line buffer. Three buffers are the
least that keeps the two lanes overlapped: one for the write-back in
flight, one for the line waiting for the right lane and one filling. With
two, the left lane would stop at every line end until the right lane had
finished its next line, and the lanes would take turns instead of running
side by side. The line that fills always gets the buffer that neither the
waiting line nor the write-back uses. Only the left lane has the third
buffer. The right lane waits at each line end for the decision of the
line it holds, which comes a few clocks after its report, so two buffers
are enough there.

The two lanes exchange one control word each way (``pair_link_t`` in
``lane_pkg.sv``), through one register stage in ``lane_pair``.

.. list-table:: Pair control word
   :header-rows: 1

   * - Field
     - Sent by
     - Meaning
   * - ``start_wanted``, ``start_ready``
     - right
     - a frame start waits at the port, and the lane could take it now
   * - ``go_start``, ``go_drop``
     - left
     - both lanes take the frame start, or both drop the frame
   * - ``up``
     - both
     - the lane's channel is up (``dma_up``)
   * - ``writing``
     - right
     - a write-back is open
   * - ``clear``
     - both
     - the lane's channel dropped, so its line table is being cleared
   * - ``stop``, ``stop_line``
     - both
     - the lane stopped its frame, and the line it stopped at
   * - ``line_valid``, ``line``
     - both
     - right: the lane holds this line. Left: this line is decided
   * - ``line_kind``
     - left
     - write, skip or pass over

Lines go in order in both lanes and the right lane holds one line at a
time, so the left lane decides its held line only when the right lane's
last report names that line. That row compare is registered, so a line is
decided at the earliest two clocks after it moved into the held slot or
after the right lane's report arrived. The pass-over test is a flag set
when the line moves into the held slot and cleared by a table clear,
which sets the resume line to 0. The right lane's ``writing`` flag comes back
three clocks after a write decision leaves the left lane, so the left
lane also counts a write it sent in the last two clocks as open.

The last two lines of a frame wait for open write-backs instead of
skipping. The right lane holds them in its two drain lines, which run at
full speed with no input behind them, so line ``H - 2`` is decided only
about 650 clocks after line ``H - 3`` at ``W/2 = 320``, less than one
write-back takes. Without the wait every case in ``tests/pair`` skipped
lines 14 and 15 in every other frame, and the frame after passed over
lines 0 to 13.

Abandons and table clears
-------------------------

An abandon in either lane stops both. A lane stops on its own event (see
``lane.rst``) or when the other lane's stop arrives, and sends the line it
stopped at: the row it was receiving, the next row after a line end, or
``H`` in a drain line. The pair's abandon line ``y`` is the smaller of the
two, the first row that neither lane can still complete. Both lanes take
it for the statistics, the masks and the resume line.

The lanes hold different rows when they stop, because of the lag and
because either may be up to about a line ahead. Both must decide and
detect rows ``0`` to ``y - 2`` and nothing more:

* The left lane has always matched row ``y - 2``. A later row that it has
  matched is dropped undecided, and its pixels, which may already be
  released, are held back from detection.
* The right lane has matched only up to row ``y - 3`` when it stopped at
  ``y`` itself. It then finishes row ``y - 2`` without input, continuing
  the line it was in or running one more line, the same way as its drain
  lines, and takes the flag of row ``y - 1`` from the left lane, which has
  already sent it. A later row that it has begun is dropped. A stop in the
  clock in which the right lane leaves a line end still lets it move on,
  and the flags of its lag (the second input row and the learned line)
  step with it. A stop as it leaves row 1 therefore gives ``y = 2`` and a
  drain line that matches row 0.
* Detection in both lanes takes rows ``0`` to ``y - 2`` and stops. Each
  lane then has sent and received exactly the seam differences of those
  rows, so both difference queues end empty and ``detect`` sees the rows
  it expects at the abandon.

For example, at ``W/2 = 320`` and ``H = 16``, suppose the camera is lost
while the left lane waits at the line end of row 9 (stop line 10) and the
right lane is a few pixels into row 9 (stop line 9). Then ``y = 9``. The
right lane finishes matching row 7 without input, the left lane drops row
8 from its held slot and leaves its 320 released pixels of row 8 out of
detection, lines 0 to 7 are decided in both lanes, and masks 0 to 5 are
sent.

Detection cannot take a row back, so neither lane may begin row ``y - 1``
in detection before the pair settles. For a row ``r`` above 0 the seam
differences see to that. The left lane begins row ``r`` only after it has
finished row ``r - 1``, which needs the right lane's differences of that
row, and the right lane releases row ``r - 1`` at the end of its input row
``r + 1``. The left lane itself released row ``r`` at the end of its input
row ``r + 1``, so both stop lines are at least ``r + 2``. The right lane
begins each row with the left lane's two differences of it, so it never
begins a row that the left lane has not fed.

Row 0 has no row before it. The left lane releases row 0 at the end of its
input row 1, while the right lane can still be inside its own row 1, and a
stop there gives ``y = 1``. The left lane therefore holds its feed of row 0
until the right lane's third seam word (input row 2) has arrived, after
which ``y`` is at least 2. Once the pair has settled only the row limit
applies, so a stop at ``y = 2`` before that word still lets row 0 through.
The hold delays little, because the right lane needs the left lane's
values of row 0 only after the end of its own input row 2.

With the same sizes, if the camera is lost while the left lane waits at
the line end of row 1 (stop line 2) and the right lane is inside row 1
(stop line 1), then ``y = 1``. Both lanes abandon with no row detected,
and the 320 released pixels of the left lane's row 0 stay in its FIFO
until the abandon empties it.

The merge of the statistics needs no change for this, since both lanes
now give up every frame they give up together and the right lane's
``detect`` always sends its figures. The seam flag queues can hold flags
of rows past ``y`` at a stop, and they are emptied at the next frame start.
That is safe because the left lane starts first, and the first flag of a
new frame leaves the left lane only at the end of its row 0.

Every table clear applies to both lanes. Both see a frame-size write at
once. A channel drop in one lane reaches the other as ``clear``, which acts
there as a frame-size write: the table is cleared, an open write-back is
ended with the abort marker or dropped before its command, the resume line
returns to 0 and no line is written for the rest of the frame. Code 2 can
still reach the other lane in the clock or two before ``clear`` does. The
entry it sets is then wiped by the clear that follows, so both entries of
the line are invalid at the next lookup (protocol decision 6). When the
right lane's channel drops in the clock in which a write decision reaches
it, the line counts as written in both lanes and is dropped like a write
whose command was never issued.

Frame starts
------------

Both lanes must start and drop the same frames. The right lane reports
whether a frame start waits at its port and whether it could take it
(channel up, table clear done, detection idle). The left lane takes the
frame for both when both can, and drops it for both when both have the
frame start and either channel is down. The right lane obeys the command
a clock later whatever it sees by then, and a channel drop in that clock
abandons the frame in both lanes in the usual way. The left lane ignores
the right lane's report for two clocks after a command, since the report
is that old.

Simulation checks
-----------------

The pair RTL carries its own checks (under ``ifndef SYNTHESIS``). Each
fails the simulation when:

.. list-table::
   :header-rows: 1

   * - Where
     - Check
   * - ``lane_pair``
     - the two lanes end a frame differently (done or abandoned, lines
       skipped, passed over, learned)
   * - right lane
     - a decision arrives for a line other than the one it holds, or a
       write for a lane whose write-back is still open
   * - left lane
     - the right lane reports lines out of order, a line at or past
       ``y - 1`` is decided, a line would fill a buffer in use, or the
       pass-over flag or the registered row match of the held line
       differs from its compare
   * - both lanes
     - the other lane stops outside this lane's frame, a frame start
       comes while the right lane is busy, seam differences are left
       over at the start of a frame after a complete one, the edge column
       flag, the feed's seam position or its row limit differs from its
       compare, detection is fed a row past ``y - 2`` or a pixel not
       yet released, or it has begun a row past ``y - 2`` when the pair
       settles

Instantiation
-------------

In dual1080 the top level places two pairs: lanes 0 and 1 on receiver 0
and lanes 2 and 3 on receiver 2. Pair ``p`` takes ``FIRST_LANE = 2p``,
``CAMERA = 2p`` and ``MAX_WIDTH = 960``. Index 0 of every two-entry port is
the left lane and index 1 the right lane, so the shell's stream ports
``2p`` and ``2p + 1`` (port A and port B of receiver ``2p``), DMA channels,
payload FIFOs, lane resets and status registers connect by lane number.
``width`` and ``height`` come from the left lane's frame-size register, and
``frame_size_write`` from the left lane's write pulse. Because the pair
resets both lanes when either is reset, the shell-side FIFOs and DMA of
both lanes must be reset with it. In quad720 the pair ports of ``lane``
keep their default values and need no connection.

Verification
------------

``tests/pair/run.sh`` builds into ``build/pair`` (or ``PAIR_BUILD``). The
testbench ``tests/pair/pair_tb.sv`` plays each lane's receiver window from
its own program with random stalls, serves each lane from its own
``tests/lane/dma_model.sv`` and writes each lane's payloads to its own
file. ``tests/pair/check_pair.py`` replays the frames on the ``Pair`` of
``model/split.py`` and judges three parts apart: the stored state (both
line tables, every slot word, the decoded slots and the counters), the
masks of both lanes and the statistics payload.

.. list-table:: Pair cases
   :header-rows: 1

   * - Case
     - Content
   * - ``seam_columns``, ``seam_churn``
     - the seam scenes of ``tests/cases/scenes.py`` at 640 x 16 with the
       seam at 320, five frames
   * - ``moving_objects``
     - four frames of moving objects at 640 x 16
   * - ``wide_moving``
     - three frames of moving objects at 1280 x 8
   * - ``seam_steps``
     - flat frames, every other one stepping a band on one side of the seam
       by 28 grey levels, between the two match levels, so the edge column
       matches only through the flag from across the seam, 640 x 16,
       five frames
   * - ``slow_commands``
     - four frames of moving objects at 640 x 16, with both channels
       leaving every command in the lane's register for eight clocks
       before ``cmd_ready`` takes it (the case fails unless reads wait
       behind write-back commands in both lanes)

These cases run whole frames with the channels moving words at full
speed, so none of them stops a frame, skips a line, clears a table or
drops a frame, and the checker expects exactly that. The simulation
checks above watch every case that does.

The cases below cover row 0 at the seam, table clears at the first
lookup of a frame and stops early in a frame.

.. list-table:: Pair cases for stops and clears
   :header-rows: 1

   * - Case
     - Content
   * - ``flat_step``
     - frames of flat luma 100, 127 and 127 at 640 x 8, so no pixel of
       frame 1 matches, the left lane's seam columns of row 0 included
   * - ``size_at_lookup``, ``channel_at_lookup_left``,
       ``channel_at_lookup_right``
     - a frame-size write, or ``dma_up`` low in one lane, from the clock
       before the left lane's lookup of line 0 to eight clocks after it,
       each frame given up at line 0 and followed by a whole one
   * - ``early_size``, ``early_lost_left``, ``early_lost_right``,
       ``early_stream_left``, ``early_stream_right``,
       ``early_channel_left``, ``early_channel_right``
     - both windows at camera pace (1,083 samples a line at 74.25 MHz)
       and a stop 1.5 to 1.9 line times after the frame start, a tenth of
       a line apart, each stopped frame followed by a whole one
   * - ``line_end_lost``, ``line_end_size``
     - the same pace, with ``cam_lost`` of the right lane or a frame-size
       write zero to three clocks after the right port has taken the line
       end of row 1, so that one stop meets the right lane as it leaves
       that line end

A stop at a set clock does not wait for the windows, so the lanes may
hold different rows when it comes. The testbench logs the line ends each
port has taken before the stop. A port offers no word while its
``stream_in_reset`` is high, because the receiver's register slice is
reset with it in the device. The pair gives the frame up at the
smaller count, or one line earlier when a frame-size write or a
``dma_up`` fall finds a line end still in the input buffer, and the
checker replays the model at that line. These cases must give the frame
up at line 1 or 2.

Only ``seam_steps`` makes the stored state depend on the seam flags. On the
three scenes the model gives the same state with the seam flags cleared.
The negative checks feed the checker a damaged slot word, mask bit and
statistics word, and run the testbench with two planted faults: both
lanes' seam flags forced clear on ``seam_steps``, which the state check
must catch, and the right lane's bins left out of the cut-off scan on
``seam_churn``, which the statistics check must catch. Forcing the seam
flags set is not caught on ``seam_steps``, because the flag across the
seam is set there anyway.

.. list-table:: Results of ``tests/pair/run.sh``
   :header-rows: 1

   * - Check
     - Result
   * - stored state, the six cases above
     - both line tables, every slot word and the counters equal to the
       model at the end of every case (every line valid)
   * - masks
     - every mask payload of both lanes equal to the model, 26 frames
   * - statistics
     - every statistics payload equal to the model, 26 frames
   * - queues
     - at most one seam flag held in the left lane and two in the right,
       one seam difference held, detection FIFO at most 321 (left) and 318
       (right) at ``W/2 = 320``, 640 and 638 at ``W/2 = 640``, 960 and 958
       at ``W/2 = 960``, and 509 (left) in the cases at camera pace
   * - negative checks
     - 16 bad inputs and planted faults, each reported (e84b6d0)
   * - run time
     - about 4 min on two cores, building included

Resources and timing
--------------------

``tests/pair/timing.sh`` synthesizes ``lane_pair`` with ``MAX_WIDTH = 960``
(``synth_ecp5``) and places and routes it out of context with
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context`` at
120 MHz, as ``tests/lane/timing.sh`` does for one lane. ``SEED`` takes one
placer seed or a list (``SEED="1 2 3"``), and each seed is placed on one
thread, side by side, after a single synthesis. The figures for the shared
decisions below come from the same synthesis and place and route commands.

.. list-table:: Cells of the pair, flattened
   :header-rows: 1

   * - Version
     - LUT4
     - FF
     - CCU2C
     - EBR
     - MULT18X18D
   * - each lane decides its own lines
     - 20,677
     - 18,601
     - 3,592
     - 62
     - 28
   * - shared line decisions
     - 20,518
     - 18,820
     - 3,658
     - 66
     - 28
   * - 840d836, before the link registers
     - 21,141
     - 19,020
     - 3,727
     - 66
     - 28
   * - link registers and registered compares
     - 21,106
     - 19,037
     - 3,720
     - 66
     - 28

The four EBR are the left lane's third held line (2,880 instead of 1,920
records of 72 bits). The added registers are the held slot, the stop lines
and the control words. Units whose source did not change moved by up to 64
LUT4 each between two synthesis runs, so the LUT4 figures do not measure
the change. The quad720 lane keeps its 8,312 FF, 1,643 CCU2C, 34 EBR and
13 multipliers, with 10,154 LUT4 against 10,084 before.

.. list-table:: Place and route at 120 MHz
   :header-rows: 1

   * - Run
     - Seed
     - Fmax
     - Critical path
   * - merge of the sets as one path
     - 1
     - 60.7 MHz
     - candidate ``h`` through the ranking and the median into ``VR``
   * - merge in five stages
     - 1
     - 105.7 MHz
     - the left window's pixel count compared with ``W/2``, through the
       lane's slot decision, to the enable of the column record memory
   * - shared decisions, pair line and feed gate as logic
     - 1, 2, 3
     - 91.3, 91.9, 97.8 MHz
     - the detection feed's take through the row count into the feed gate
       (seeds 1 and 2), the minimum of the two stop lines into the left
       lane's abandon test (seed 3)
   * - pair line, feed gate and window test registered
     - 1, 2, 3
     - 101.5, 101.2, 104.1 MHz
     - the left lane's pass-over compare into the write-back start (seed
       1), the right lane's slot decision from the seam room and the
       camera loss into the decoder (seed 2), the right lane's feed into
       the seam difference take (seed 3)
   * - 840d836, before the link registers
     - 1, 2, 3
     - 95.9, 91.6, 94.2 MHz
     - the right lane's noise statistics, from the pixel column compare
       through the scan handshake into ``scanning`` (seed 1), the right
       lane's seam take through the left lane's room register into its
       slot decision and the enable of ``seam_column`` (seeds 2 and 3)
   * - link registers and registered compares
     - 1, 2, 3
     - 106.5, 105.3, 103.8 MHz
     - the right lane's noise statistics, from the pixel column compare
       into the block column enable (seed 1), the right lane's
       ``line_learned`` through its slot decision into the read enable of
       the column record memory (seeds 2 and 3)

The same script gives less on 840d836 than in the last run above, which
was made on earlier sources. On seeds 2 and 3 the right lane's slot
decision was placed next to the left lane's room register, 36 columns
away from the rest of the right lane::

   routing  2.25  4.14 Net g_side[1].u_lane.draining_LUT4_D_Z[3] (50,30) -> (86,43)
   logic    0.18  4.32 Source g_side[0].u_lane.g_seam.room_LUT4_B.F
   routing  2.79  8.13 Net cam_lost_LUT4_C_1_Z_LUT4_Z_C[2] (86,42) -> (21,42)
   1.67 ns logic, 9.25 ns routing                                  (seed 2)

We therefore gave the seam room a second register in ``lane_pair`` and
tightened the room rule to keep the bound of three flags (see the seam
link above). The edge column test of the seam slot is a flop beside the
column counters. The left lane's pass-over test is a flag set when the
line moves into the held slot, and its row compare with the right lane's
report is registered, which costs one clock per decision. The feed into
detection keeps its seam position and row limit in flops that step with
its counters, and its release and abandon-row compares a clock old. A
simulation check compares every one of these flops with its compare, and
each check was seen to fail once on a source with the flop altered, except
the check that detection takes no row past ``y - 2``. With the feed gate
forced open, none of the pair cases feeds such a row, so the gate itself is
not exercised by ``tests/pair``.

The pair gains 10% to 15% but still misses 120 MHz on all three seeds.
The remaining paths are almost all routing (77% to 86% of 9.4 to 9.6 ns)
across a lane that spans about 65 columns::

   logic    0.18  4.94 Source g_side[1].u_lane.slot_go_LUT4_Z.F
   routing  2.79  7.73 Net ... (81,47) -> (16,47)
   logic    0.18  7.91 Source g_side[1].u_lane.slot_read_LUT4_Z.F
   routing  1.33  9.24 Net g_side[1].u_lane.slot_read (16,47) -> (17,22)
   setup    0.26  9.50 Source g_side[1].u_lane.u_column_records.memory.0.0.CEB
   1.37 ns logic, 8.13 ns routing                                  (seed 2)

The slot decision has four LUTs and drives the column memories, the
decoder's record take, the input buffer and the counters, which sit at
both ends of the lane. The next step is to read the column memories of a
pair lane on every clock, which takes ``slot_go`` off their enables (the
pipeline after them takes the read data on every clock already), but it
was not tried. Seed 1 is limited inside ``detect``, from its pixel column
compare into the input of the noise statistics, which the pair logic does
not reach.
