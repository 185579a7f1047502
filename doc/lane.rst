Lane
====

A lane turns one camera's pixel stream (or one half of it in dual1080)
into mask lines and frame statistics, reading and writing the mixture
state of every pixel in its own SDRAM. It runs on the 90 MHz lane clock
and works one column at a time in raster order, at most one pixel every
two clocks. This document describes the lane's internal structure. The
rules it implements are in ``specification.rst``.

Column pipeline
---------------

During line time ``t`` (while input row ``t + 1`` arrives) the lane does
three things at the same column pace:

1. It takes input pixel ``(t + 1, x + 1)`` from the stream port and the
   decoded pre-update record of the same pixel from the state decoder (or
   the learned record when line ``t + 1`` has no valid table entry). It
   computes the pixel's background flag (component 0 near at level 1),
   stores the flag in the flag row of line ``t + 1``, the luma in the luma
   row and the record in the decoded-line buffer of line ``t + 1``.
2. It matches pixel ``(t, x)``: the record from the decoded-line buffer of
   line ``t``, the luma from the luma row of line ``t``, and the
   surrounding check from the flag rows of lines ``t - 1``, ``t`` and
   ``t + 1`` at columns ``x - 1`` to ``x + 1``. The mixture unit returns the
   updated record and the background value ``BK``.
3. The updated record goes into the held-line buffer of line ``t`` and to
   the coded-length counter. ``BK`` and the luma go to change detection.

Meanwhile the encoder writes back line ``t - 1`` from the other held-line
buffer, and change detection emits the mask of line ``t - 2`` a few columns
behind the match. Step 1 runs
one column ahead of step 2 so that the flag of ``(t + 1, x + 1)`` exists
when ``(t, x)`` is matched. At the end of a line the pipeline drains
column ``W - 1`` using the flags already stored. On the last line of a
frame there is no row ``t + 1``, and its flags count as outside the frame.

.. list-table:: Buffers of a 1280-pixel lane
   :header-rows: 1

   * - Buffer
     - Contents
     - Size
   * - decoded-line buffers
     - pre-update records of lines ``t`` and ``t + 1``
     - 2 x 1280 x 72 bits
   * - held-line buffers
     - updated records of lines ``t`` (filling) and ``t - 1`` (writing back)
     - 2 x 1280 x 72 bits
   * - flag rows
     - background flags of lines ``t - 1`` to ``t + 1``
     - 3 x 1280 bits
   * - luma rows
     - input luma of lines ``t`` and ``t + 1``
     - 2 x 1280 x 8 bits
   * - line table
     - valid, raw, word count per line
     - 1080 x 14 bits
   * - change detection
     - difference and filter rows, block histograms, noise rows
     - see ``detect``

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
   * - state decoder
     - ``rtl/lane/state_decoder.sv``
     - coded or raw words to records
   * - coded-length counter
     - ``rtl/lane/coded_length.sv``
     - word count of the line being matched
   * - state encoder
     - ``rtl/lane/state_encoder.sv``
     - held records to coded or raw words
   * - mixture
     - ``rtl/lane/mixture.sv``
     - match, update, reorder, ``BK``, fixed latency
   * - change detection
     - ``rtl/lane/detect.sv``
     - difference, filters, mask, statistics, frame decisions

Line and frame control
----------------------

The lane keeps the line number ``t`` and a small state machine per frame.
At a frame start it takes the register values, the threshold and the
other frame decisions. For each line it reads the table entry of line
``t + 2`` one line ahead of its decode and issues the read command, so the
read buffer fills while line ``t + 1`` is decoded. At the end of line ``t``
it applies the decision rule of the line-slot protocol. A write-back
starts by clearing the entry, then issues the write command with the
stored word count and lets the encoder fill the write FIFO. Completions
set the entry. A line end with the valid bit clear, a camera loss, a
receiver reset or a channel reset abandons the frame at the line in
progress, with the outcome the specification gives.

Payloads
--------

Mask bits of a line are packed into 32-bit words, first column in bit 31,
behind the three header words of the mask payload. The statistics payload
is built at the frame end, or at the abandon. Both go to the payload FIFO
whole. When the FIFO is in reset (a MAC reset), a payload in progress is
dropped and the next one starts clean.
