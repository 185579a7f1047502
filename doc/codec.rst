State codec
===========

Three units move the mixture state of a lane between its records and the
words in its SDRAM slot. The state decoder turns the words of a line back
into 72-bit records, one per pixel, at the start of the pipeline. The coded
length unit watches the updated records as the line is matched and counts
how many words the coded line would take, so that the lane can choose coded
or raw at the last pixel. The state encoder then reads the held records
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
1-bit codes it is full only 31 pixels later. The encoder must
therefore hold finished words until every earlier word is finished too,
and the decoder must know, before it decodes pixel 1 of m0, that word 9
belongs to m0.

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
clocks, so a raw line of 1280 pixels takes 2,880 clocks plus a few for the
pipeline.

Coded lines
~~~~~~~~~~~

Each of the nine streams has its own decoder that runs ahead on its current
word. It holds the free bits left-aligned with zeros below them, finds the
leading zeros of the next code among the top bits, and shifts the window by
the code length, which also shifts the code number out into an upper word.
A code that fits is decoded in one clock. A code that does not fit makes
the stream wait, and while it waits it already holds the split: how many
bits of the code are in the old word, and where the rest will end in the
next one. When the stream is given its next word, the rest of the code is
finished in the same clock.

The dispatcher decides which stream gets the next word. It walks the
pixels in order and, within a pixel, the streams in stream order, which is
the order the encoder took the words in. A stream has cleared a pixel when
it has decoded that pixel's code. The first stream of the current pixel
that has not cleared it either waits for a word, and gets the head word, or
is still decoding, and the dispatcher holds until it has decided. When the last pending stream of a pixel gets its word, the
dispatcher moves to the next pixel in the same clock. Each stream counts
how many pixels it is ahead of the dispatcher instead of keeping a pixel
number, so clearing is a registered flag.

Words come through a two-entry prefetch FIFO into two head slots that take
turns, so a grant only flips the slot pointer, and the emptied slot refills
on the next clock. The leading zeros of each word are counted as it enters
the prefetch FIFO, and the head slot also holds the word shifted past its
first ``2c + 1`` bits, for a code that lies wholly in the new word.

Each stream also keeps a second copy of its state, loaded on every clock
with what a grant would give. The grant itself only sets one flip-flop,
which selects that copy on the next clock. This keeps the dispatcher's
output off the wide register enables.

Code numbers go into a four-entry FIFO per stream. The record stage pops
all nine FIFOs together, undoes the prediction from the previous pixel for
m0, v0 and the three weights, and adds the component before for m1, v1, m2
and v2. The pop is decided a clock ahead from the FIFO fills, so it leaves
a flip-flop.

Errors
~~~~~~

The decoder never stops early and never reads past the count. Once the
count is used up, a stream that still needs a word gets a zero word and
the line is flagged as run out. A code without a leading one in its first
13 bits (7 for a 6-bit field), or with a code number above ``2^n + 1``, is
decoded as the longest code and flagged as invalid. After the last record,
words still left of the count are read and dropped, and the line is flagged
as left over. Every line still gives exactly its width in records.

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

Records can leave at up to one per clock when the consumer takes them. The
lane matches at most one pixel every two clocks, but on a line whose long
codes sit together the decoder meets the line period only because it can
run faster than that on the light stretches (see Throughput).

Coded length
------------

The codes of each stream are contiguous, so a coded line takes the sum over
the streams of ``ceil(bits / 32)`` words. The unit predicts and maps each
record exactly as the encoder does, adds the code lengths per stream, and
at the last record adds up the words. It also compares the sum with the raw
size of the line and gives the choice, raw on a tie, and the word count to
store.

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

State encoder
-------------

The encoder reads the held records of a line through a plain read port of
the lane's line buffer. It issues a read only when its input FIFO has room
for that record and every record still on its way, so the read port needs
no ready.

Raw lines are packed by a nine-phase packer. It holds the last record and
makes each word either from inside it or from its tail and the head of the
next one. The last word of a line is padded with zeros.

Coded lines
~~~~~~~~~~~

The records first pass a prediction stage and a code-length stage, and
their nine code numbers and lengths wait in the input FIFO. The pack stage
takes one pixel per clock. For each stream one subtraction of the code
length from the free bits gives both the new free count and whether the
code takes a word, and that is the only one-pixel loop. A clock later the
code is placed into a 64-bit window made of the stream's current word and
its next one. At the same time the words just taken are numbered, by
counting the takes before each stream, off the loop.

A word is finished when its stream takes the next word, or at the end of
the line. It then waits in that stream's ``done`` register until the
reorder buffer takes it, one word per clock. The reorder buffer is one EBR
of 512 words indexed by the word number. Words leave in number order, and
word ``h`` may leave once every stream has moved past it, that is, once
``h`` is below the lowest number that any stream still holds open or has
not yet written. That minimum is taken over four pipelined stages. The
delayed minimum is never too high, because the true minimum only rises.

A pixel is held back when a stream that takes a word still holds a
finished word (in ``done``, or about to be placed there), or when the
reorder buffer could overflow.

