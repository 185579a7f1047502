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
The receiver's room is registered too, and it counts the flags held, the
words inside the flag unit and the word arriving, so at most three flags
are held in a queue of four. A word already on the link when room falls
still fits, because a lane issues a slot at most every other clock. The
testbench checks the bound on every clock and reports the largest queue
seen.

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
``r`` as soon as they are released and then waits at the seam position for
the right lane's two values, so its masks leave about a line later than
those of a lane of its own. While it waits, its detection FIFO fills with
the row being matched. The seam link lets the right lane fall up to about
a line behind the left lane, and then the FIFO holds two rows (1,920
entries at ``W/2 = 960``) and the pipeline's tail, too close to 2048, so the
left lane's FIFO is 4096 entries deep. The right lane's values of row
``r`` can only follow the left lane's values of row ``r``, so a queue of
differences never holds more than two rows of values (four entries). A
simulation check fails if a queue overflows, and the testbench reports the
deepest queue and FIFO (337 entries at ``W/2 = 320``).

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

Not built yet
-------------

Each lane still decides its own lines, which gives the pair rule only
while neither channel skips and no frame is abandoned or cleared. The
following parts of the specification's split are missing:

* The left lane does not yet decide for both. It would need a third held
  line to keep a line undecided until the right lane holds it, since the
  right lane holds its half a line later.
* An abandon in the right lane reaches detection with one row fewer than
  ``detect`` expects, because of the lag, the seam queues are not emptied
  at an abandon, and the merge waits for figures that an abandoned frame
  never sends. Camera loss, skips and lane resets are therefore not
  tested.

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
   * - stored state, five cases
     - both line tables, every slot word and the counters equal to the
       model at the end of every case (every line valid)
   * - masks
     - every mask payload of both lanes equal to the model, 22 frames
   * - statistics
     - every statistics payload equal to the model, 22 frames
   * - queues
     - at most one seam flag and one seam difference held, detection FIFO
       at most 337 (left) and 317 (right) at ``W/2 = 320``, 640 and 636 at
       ``W/2 = 640``
   * - negative checks
     - five, each reported
   * - run time
     - about 3 min on two cores, building included

Resources and timing
--------------------

``tests/pair/timing.sh`` synthesizes ``lane_pair`` with ``MAX_WIDTH = 960``
(``synth_ecp5``) and places and routes it out of context with
``nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1``
at 120 MHz, as ``tests/lane/timing.sh`` does for one lane.

.. list-table:: Cells of the pair, flattened
   :header-rows: 1

   * - LUT4
     - FF
     - CCU2C
     - EBR
     - MULT18X18D
   * - 20,448
     - 18,691
     - 3,457
     - 62
     - 26

.. list-table:: Place and route at 120 MHz, seed 1
   :header-rows: 1

   * - Run
     - Fmax
     - Result
     - Critical path
   * - merge of the sets as one path
     - 60.7 MHz
     - fail
     - candidate ``h`` through the ranking and the median into ``VR``
   * - merge in five stages
     - 105.7 MHz
     - fail
     - the left window's pixel count compared with ``W/2``, through the
       lane's slot decision, to the enable of the column record memory

The second path adds the window's comparator in front of the lane's slot
decision. Registering the drop decision in ``pair_window`` should remove
it, but that change has not been timed, so the pair does not yet meet the
120 MHz target.

