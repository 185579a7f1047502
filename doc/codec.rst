State codec
===========

Three units move the mixture state of a lane between its records and the
words in its SDRAM slot. The state decoder turns the words of a line back
into 72-bit records, one per pixel, at the start of the pipeline. The coded
length unit watches the updated records as the line is matched and counts
how many words the coded line would take and how many clocks the encoder
could need for it, so that the lane can choose coded or raw at the last
pixel. The state encoder then reads the held records
during the next line and produces the stored words for the write-back. The
formats themselves (record layout, prediction, codes, word taking) are
fixed in ``specification.rst`` and are not repeated here.

All three units run on the lane clock, take a synchronous-release reset
``rst`` (asynchronous assert, as from ``reset_bridge``), and use valid and
ready handshakes that transfer when both are high at a rising edge. No
ready depends combinationally on the valid it answers.

A worked example of word taking helps with everything below. Take a line
whose first pixel has a 25-bit code in the mean stream m0 and 1-bit codes in
the other eight streams. All nine streams start with no room, so pixel 0
takes words 0 to 8 in stream order, m0 taking word 0 and keeping 7 free
bits. If pixel 1 again has a 25-bit m0 code, it does not fit in those 7
bits. Its first 7 bits (all zeros, since a 25-bit code starts with 12
zeros) fill word 0, m0 takes word 9, and the remaining 18 bits go to the
top of word 9. Word 0 is now full, but word 8 (stream w2) is not, and with
1-bit codes it is full only 31 pixels later. The encoder must therefore
hold finished words until every earlier word is finished too, and the
decoder must know, before it decodes pixel 1 of m0, that word 9 belongs to
m0.

Time-shared engines
-------------------

The lane issues at most one pixel every two clocks, so both coding units
work on a pixel in two halves and share five engines among the nine
streams. Streams 0 to 4 (m0 v0 w0 m1 v1) are coded in the first half and
streams 5 to 8 (w1 m2 v2 w2) in the second. Because the halves follow the
stream order, words are still taken in the order of the specification. A
half takes one clock when at most two of its streams take a word and
nothing else holds it back, so an ordinary pixel takes two clocks.

.. list-table:: Engines and the streams they serve
   :header-rows: 1

   * - Engine
     - Field width
     - First half
     - Second half
   * - 0
     - 12
     - m0
     - m2
   * - 1
     - 12
     - m1
     - idle
   * - 2
     - 6
     - v0
     - w1
   * - 3
     - 6
     - w0
     - v2
   * - 4
     - 6
     - v1
     - w2

Every stream keeps its own state, its free bits in the decoder and its free
count and current word in the encoder, where the current words of an
engine's two streams share a small LUT RAM. An engine's inputs are
registers, loaded with the state of the stream it serves next as the other
half ends. Each step therefore starts from registers, and a stream never
moves between the load and its step. The decoder testbench checks this for
every step.

State decoder
-------------

A line starts with a descriptor (width, raw flag and word count). The lane
never sends a descriptor for a line without a valid table entry. The
decoder reads exactly the descriptor's word count from the read buffer,
never more, then reports the end of the line with its error bits, and only
then takes the next descriptor.

Raw lines
~~~~~~~~~

Four records end in words 2, 4, 6 and 8 of a group of nine, so the unpacker
keeps the last two words and emits a record at every even word after the
first. Words arrive at one per clock and records leave at four every nine
clocks, so a raw line of 1280 pixels takes 2,880 clocks plus 6 for the
pipeline.

Coded lines
~~~~~~~~~~~

Each stream keeps the free bits of its current word left-aligned with zeros
below them, with their count. From these a look-ahead finds the leading
zeros of the next code among the top bits and tells whether the code fits.
The fit test uses a registered mask of the free count (bit k is set when
2k + 1 bits are free), which the engine works out with the new free count,
so the look-ahead needs no comparison. A code that fits is decoded by
shifting the free bits left by its length, which also brings the code
number into the bits above them.

A code that does not fit takes the next word, and there are two cases. When
the leading one is among the free bits, the code number's head comes from
the old bits and its tail from the top of the new word, and the new free
bits are the word shifted past that tail. When the free bits are all zeros,
the code's leading zeros run on into the new word, and the engine shifts the
word past the free count plus one, plus twice the word's own leading zeros.
Those are counted as the word arrives.

Words come through a two-entry prefetch FIFO into two head words, the older
in slot 0. Up to two streams take a word in one clock. A taker runs when
there are more head words than takers before it in stream order, and it
takes the head word that this count numbers.
This count is worked out a clock ahead for the streams that will be pending
next, which is possible because those streams have not moved since.

