Protocol check
==============

The line-slot protocol between a lane and its SDRAM channel is checked
with two Murphi models, run by rumur. The message model
(``murphi/messages.m``) follows every command, write word, abort marker,
read word and completion through the four FIFOs of the DMA port, with the
line table and the slot contents on either side. The pipeline model
(``murphi/pipeline.m``) steps the lane clock by clock around its line
table, with the read-ahead, decoder, match, decision and write-back
stages and the DMA as an environment that answers at any time. Both are
built at the smallest size at which the requests collide, and every
state the verifier reaches is checked.

``make -C murphi`` (``make model`` at the top) runs five configurations
and prints one line for each. ``make -C murphi check-negative`` runs the
seeded faults listed below and expects each to fail with its own
message.

Results
-------

These figures come from one run of ``make -C murphi`` with two verifier
threads on a loaded build machine. The whole target took 5 min 5 s,
about 1.5 min of it compiling the verifiers.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Rules fired
     - Time
   * - ``messages``
     - one lane, 3 lines, 2 banks, lines of 1 or 2 words, 2 reads in
       flight, FIFOs of one entry
     - 692,344
     - 3,664,328
     - 79 s
   * - ``messages_deep``
     - as above with 1 read in flight and FIFOs of two entries
     - 242,856
     - 1,229,552
     - 33 s
   * - ``messages_pair``
     - two lanes and two channels, 2 lines of one word, 1 read in flight,
       FIFOs of two entries
     - 287,004
     - 2,047,571
     - 51 s
   * - ``pipeline``
     - 4 lines of 2 pixels, 2 words per write-back, lookups 2 lines ahead
     - 811,678
     - 3,508,548
     - 32 s
   * - ``pipeline_last_wait``
     - as above, with the last line of a frame waiting for an open
       write-back
     - 644,672
     - 2,780,834
     - 16 s

Every run reported no error, no deadlock, no liveness violation and every
cover hit. The pair had to be cut down to stay within the five-minute
limit. An earlier version of it on three lines of one word reached 1.7
million states in 420 s, and on two lines of two words it reached 4.6
million states with its liveness pass unfinished after 15 minutes, so
the pair runs on two lines of one word.

Message model
-------------

The lane side holds the line table, the open write-back and a queue of
reads in flight. The DMA side holds one open read and one open write, a
staging register for the next write word, and the slot of every line.
The lane reads ahead while it matches, decides each line (write back,
skip, or pass over), clears the entry, issues the write and queues the
words, and sets the entry when code 2 arrives. Pass over and write back
are chosen freely while no write-back is open, so the model covers every
resume line at once. The DMA takes commands in order, holds a command
while a transfer of its kind is open or the other transfer is open in the
same bank, serves reads before writes at every word, and drops a staged
word when the abort marker follows it.

A write carries a version number, and every word written into a slot
keeps it. Versions are only compared within one line, so after every step
they are renumbered per line in order of first appearance. That keeps
the slot histories from multiplying the states, and a new write always
gets a version that appears nowhere else for its line. Idle fields are
undefined, and reading one stops the run.

At any moment the environment may reset the lane, reset a channel
(which clears both sides of its four FIFOs together), lose the camera or
fail a line (the frame is abandoned), or write the frame size (table
clear, abort, abandon). It may also switch these disturbances off for
good, after which the liveness property must hold without their help.

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - valid entry describes its slot
     - invariant
     - the first words of the slot, as many as a valid entry counts, carry
       the entry's version, so a decoded line is never torn or stale
   * - slot written while its entry is valid
     - assertion
     - no word lands in a slot whose entry is valid, including words of
       an aborted write
   * - decoded line differs from the committed write
     - assertion
     - every word the decoder takes carries the version of the entry it
       was read for
   * - read of a slot whose write is open
     - assertion
     - the DMA never reads a line it is writing
   * - out of order, another write, another line
     - assertions
     - every word, marker and completion belongs to the transfer the
       receiver expects, in command order
   * - write FIFO and DMA agree on the word count
     - invariant
     - the words of the open write in the FIFO, the staging register and
       the slot never exceed its count, and the lane queued them all
   * - unexpected message
     - assertions
     - any message that arrives where its receiver does not expect it
   * - both halves of a pair line agree
     - invariant and assertion
     - in a pair both entries of a line are valid or invalid together
       when it is looked up, and hold the same version
   * - every transfer completes once disturbances stop
     - liveness
     - from every state the lane and the DMA reach a frame boundary with
       no transfer open and every FIFO empty
   * - covers
     - cover
     - a command waits for the other transfer in its bank, a torn slot
       sits behind an invalid entry, a cancelled write completes with
       code 2, the marker drops a staged word, the read-ahead waits for
       an open write-back, a line is skipped, a read is drained