Reorder buffer bound
~~~~~~~~~~~~~~~~~~~~

Every code is at least one bit, so a word taken in pixel ``p`` is finished
by pixel ``p + 32`` at the latest, and at most nine words are taken per
pixel. From the pixel that takes the oldest open word to the pixel that
finishes it, at most ``9 * 33 = 297`` words are taken. The encoder stops taking words while the
span from the next word to leave to the next word to be numbered exceeds
``512 - 18``, which leaves room for two pixels of takes, one in the pack
stage and one being numbered. Because 297 is below that limit, the oldest
open word can always be finished without waiting for space, so the buffer
can neither overflow nor deadlock, even when the write FIFO holds the output
back for a long time.

Word count and abort
~~~~~~~~~~~~~~~~~~~~

The encoder sends exactly the descriptor's word count. If the line codes
to fewer words it pads with zero words, and if it codes to more it drops
the rest. Either way ``done_error`` is set with the end of the line, and
for a raw line it is set when the count is not the raw size. With a count
from the coded length unit neither happens.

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

The decoder reads at most one word per clock, so a line of ``N`` words
takes at least ``N`` clocks, and its streams decode one code per clock, so
a line of ``W`` pixels takes at least ``W``. Two things add to that. A
pixel in which several streams take a word needs a clock per word, because
the head word goes to one stream at a time. And a stream that has just been
given a word needs one more clock to decide about the next pixel, during
which the dispatcher may have to wait. On ordinary coded lines this comes
to about 1.9 clocks per pixel.

The hard case is a line that is coded only because its long codes all sit
at one end. Take 960 pixels of which the first 418 have the longest codes
(153 bits, 4.8 words per pixel) and the rest have one-bit codes. The line
codes to 2,154 words against 2,160 raw. The first part needs about 2,000
words at one per clock, and the second needs about 540 more clocks for its
pixels, so even a decoder without any of the losses above needs about
2,550 clocks, close to the 2,667-clock line period. Ours takes 2,785. The
same shape at 1280 pixels takes 3,713 clocks against 4,000.

Such a line is coded at nearly the raw size, so its write-back and next
read-ahead need close to raw traffic, which the channel cannot carry in a
line period (the break-even ratio at 85% efficiency is 76% for 960 pixels
and 87% for 1280). We therefore hold both codec units to the line period
for lines up to the break-even ratio, and measure but do not require it
above that.

The encoder packs one pixel per clock when the pixel takes few words, and
otherwise is limited by its single reorder-buffer write port. Ordinary
coded lines leave at about 0.8 words per clock.

.. list-table:: Line times measured without stalls, in lane clocks
   :header-rows: 1

   * - Line
     - Pixels
     - Words
     - Decoder
     - Encoder
     - Line period
   * - ordinary background
     - 960
     - 1,042
     - 1,814
     - 1,256
     - 2,667
   * - front-loaded at break-even
     - 960
     - 1,638
     - 2,361
     - 2,397
     - 2,667
   * - front-loaded just under raw
     - 960
     - 2,154
     - 2,785
     - 2,929
     - 2,667
   * - raw
     - 960
     - 2,160
     - 2,166
     - 2,167
     - 2,667
   * - ordinary background
     - 1280
     - 1,408
     - 2,409
     - 1,656
     - 4,000
   * - front-loaded at break-even
     - 1280
     - 2,496
     - 3,401
     - 3,513
     - 4,000
   * - front-loaded just under raw
     - 1280
     - 2,877
     - 3,713
     - 3,901
     - 4,000
   * - raw
     - 1280
     - 2,880
     - 2,886
     - 2,887
     - 4,000

Verification
------------

``tests/codec/run.sh`` builds and runs the whole set in about a minute and
a half on two cores. The build folder is ``build/codec`` unless
``CODEC_BUILD`` names another.
``tests/codec/gen_vectors.py`` takes every expected word, record and count
from ``model/codec.py`` and writes them into the build folder. The line
sets are:

* mixed: for widths 16, 64, 960 and 1280, a settled background, random
  records (stored raw), longest codes throughout (raw), longest codes in
  the first quarter (coded), a line where every stream crosses a word
  boundary in the same pixel, once with its leading one in the old word and
  once in the new one, and lines coded to exactly the raw size (stored
  raw) and one word less (coded);
* errors: coded and raw lines with two words too many, one word too few,
  and a zeroed first word, for the decoder's error bits;
* rate: the lines of the table above, checked against the line period
  where marked.

The decoder, encoder and coded length testbenches check every record, word
and count against the model, with random stalls on every handshake. The
encoder is also aborted after 0 words, 1 word, half and all but one of the
words of a line, and must then write the same line correctly. The round
trip runs the coded length unit, the encoder and the decoder in series and
must give the records back. Each checker is also run once on a damaged
input (a changed record, word or count, a flipped stored bit, a halved line
period, and a vector set with nothing to encode) and must fail.

``tests/codec/timing.sh`` synthesizes each unit alone and places and routes
it out of context at 120 MHz, and fails if a unit misses the clock.