The codes of a pixel are all in the stream registers in the clock after its
second half. Three record stages then add the signed residuals. m0, v0 and
the weights are running sums along the line, and so are the offsets m1 - m0
and m2 - m1. v1 is v0 plus its residual, m1 is m0 plus its offset, and m2
and v2 follow from m1 and v1 in the last stage.

Stall rules
~~~~~~~~~~~

* A pixel's first half starts only when the record FIFO (8 records) has room
  for it and for every pixel still in the record stages, counted one clock
  early.
* In a clock, every stream of the half whose code fits runs. The takers run
  in stream order, as many as there are head words and at most two.
* A half ends in the clock in which its last stream runs, and the other
  half starts in the next clock. After the start of a line the engines are
  loaded for one clock first.
* The prefetch FIFO takes at most one word per clock and never reads past
  the count. The head words are refilled at one per clock.

Errors
~~~~~~

The decoder never stops early and never reads past the count. Once the
count is used up, a stream that still needs a word gets a zero word and
the line is flagged as run out. A code without a leading one in its first
13 bits (7 for a 6-bit field), or with a code number above ``2^n + 1``, is
flagged as invalid. Such a code still moves its stream by a length that
depends only on the bits, so the line ends after its width in records.
After the last record, words still left of the count are read and dropped,
and the line is flagged as left over.

.. list-table:: State decoder ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``line_valid``, ``line_ready``
     - 1, 1
     - in, out
     - line descriptor handshake, ready only between lines
   * - ``line_width``
     - 11
     - in
     - pixels in the line, 1 to 1280
   * - ``line_raw``
     - 1
     - in
     - the line is stored raw
   * - ``line_words``
     - 12
     - in
     - stored word count from the line table
   * - ``rd_valid``, ``rd_ready``, ``rd_data``
     - 1, 1, 32
     - in, out, in
     - words from the read buffer, at most one per clock
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - 1, 1, 72
     - out, in, out
     - records ``m0 v0 w0 m1 v1 w1 m2 v2 w2``, at most one per clock
   * - ``done_valid``
     - 1
     - out
     - one-clock pulse when the line's count has been read
   * - ``done_error``
     - 3
     - out
     - with ``done_valid``: bit 2 invalid code, bit 1 words ran out, bit 0
       words left over

Coded length
------------

The coded length unit follows the encoder's word taking without building
any word. Each stream keeps only the free bits of its current word. For
every record it predicts and maps each field as the encoder does, takes the
code length, and subtracts it from the free count, a take being the borrow.
The line's word count is the number of takes, so one 14-bit counter adds
up to nine takes per record. The unit takes a record every clock.

From the same takes the unit follows the encoder's steps and works out the
clock bound of the specification. Two popcounts give the takers of each
half, and a one-bit credit carries from half to half, so a pixel's clocks
come from a small table. A 16-bit sum gives the clocks to the end of each
pixel, and three registers keep the word counts at the last three 32-pixel
block starts. At each block end the sum less the count of two blocks back
is a candidate for the lead, and so is the sum at the last record. The
budget is the parameter ``BUDGET`` (3,936 clocks, or 2,602 in a lane of a
pair). The sum starts each line from the settling clocks less the budget,
so the bound is above the budget exactly when the words of the line plus
the lead come out positive, and no comparison with the budget is needed.
The line is stored raw when its count is not below the raw size or that
sum is positive.

The window of three blocks is what the encoder needs in the worst case. A
word taken in block ``k`` is filled by its stream within 32 pixels. It
then waits in its engine's hold register, which the writer empties at the
latest when that engine fills again, and the stream that took the new word
fills it within another 32 pixels. So every word is in the reorder buffer
by the end of block ``k + 2``, and from then on the output sends one word
per clock in order.

.. list-table:: Coded length ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``rec_valid``, ``rec_data``
     - 1, 72
     - in
     - updated records in pixel order, at most one per clock, gaps allowed
   * - ``rec_first``, ``rec_last``
     - 1, 1
     - in
     - with ``rec_valid``: first and last pixel of the line
   * - ``len_valid``
     - 1
     - out
     - one-clock pulse in the seventh clock after the last record
   * - ``len_coded``
     - 14
     - out
     - coded word count, up to 6,120 for 1280 pixels of longest codes
   * - ``len_raw``
     - 1
     - out
     - the line is to be stored raw
   * - ``len_words``
     - 12
     - out
     - word count to store and to write to the line table
   * - ``len_over``
     - 16
     - out
     - the encoder's clock bound for the line stored coded less the
       budget, signed

