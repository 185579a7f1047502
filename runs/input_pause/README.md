# Input pause while a lane gives a frame up

When a FRAME_SIZE write or an SDRAM channel reset gives a frame up in
mid-frame, the camera goes on sending, while the lane takes no stream
word until it has finished the abandon and its statistics payload. The
words wait in the receiver's line FIFO, and if it fills, the receiver
fails the line in progress and counts it in RX_ERRORS. This run measures
how long the lane holds its stream ready low at the widest line of each
image, and whether the receiver then fails a line.

    make input-pause

runs `tools/input_pause.py --jobs 14`, which runs the top-level
testbench's `pause_*` cases from `tests/top/cases.py` and writes
`pause.csv`. Camera 0 runs at the widest line of its image (1,280 pixels
in quad720, 1,920 split into two 962-pixel lane windows in dual1080)
with the full line period (3,300 and 2,200 samples) and 10-line frames.
In frame 1, which reads what frame 0 stored, the case writes FRAME_SIZE
again with the same size or resets an SDRAM channel (channel 0 in
quad720, either channel of pair 0 in dual1080) at one of twelve places
spread over the line period of line 5. Each place runs on
`moving_objects` and on `incompressible`, whose pixels are random and
new in every frame. Frame 1 reads back the lines that frame 0 stored
from learned records, and these code far below raw length, so this sweep
does not reach the longest reads. `pause_720_raw_size_3`, run again on
f4135ee, counts no line stored raw in any of its frames, and in a probe
run (below) frame 1 read about 1,160 words a line. Every case is checked
against the model as in CI, frame 2 included. The testbench logs every
run of 128 lane clocks or more with a lane's stream ready low, and the
tool keeps the longest one that covers the event.

Run on ada25d5 (RTL of 940921d), 120 cases, 25 minutes on 14 cores.

## Figures

| Image | Scene | Event | Longest ready low, lane clocks | Cases with a failed line | Cases stopped by the SDRAM model |
| --- | --- | --- | --- | --- | --- |
| quad720 | moving_objects | FRAME_SIZE | 2,875 (31.9 us) | 0 of 12 | |
| quad720 | moving_objects | channel 0 reset | 2,308 | 0 of 8 | 4 |
| quad720 | incompressible | FRAME_SIZE | 3,591 (39.9 us) | 0 of 12 | |
| quad720 | incompressible | channel 0 reset | 2,329 | 0 of 8 | 4 |
| dual1080 | moving_objects | FRAME_SIZE | 5,071 (56.3 us) | 12 of 12 | |
| dual1080 | moving_objects | channel 0 reset | 5,071 | 5 of 5 | 7 |
| dual1080 | moving_objects | channel 1 reset | 4,910 | 5 of 5 | 7 |
| dual1080 | incompressible | FRAME_SIZE | 5,598 (62.2 us) | 12 of 12 | |
| dual1080 | incompressible | channel 0 reset | 5,598 | 10 of 10 | 2 |
| dual1080 | incompressible | channel 1 reset | 4,910 | 10 of 10 | 2 |

The longest figure is the left lane's in every dual1080 row. The right
lane's longest is 5,516 clocks (FRAME_SIZE, incompressible). Over the
twelve places the pause of one row ranges from about 1,050 to 3,591
clocks in quad720 and 3,065 to 5,598 in dual1080. The longest values of
quad720 and of the left lane lie on a plateau of three or four
neighbouring places, while the right lane's peak falls between two
places (4,989 and 4,861 clocks at the places beside it). A finer step was
not run. A channel reset gives the same pause
as a FRAME_SIZE write or a shorter one, because the lane drops the read
words still to come at once.

No quad720 case of this sweep failed a line. Its longest pause, 3,591
clocks, is shorter than a line period (4,000 lane clocks), in which the
camera sends at most one line of 1,280 words against the FIFO's 2,040
words of room. The probe runs below paused longer and failed lines in
quad720 too. In dual1080 every case that ran failed the line in progress
on both ports (the receiver counts it once), since a port's FIFO has
room for about 14 us of pixels beyond its peak. Every payload and stored
word still matched the model, and frame 2 was taken whole.

## Where the time goes

The split below was read from a probe build of the testbench that also
logged the lane's frame state, detection's busy flag and the read count
(not committed), on `pause_720_raw_size_3` and
`pause_1080_raw_size_4`, counted in lane clocks from the
FRAME_SIZE write:

| Step | quad720, lane 0 | dual1080, left lane | dual1080, right lane |
| --- | --- | --- | --- |
| last row matched without input | | | 0 to 1,948 |
| detection takes the released row | 1 to 2,405 | 1 to 1,599, then waits for the pair to 1,948 | 1,949 to 3,845 |
| detection clears its histograms, reads drain | 2,406 to 4,701 (detection done at 3,439) | 1,948 to 4,880 (reads done at 3,548, detection waits for the right lane) | 3,846 to 5,571 (reads drained last) |
| statistics, back to idle | 4,714 | 5,597 | 5,584 |

In the quad720 case the camera was in horizontal blanking at the write,
so ready went low only about 1,120 clocks (12.5 us) later, when words
arrived, and stayed
low for 3,591 clocks. In the pair the right lane's extra row and its own
feed to detection double the first part, which is why dual1080 pauses
longer at a narrower lane.

## Probe runs with the event in a later frame