In the pair configuration lines have one word, so the two covers about
torn slots and dropped staged words hold trivially there. The single-lane
runs reach both.

Pipeline model
--------------

One rule is the lane clock. Every stage reads the registers as they were
at the clock edge and writes their next values, as the RTL does. The
stages are:

* The table lookup, one clock, which stalls while the open write-back
  register names the line.
* The read issue, which sends a read command for a valid entry or marks
  the line learned.
* The decoder, which takes one read word (or one input pixel for a
  learned line) per pixel, at most one line ahead of the match.
* The match, which needs the input and the decoded record of the
  lower-right neighbour, fills a ping-pong buffer and decides the line at
  its last pixel.
* The write-back, which queues the command and one word per clock from
  the held buffer and frees the buffer with its last word.
* The completion handler, which sets the entry on code 2.

The tables are the line table (valid bits), the open write-back
register, the two buffer owners (free, filling, held), the skip flag, the
first skipped line and the resume line. The DMA and the camera are
separate rules, so they act between any two lane clocks. The camera can
fail during any line, and the lane then finishes the lines it can (up to
``y - 2``) before it gives up the frame.

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - entry changed after its read-ahead
     - once line ``r`` is looked up, no table write touches entry ``r``
       until line ``r`` is decided in that frame, counting a write in the
       lookup's own clock
   * - read issued for a line whose write-back is open
     - the read command never names the open write-back's line
   * - ping-pong buffer overwritten before its write-back took every word
     - the match never starts a line in a held buffer
   * - no free ping-pong buffer
     - the match never has to wait for a buffer
   * - passed-over, skipped and undecided lines
     - at the end of a complete frame, exactly the lines below the resume
       line are passed over, the skipped lines are the tail from the first
       skipped line, and none is undecided
   * - resume line skipped
     - the line at a nonzero resume line is always written back, so under
       a lasting overload every line is written in turn
   * - abandoned frame left a line below ``y - 1`` undecided
     - a frame abandoned at line ``y`` has decided lines ``0`` to
       ``y - 2``
   * - every transfer completes once disturbances stop
     - liveness, as in the message model

The resume line is always written because the lookups run in line order
and each waits for an open write-back of its line. By the time the resume
line is decided, every write-back of the frame before has completed.

Seeded faults
-------------

Each fault is a switch in the model (the ``FAULT`` constant), and
``check-negative`` expects the message shown.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Reported
   * - ``messages_fault1``
     - entry set when the last word is queued
     - invariant "valid entry describes its slot"
   * - ``messages_fault2``
     - entry left valid during the write
     - slot written while its entry is valid
   * - ``messages_fault3``
     - code 2 sent when the last word is staged, before it is written
     - invariant "valid entry describes its slot"
   * - ``messages_fault4``
     - abort marker sent after every word was already queued
     - write completion before every word was queued
   * - ``messages_fault5``
     - read in flight forgotten when the frame is given up
     - read word with no read open
   * - ``messages_fault6``
     - pair partner keeps its write open across the other channel's
       reset
     - halves of a pair line differ in validity
   * - ``pipeline_fault1``
     - ping-pong buffer chosen by line parity
     - ping-pong buffer overwritten before its write-back took every word
   * - ``pipeline_fault2``
     - open write-back checked one clock after the table lookup
     - entry changed after its read-ahead
   * - ``pipeline_fault3``
     - frame given up at once on a failed line
     - abandoned frame left a line below y - 1 undecided