State encoder
-------------

The encoder reads the held records of a line through a plain read port of
the lane's line buffer. It issues a read only when its input FIFO has room
for that record and every record still on its way, so the read port needs
no ready.

Raw lines go through a FIFO of their own to a nine-phase packer. It holds
the last record and makes each word either from inside it or from its tail
and the head of the next one. The last word of a line is padded with zeros.

Coded lines
~~~~~~~~~~~

Each record first passes a prediction stage and a stage that finds the
leading zeros of every code. The code numbers and leading zeros of the
first half go into one FIFO and those of the second half into another, so
that the next pixel's first half can be looked at while this pixel's
second half is packed. Each FIFO has its head in a register.

Packing a code has two steps a clock apart. The first numbers it: the free
count of the stream's current word less the code length gives the new free
count, and the borrow says the code takes a word, which gets the next word
number. The code is also shifted so that its last bit lands that many bits
above bit 0 of a 45-bit value (39 bits for a 6-bit field). A code that fits
then lies wholly in the low 32 bits. A code that takes a word has its head
in the upper bits and its rest in the low 32 bits. In the second step the
low bits are ORed into the stream's current word, or start the next one,
and on a take the old word with the head ORed in is finished. The current
words of an engine's two streams sit in a small LUT RAM.

A finished word waits in its engine's hold register until the reorder
buffer takes it, one word per clock. The reorder buffer is one EBR of 512
words indexed by the word number. Words leave in number order, and word
``h`` may leave once it was numbered a clock ago or more and it is neither a
stream's current word nor in a hold register.

Stall rules
~~~~~~~~~~~

* A half starts when its FIFO head is valid and the engines hold its
  inputs. They are loaded as the previous half ends.
* Streams whose code fits run at once. Takers run in stream order, at most
  two per clock, and only while the span from the next word to leave to the
  next word number is below 496.
* Every taker spends a word credit, and one credit comes back each clock,
  up to two. The first taker always finds one, and the second runs only
  with two. This matches the writer's one word per clock, and it keeps the
  clocks of a line a function of its codes alone.
* A half that is not done in one clock spends the next clock loading what
  is left of it again.
* After the last pixel every stream with a word closes it, which takes one
  more pixel of two halves.

Reorder buffer bound
~~~~~~~~~~~~~~~~~~~~

Every code is at least one bit, so a word taken in pixel ``p`` is finished
by pixel ``p + 32`` at the latest, and at most nine words are taken per
pixel. From the pixel that takes the oldest open word to the pixel that
finishes it, at most ``9 * 33 = 297`` words are taken. The encoder stops
numbering while the span from the next word to leave to the next word
number is 496 or more. The span is registered, so up to four more words
can be numbered before it stops them, and 16 covers that. Because 297 is
below 496, the oldest open word can always be finished without waiting for
space, so the buffer can neither overflow nor deadlock, even when the write
FIFO holds the output back for a long time. While a line is packed the
span stays below 512, so it is worked out in ten bits.

Word count and abort
~~~~~~~~~~~~~~~~~~~~

The encoder sends exactly the descriptor's word count. If a coded line
codes to fewer words it pads with zero words, and if it codes to more it
drops the rest and keeps numbering without waiting for the buffer to drain.
Either way ``done_error`` is set with the end of the line, and for a raw
line it is set when the count is not the raw size (the words past that size
are then not specified). With a count from the coded length unit neither
happens.

``line_abort`` ends the line at once. No word is handed over in the clock
in which it is high, nor later, the line gets no ``done_valid``, and the
encoder takes a new descriptor from the next clock. The lane then writes the
abort marker itself.

.. list-table:: State encoder ports
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``line_valid``, ``line_ready``
     - 1, 1
     - in, out
     - line descriptor handshake, ready only between lines
   * - ``line_width``, ``line_raw``, ``line_words``
     - 11, 1, 12
     - in
     - pixels, raw flag and word count, as chosen by the coded length unit
   * - ``line_abort``
     - 1
     - in
     - end the line now, see above
   * - ``buf_read``, ``buf_addr``
     - 1, 11
     - out
     - line buffer read of pixel ``buf_addr``
   * - ``buf_data``
     - 72
     - in
     - the record read, valid exactly ``READ_LATENCY`` clocks after
       ``buf_read`` (parameter, 2 by default for a registered EBR output)
   * - ``wr_valid``, ``wr_ready``, ``wr_data``
     - 1, 1, 32
     - out, in, out
     - stored words in order, toward the write FIFO
   * - ``done_valid``
     - 1
     - out
     - one-clock pulse when the last word has been handed over
   * - ``done_error``
     - 1
     - out
     - with ``done_valid``: the line did not code to its word count