These runs check the bound in `doc/lane.rst` (Abandon) and were run on
f4135ee with two changes that are not committed. The pause cases in
`tests/top/cases.py` ran on `incompressible` only, first with the event
in frame 3 of 5 frames at 24 places over the line period (FRAME_SIZE in
both images, a reset of channel 1 in dual1080), then in frame 5 of 7
frames at places 6 to 13 of the 24 in quad720 and 6 to 11 in dual1080
(FRAME_SIZE, and a channel 1 reset at places 7 and 8). A testbench probe
logged each lane's frame state and its count of outstanding read words
at every change of state. Every case passed the checker, except seven
channel resets that the SDRAM model stopped within a microsecond of the
reset (the known miss below). Five of these were `E_SETUP_HOLD` on the
command pins, from 1,365 ps before to 159 ps after a clock edge, one was
`E_SETUP_HOLD` on write data inside its hold time and one was `E_BUS`.

| Event | Image | Cases | Read words at the flush, most | Event to step 5, longest | Longest ready low | Cases with a failed line |
| --- | --- | --- | --- | --- | --- | --- |
| frame 3, FRAME_SIZE | quad720 | 24 | 4,661 | 7,067 | 6,108 (67.9 us) | 11 |
| frame 3, FRAME_SIZE | dual1080 | 24 | 3,505 | 7,378 | 7,378 (82.0 us) | 24 |
| frame 3, channel 1 reset | dual1080 | 24, 6 of them stopped | 3,350 | 5,313 | 5,312 | 18 |
| frame 5, FRAME_SIZE | quad720 | 8 | 4,661 | 7,068 | 6,109 | 7 |
| frame 5, FRAME_SIZE | dual1080 | 6 | 4,296 | 8,169 | 8,765 (97.4 us) | 6 |
| frame 5, channel 1 reset | dual1080 | 2, 1 of them stopped | 4,251 | 6,214 | 6,212 | 1 |

Figures are in lane clocks. What the probe showed:

- Frame 1 read about 1,160 words a line in quad720 and frame 3 about
  2,330, 81% of raw. No quad720 frame stored a line raw, and frames 3
  and 4 skipped most lines, so frame 5 read mostly lines that frame 2
  stored. In dual1080 frame 4 stored every line raw, and in frame 5 the
  right lane had 4,296 read words to drain of the 4,320 that two raw
  lines hold.
- The drain took one clock a word plus one in every case whose queued
  words outlasted detection. A flush with no reads to drain took 1,038
  clocks, the time detection needs to clear its histograms. The
  statistics state took 12 clocks in quad720 and in the right lane.
- In quad720 the lane stayed in the abandon state for 2,559 clocks less
  the time since the line end of row `y - 1`, and for about 10 clocks
  once that time was longer. Two lines were queued at a flush when the
  event came 167 clocks or more after that line end, one when it came 1
  or 2 clocks after it.
- In dual1080 the right lane reached the abandon state 35 to 1,959
  clocks after a FRAME_SIZE write, depending on how much of its last row
  was left to match, and left it 1,897 clocks later in every case. The
  left lane reached idle 12 to 14 clocks after the right lane. After a
  reset of channel 1 the right lane had no reads to drain, and the left
  lane, which drained its own, reached idle up to 1,316 clocks after it.
- In 11 dual1080 runs ready was already low at the event on the left
  lane, for 10 to 596 clocks (for a clock in a few other runs), because
  the left lane holds its input at a line end until the right lane
  reaches its own. Such holds took 442 to 695 clocks at
  ordinary line ends. In two frame 5 runs the longest ready low is
  therefore longer than the time from the event to step 5.
- Every quad720 case whose ready low lasted 4,808 clocks or more failed a
  line, and none of those with 4,502 or less did.

No run queued two raw lines in quad720, and the bound in `doc/lane.rst`
stays above every quad720 figure here.

## Failed and changed runs

- The first sweep ran dual1080 with camera 2 idle, which the checker
  refuses (`dual1080 runs cameras 0 and 2`), so both pairs now run.
- Every dual1080 case then failed the checker on RX_ERRORS, `counted 1
  timeouts and 1 failed lines, expected 1 and 0`, with every payload check
  before it passed. This is the failed line described above. The checker
  now expects one failed line in a frame given up by a FRAME_SIZE write or
  a channel reset when a port showed a failed line end after it. A copy of
  `pause_1080_moving_size_3` with the failed line end taken out of its
  event file still fails on that count.
- A second measure, the clocks from the event to the next word taken,
  was tried and dropped. After an event in the horizontal blanking the
  lane's input buffer still takes the first words that arrive, so that
  measure depended on a window after the event, while the ready-low run
  is what fills the FIFO.
- 26 of the 72 channel-reset runs stopped in the SDRAM model, within a
  microsecond of the reset: `E_SETUP_HOLD` (command pins changed 0.5 to
  1.4 ns before or after a clock edge) or `E_BUS` (write data not driven
  in a write burst). `doc/sdram.rst` accepts both outcomes of a channel
  reset, but the model does not, so these places have no figure. This is
  listed in the README's known issues and was not changed here. The tool
  reports these runs as misses of the model and fails on any other stop.

Not run: the lane pair testbench with the same events, heights beyond 10
lines, scenes other than the two above, a quad720 case whose queued
lines are stored raw, and channel resets of a quad720 lane or of the left
lane's channel in a later frame than frame 1.