``check-negative`` also feeds ``murphi/verdict.sh`` a livelock found by
the liveness check (``murphi/livelock.m``), the same log under exit
status 0, a time-out, an empty log and a wrong expected message, and
fails unless each is rejected.

What the models leave out
-------------------------

Both models treat a FIFO transfer as one step, so the clock-domain
crossing latency is not modelled, and a reset is one atomic step that
clears both sides together, so its duration and the first access after
it are left to the testbench. Slots hold version numbers, not data, and a
burst is one word. The coded or raw choice appears only as a word count
of 1 or 2 in the message model and as a fixed count in the pipeline
model. Row timing, refresh, the seam link, change detection and the
payloads are not modelled.

The message model runs 3 lines and 2 banks (bank = line mod 2), so the
bank rule is met at the frame wrap. The real map meets it for heights of
4k + 1 lines, after an abandoned frame, and when a write-back falls four
lines behind. The pair runs 2
lines of one word with one read in flight, and it looks up both halves of
a line in one step, so the right lane's one-line lag is left out. The
pipeline model is one lane, with one read word per pixel, and its DMA has
no banks. Its camera is held within two lines of the match, so a line
FIFO overflow is not modelled, and a table clear is one step rather than
one entry per clock.

Decisions for the specification
-------------------------------

The models needed the following rules, which the specification does not
state yet.

1. The abort marker replaces only words the write has not queued. When
   the table is cleared after every word is queued, no marker is sent,
   and the write's code 2 is taken and discarded. A marker after the last
   word would meet a write that has already completed (fault 4).
2. A write-back whose command has not been issued when the table is
   cleared is dropped without a command.
3. A read in flight when the frame is abandoned, or when the table is
   cleared, runs to its completion. The lane takes and discards its words
   and its code 1 before it issues another read (fault 5). At most two
   reads are in flight per lane.
4. Code 2 means the last word has been written to the SDRAM, not only
   taken from the FIFO. Reads overtake queued writes, so an earlier code 2
   would let a later read of the line find its old contents (fault 3).
5. The DMA takes commands in order and holds a command while the other
   transfer is open in the same bank. The message model shows that this
   never deadlocks, even when a read waits for the write-back of its own bank.
6. In a pair, every table clear ends the open write-backs of both lanes,
   including a reset of the other lane's channel. Otherwise the surviving
   half sets its entry and the halves of the line differ in age
   (fault 6). With that rule both entries of a line always agree when it
   is looked up, so the left lane can decide for both whether the line is
   read.
7. The lookup checks the open write-back register in the same clock as
   it reads the table. A check one clock later lets a code 2 that arrives
   in the lookup's clock slip past it (fault 2).
8. The match fills the buffer that the open write-back does not hold,
   never the buffer of the line's parity (fault 1). The buffer is
   released when the write-back has queued its last word, not at code 2.
9. After a failed line ``y``, the lane keeps matching until lines ``0``
   to ``y - 2`` are decided, which needs the read of line ``y - 1`` to
   complete, and only then gives up the frame (fault 3).
10. The next frame's lookups start once the last line of the frame is
    decided or the frame is given up, and may run before the frame start.
11. A channel reset or a frame-size write clears the table, gives up the
    frame at once and sets the resume line to 0. The abandon rule would
    keep ``max(RL, y - 1)``, but after a table clear every line is learned
    and there is no bandwidth to share.
12. The line at a nonzero resume line is never skipped. This follows from
    the lookup wait and can be stated as a guarantee.
13. When the read-ahead and the write-back both have a command ready in
    one lane clock, the model sends the read first. The order is free.

Cases for the testbench
-----------------------

Each case below comes from a counterexample or a cover of the models.
Cases 1 and 2 cannot be reached from the ports, because every event that
cuts a write short also clears the table, so they are assertions bound
into the lane.

1. Write back line 0 while the controller holds the write behind a read.
   Expect the entry of line 0 to become valid only in the clock that takes
   code 2 (faults 1 and 3).