Throughput
----------

Two limits set the line time of both coding units. Nine codes per pixel on
five engines take at least two clocks per pixel, and words move at one per
clock (the decoder's read port, the encoder's single reorder-buffer write
port). A half in which more than two streams take a word takes more
clocks. On lines whose codes are spread evenly this comes to 2.2 to 2.5
clocks per pixel, within the 2.5 clocks per record we require of ordinary
lines and of even lines up to the specification's break-even (76% of raw
at 960 pixels, 87% at 1280). A raw line takes one word per clock and 6 or
7 clocks more.

A line whose long codes all sit at its start is the hard case. Its long
pixels take about five words each, which the encoder places at one word
per clock, with a clock of reloading after every step of a half that has
more takers. The short pixels after them still take two clocks each, so
the line never makes up the time. The 960-pixel line at break-even with
304 pixels of longest codes first took 2,923 clocks, above the 2,666 of a
dual1080 line period, and the same shape at 1280 pixels took 4,023 against
4,000. Its write-back was then still open when the next line ended, and
the rest of the frame skipped write-back.

We keep the encoder's structure and store such lines raw. A faster encoder
would need a second write port into the reorder buffer, a deeper buffer
and steps without the reload clock, in a unit that then reached only
119.9 MHz on one seed against its 120 MHz aim, and it would still move one
word per clock to the write FIFO.
A raw line takes 2,167 clocks at 960 pixels and 2,887 at 1280 whatever its
contents, and the decoder reads it back at the same pace.

For the choice to know how long the encoder will take, its clocks must
depend on the codes alone. The dispatch used to hold a second taker back
when both takers' hold registers might be full, which depended on the
writer's history. It now spends a word credit per taker instead (see the
stall rules), and ``tests/codec/credit_check.py`` searches every state of
the hold registers under that rule and finds none in which two of them are
filled while full. A credit of three fails that search. The coded length
unit then follows the encoder's steps from the takes and adds the words
that can be held back behind an unfinished one, which gives the bound of
the specification. The testbench checks every coded line against it.

.. list-table:: Line times of the rate set without stalls, in lane clocks
   :header-rows: 1

   * - Line
     - Pixels
     - Coded words
     - Stored
     - Bound
     - Encoder
     - Decoder
     - Limit
   * - ordinary background
     - 960
     - 1,213
     - coded
     - 2,224
     - 2,122
     - 2,034
     - 2,400
   * - even, at break-even
     - 960
     - 1,641
     - coded
     - 2,401
     - 2,238
     - 2,119
     - 2,400
   * - long codes in the first third
     - 960
     - 1,830
     - raw
     - 3,054
     - 2,167
     - 2,166
     - 2,666
   * - front-loaded at break-even
     - 960
     - 1,638
     - raw
     - 2,992
     - 2,167
     - 2,166
     - 2,666
   * - front-loaded just under raw
     - 960
     - 2,154
     - raw
     - 3,274
     - 2,167
     - 2,166
     - 2,666
   * - ordinary background
     - 1280
     - 1,615
     - coded
     - 2,912
     - 2,812
     - 2,697
     - 3,200
   * - even, at break-even
     - 1280
     - 2,505
     - coded
     - 3,339
     - 3,153
     - 2,954
     - 3,200
   * - long codes in the first third
     - 1280
     - 2,439
     - raw
     - 3,994
     - 2,887
     - 2,886
     - 4,000
   * - front-loaded at break-even
     - 1280
     - 2,496
     - raw
     - 4,112
     - 2,887
     - 2,886
     - 4,000
   * - front-loaded just under raw
     - 1280
     - 2,877
     - raw
     - 4,348
     - 2,887
     - 2,886
     - 4,000

The bound is given for the coded form. The encoder and decoder columns are
the stored form as the model chose it with the budgets of 2,602 and 3,936
clocks. The limit is 2.5 clocks per pixel for ordinary and even lines and
the line period for the lines with their long codes first, and the
testbenches fail a line that takes longer. Random records (stored raw)
are held to the word count plus 12.

The credit costs some speed on coded lines, because a step of two takers
now waits when the step before it also numbered two. The even 1280-pixel
line went from 2,977 to 3,153 clocks and the ordinary 960-pixel line from
2,072 to 2,122. With the lines stored coded as before, the worst orders
take 3,013, 2,963 and 3,247 clocks at 960 pixels and 3,952, 4,085 and
4,321 at 1280, and the testbench fails those above the line period
(``encoder-bad-choice`` below).

