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
`moving_objects` and on `incompressible`, whose stored lines are raw and
so the longest to read back. Every case is checked against the model as
in CI, frame 2 included. The testbench logs every run of 128 lane clocks
or more with a lane's stream ready low, and the tool keeps the longest
one that covers the event.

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

quad720 never fails a line, because its FIFO holds 2,040 words and the
camera writes at most 1,280 a line. In dual1080 every case that ran
failed the line in progress on both ports (the receiver counts it once),
since a port's FIFO has room for about 14 us of pixels beyond its peak.
Every payload and stored word still matched the model, and frame 2 was
taken whole.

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
lines, and scenes other than the two above.