2. Write back a line that was read in the same frame. Expect its entry to
   be invalid from the clock before the write command until code 2
   (fault 2).
3. Write back line 0 with a read pending in the same channel and watch
   the SDRAM pins. Expect code 2 only after the last WRITE of the line
   (fault 3).
4. Let every word of a write-back be queued, then write FRAME_SIZE before
   code 2 reaches the lane. Expect no abort marker, code 2 discarded, the
   line learned in the next frame, and the next write-back completing with
   code 2 (fault 4).
5. With a read-ahead in flight and one word delivered, write FRAME_SIZE.
   Repeat with the camera lost instead. Expect the lane to take and drop
   the rest of that read and its code 1 before its next read command, and
   the next frame to decode only its own lines (fault 5).
6. In dual1080, both lanes decide to write back line 0. Channel 0 accepts
   every word, and channel 1 has not taken its command. Soft-reset SDRAM
   channel 1 before lane 0 takes its code 2. Expect lane 0 to discard
   code 2, both lanes to learn line 0 in the next frame, and masks equal
   to the whole-frame model (fault 6).
7. With a frame height of 9, hold the write-back of line 8 until the
   read-ahead of line 0 of the next frame is issued (both in bank 0).
   Repeat with the camera lost during line 6, so that line 4 is written
   back while line 0 is read. Expect the read to wait for the write,
   both to complete, and line 0 to decode exactly (bank cover).
8. Hold the write FIFO so that the write-back of line ``n`` still has
   words to queue when line ``n + 1`` ends. Line ``n + 1`` is skipped and
   line ``n + 2`` starts. Expect line ``n + 2`` to fill the buffer of line
   ``n + 1`` and line ``n`` to decode exactly in the next frame. Repeat
   with a height of 9 and the write-back of line 8 running into line 0 of
   the next frame (fault 1).
9. Lose the camera during line 2 after line 0 was written back, so the
   write of line 0 is open when the lane looks up line 0 for the next
   frame, and deliver code 2 in the lookup's clock. Expect the lookup to
   wait and line 0 to be read, not learned (fault 2).
10. In a frame whose lines are stored, hold the reads so that the lane
    has not matched line 0 when the camera is lost during line 2. Expect line 0 to be matched and written
    back, and the statistics payload to carry the abandoned bit and a
    resume line of 1 (fault 3).
11. Make every write-back take longer than a line for several frames.
    Expect each frame to write its resume line, the first skipped line to
    grow frame by frame, and the resume line to return to 0 after a frame
    that skips nothing (resume property).

Where the cases run
~~~~~~~~~~~~~~~~~~~

Every case but 6 runs in the lane testbench (``tests/lane/run.sh``),
checked against the model, and case 6 runs in the lane-pair testbench
(``tests/pair/run.sh``) against the whole-frame model. Cases 1 and 2 are checked on every write-back
by the bound checker ``tests/lane/protocol_assertions.sv``, and case 3 by
the testbench at every completion code 2, against the DMA model's storage
rather than the SDRAM pins. Each case fails when the situation it was
written for did not occur.

.. list-table::
   :header-rows: 1

   * - Case
     - Test
   * - 1
     - checker on every write, ``write_behind_read``
   * - 2
     - checker on every write, ``steady_64x16``
   * - 3
     - code-2 check on every write
   * - 4
     - ``size_after_queue``
   * - 5
     - ``size_in_read``, ``lost_in_read``
   * - 6
     - ``channel_code2`` in ``tests/pair``
   * - 7
     - ``bank_wait_9``, ``bank_wait_lost_9``
   * - 8
     - ``held_fifo``, ``held_fifo_wrap_9``
   * - 9
     - ``lookup_code2``
   * - 10
     - ``lost_before_match``
   * - 11
     - ``resume_growth``

A write dropped before its command is issued runs as
``size_before_command``. In the height-9 variant of case 8, the bank rule
makes line 0 of the next frame wait for the write of line 8, so that
variant shows the bank wait and the buffer hand-over is covered within a
frame only.