The bound is loose by up to about 220 clocks on heavy lines, because it
takes the worst wait of every word. Against the budget this turns a line
raw only when it is both heavy and uneven. The long-codes-first line at
1280 pixels is an example, which the encoder would code in 3,952 clocks.

Area and timing
---------------

``tests/codec/timing.sh`` synthesizes each unit alone with ``synth_ecp5
-nowidelut``, as the chip flow does, places and routes it out of context at
120 MHz on seeds 1, 2 and 3, and prints the table below. It fails when a
unit misses 120 MHz on every seed or exceeds its area limit of 3,500, 2,500
and 700 LUT4 equivalents (LUT4 plus two per CCU2C and two per DPR16X4).
COMB is nextpnr's count of logic cells.

.. list-table:: Units at 120 MHz out of context
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - EBR
     - LUT4 eq.
     - COMB
     - Fmax by seed (MHz)
   * - state decoder
     - 2,797
     - 138
     - 27
     - 1,143
     - 0
     - 3,127
     - 3,373
     - 120.7, 122.4, 120.3
   * - state encoder
     - 1,896
     - 164
     - 94
     - 1,390
     - 1
     - 2,412
     - 2,934
     - 132.0, 138.0, 130.5
   * - coded length
     - 349
     - 170
     - 0
     - 495
     - 0
     - 689
     - 839
     - 171.1, 170.9, 170.0

The word credit made the encoder slightly larger and faster than with the
check of the hold registers it replaces (2,403 LUT4 equivalents at 130.7,
119.9 and 126.0 MHz). The clock bound added 127 LUT4 equivalents to the
coded length unit (562 before), which keeps it under its limit of 700
only because the budget is a parameter folded into the start of the step
count.

The nine-engine design these units replace took 6,278, 4,359 and 934 LUT4
equivalents with the same options (6,924, 4,993 and 1,108 logic cells), or
13.7k logic cells per lane with the default synthesis options. Its decoder
had nine stream engines, each with two 45-bit shifters, a second copy of its
state and a code FIFO, and its encoder placed the codes of nine streams
into 64-bit windows with six-bit shifts. The units here have five engines
with one shifter each.

Verification
------------

``tests/codec/run.sh`` builds and runs the whole set in about four minutes
with one build job (``CODEC_JOBS``, two by default). The build folder is
``build/codec`` unless ``CODEC_BUILD`` names another.
``tests/codec/gen_vectors.py`` takes every expected word, record and count
from ``model/codec.py`` and writes them into the build folder. Lines made
to a planned shape are checked against the model's own code lengths first.
The line sets are:

* mixed: for widths 16, 64, 960 and 1280, a settled background, random
  records (stored raw), longest codes throughout (raw), longest codes in
  the first quarter, a line where every stream crosses a word boundary in
  the same pixel, once with its leading one in the old word and once in
  the new one, and lines coded to exactly the raw size (stored raw) and
  one word less. The first-quarter line and the line one word short of raw
  are coded at 1280 pixels and raw by the clock rule at 960;
* errors: coded and raw lines with two words too many, one word too few,
  and a zeroed first word, for the decoder's error bits;
* rate: the lines of the throughput table, with their limits;
* bad-choice: the rate lines stored as the word count alone would choose,
  for the run that must fail.

Each line's width sets its budget (2,602 clocks at 960 pixels, 3,936
otherwise), and its bound goes into the vectors with it.

The decoder, encoder and coded length testbenches check every record, word
and count against the model, with random stalls on every handshake. The
encoder is also aborted after 0 words, 1 word, half and all but one of the
words of a line, and must then write the same line correctly. It is also
given a quarter of each line's count and seven words more, and must send
the model's words up to the count, zeros after them on a coded line, and
flag the line. Without write stalls, every coded line must end within its
bound, and no step may wait for room in the reorder buffer, which the bound
takes for granted. The coded length testbench runs one unit for each
budget and checks each line's bound on the unit of its width. The round
trip runs the coded length unit, the encoder and the decoder in series and
must give the records back. The decoder testbench checks that every engine
steps its stream from up-to-date inputs, and the encoder testbench that no
two hold registers are full as they are filled. Each checker is also run
once on a damaged input (a changed record, word, count or bound, a flipped
stored bit, a halved clock limit, bounds cut to 90%, the bad-choice lines,
and a vector set with nothing to encode) and must fail. The credit search
must fail on a credit of three.
