# Units timed alone

Each unit was synthesized alone with `synth_ecp5` and placed and routed
out of context with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context`, aiming about a third above its clock. The figures are
after routing. The scripts are the `timing.sh` of each test folder.

| Unit | Script | Clock (aim) | Fmax, seeds 1 / 2 / 3 | LUT4 | FF | EBR | Mult |
| --- | --- | --- | --- | --- | --- | --- | --- |
| receiver | `tests/rx/timing.sh` | camera (100), lane (120) | 140.8 / - / -, 158.3 / - / - | 489 + 114 carry | 443 | 2 | 0 |
| SDRAM channel | `tests/sdram/timing.sh` | sdram (177), lane (120) | 168.4 / 171.8 / 172.1, 235.0 / 251.3 / 227.6 | 1,077 + 269 carry | 1,221 | 6 | 0 |
| MAC | `tests/mac/timing.sh` | eth (166), lane (120), rx (166) | eth 167.9 / 168.8 / **165.4** (4068289, one thread a seed; 171.1 / 164.5 / 163.6 before on the same script) | 2,093 | 2,610 | 4 | 0 |
| register file | `tests/spi/timing.sh` | lane (120) | 167.2 / - / - (442fbb3, with FULL_DROPPED; 148.6 on 4068289) | 1,628 + 16 LUT RAM | 944 | 0 | 0 |
| change detection | `tests/detect/timing.sh` | lane (120) | 132.4 / - / - | 2,078 + 647 carry | 2,643 | 9 | 6 |
| lane, quad720 | `tests/lane/timing.sh` | lane (120) | 124.2 / 120.2 / **117.5** with the graded variance step (d95200a), 125.7 / 128.4 / 123.6 before it (85df126) | 10,515 + 1,736 carry | 8,623 | 40 | 13 |
| mixture | a scratch out-of-context run of `mixture` | lane (120) | 180.6 / 181.6 / 176.9 with the graded step, 177.5 / 180.4 / 181.7 before | 1,164 + 303 carry | 1,225 | 6 | 6 |
| lane pair, dual1080 | `tests/pair/timing.sh` | lane (120) | **106.5 / 105.3 / 103.8** (442fbb3), 95.9 / 91.6 / 94.2 on 840d836 | 21,106 + 3,720 carry | 19,037 | 66 | 28 |
| clock and reset unit | `tests/top_io/ooc.sh` | lane (120) | 343.8 / - / - | 239 | 198 | 0 | 0 |

The lane row comes from `SEED="1 2 3" tests/lane/timing.sh full`, one
synthesis and three placements side by side. Its units, from the run that
keeps the hierarchy (`units.txt`):

| Lane unit | LUT4 | FF | Carry | EBR | Mult |
| --- | --- | --- | --- | --- | --- |
| lane (own logic and memories) | 2,208 | 1,746 | 346 | 24 | 0 |
| mixture | 868 | 1,080 | 210 | 0 | 6 |
| lane_flag | 77 | 97 | 19 | 0 | 1 |
| coded_length | 377 | 460 | 132 | 0 | 0 |
| state_decoder | 3,774 | 1,151 | 138 | 0 | 0 |
| state_encoder | 2,057 | 1,437 | 158 | 1 | 0 |
| detect | 2,910 | 2,639 | 647 | 9 | 6 |
| total | 12,271 | 8,610 | 1,650 | 34 | 13 |

Before the lane's command grant, payload multiplexer and noise selection
were shortened, seed 1 reached 119.7 MHz, limited by the noise block
selection. The other seeds were not run on those sources.

| Lane sources | Seed 1 | Seed 2 | Seed 3 |
| --- | --- | --- | --- |
| before | 119.7 | not run | not run |
| grant and noise selection changed | 117.1 | 117.7 | 113.1 |
| payload multiplexer too | 117.0 | 122.9 | 123.8 |
| 2c5c2fd (lane RAMs without bypass as well) | 119.0 | 116.7 | 122.5 |
| 2c5c2fd with NV in 18 bits | 114.6 | 117.6 | 117.5 |
| stream input buffer, `s_ready` from a register | 123.0 | 122.1 | 123.7 |
| decoder look-ahead picked by `half_done` last | 125.7 | 128.4 | 123.6 |

The last four rows come from the same script with `SEED="1 2 3"`, and the
row before the buffer was run again on the same sources with the same
result. Seeds 4 to 6, placed by hand on the 2c5c2fd netlists, gave 121.3,
127.0 and 120.2 MHz before the NV change and 124.3, 113.7 and 109.7 MHz after it. The NV
change makes the lane smaller (10,220 to 10,084 LUT4) and none of its
limiting paths runs through NV or the statistics word. They all run inside
the state decoder (leading-zero count, take, credit, taker reset) and the
encoder, so the spread is that of the placement of the codec, which the
change reshuffles.

With the stream input buffer every limiting path left the codec. Before
it, seed 1 ran through the encoder's loop via the lane's write grant and
seeds 2 and 3 from the decoder's stream registers through `take` into
`takers`:

    u_encoder.unsent -> grant_write -> u_encoder.unsent   8.73 ns (seed 1)
    u_decoder.bits[3] -> u_decoder.takers (LSR)           8.50 ns (seed 2)

With the buffer all three seeds were limited by change detection's
threshold unit (8.09 to 8.19 ns, `stored_bin` or `match_last` into the bin
memory's write data). None of these paths touches the stream input, and
nextpnr does not time ports out of context, so most of that step is the
placement moving with the netlist. With the decoder's look-ahead change
the limits are the noise statistics (seed 1, `candidate_v` to `reference`,
7.95 ns) and the encoder (seeds 2 and 3, `load_has` to `takers` and
`read_at` to `unsent`, 7.79 and 8.09 ns).

The path from `s_data` to `s_ready` cannot show in these reports, because
the ports are not timed. `timing.sh` therefore lists the input ports in
the combinational fan-in of `s_ready` after elaboration (`ready_inputs.txt`)
and fails when there is one. On the sources before the buffer it lists
`dma_up`, `frame_size_write`, `cam_lost`, `stream_in_reset`, `s_data`,
`s_valid` and `rst`, and afterwards none.

The state decoder alone (`synth_ecp5 -top state_decoder`, then nextpnr
with the options above at 120 MHz, seeds 1 to 3 side by side) gave these
figures before and after the look-ahead change:

| Decoder sources | Seed 1 | Seed 2 | Seed 3 | LUT4 | Worst path |
| --- | --- | --- | --- | --- | --- |
| before | 126.6 | 130.2 | 134.9 | 2,919 | `width` to `rec_ready`, `bits[3]` to `in_second`, `bits[3]` to `takers` |
| after | 133.6 | 137.9 | 131.9 | 3,122 | `in_take` to `in_shift`, `head_zeros` to `reach` (seeds 2 and 3) |

The MAC figures were taken after the dual-clock FIFO's Gray decode got a
register stage; before it the eth clock reached 160.3, 164.9 and 156.6 MHz.

The MAC row was taken again after the payload FIFOs began to take their
lane's reset (with the lane-reset inputs tied low in the unit run). Before
that change the same script gave 164.3 / 166.6 / 168.0 MHz on the eth
clock, so the new reset logic is not on the limiting paths, which run from
the block RAM output into the read register and through the payload pick.

The SDRAM channel figures were taken after the changes below, with
`SEED=1`, `2` and `3` run side by side, each nextpnr on one thread
(`timing.sh` now writes each seed to its own folder). The same script on
the sources before the changes, with the same tools, gave the first row.

| Channel sources | sdram MHz, seeds 1 / 2 / 3 | lane MHz, seeds 1 / 2 / 3 | LUT4 | Carry | FF |
| --- | --- | --- | --- | --- | --- |
| before | 172.1 / 168.0 / 172.7 | 171.3 / 178.5 / 177.6 | 1,054 | 259 | 1,116 |
| after | 180.1 / 166.9 / 167.9 | 251.4 / 257.5 / 256.7 | 1,074 | 273 | 1,158 |

The changes, each against a path from the reports:

- The dual-clock FIFO's full flag is registered, worked out a clock
  early by comparing the next write pointer's Gray code with the
  synchronized read pointer's, top two bits inverted. `wr_ready` is now
  that flop and the reset terms, which takes the FIFO's subtract and
  compare off the lane's read-ahead logic. The read side's "memory holds
  words" flag is registered the same way, so the block RAM's read enable
  no longer waits on a pointer compare. Both flags equal the old
  compares in every clock. Each side also keeps the Gray code of its
  pointer plus one in a register, so no increment sits in front of the
  compares. A temporal induction proof with yosys (`sat -tempinduct`
  after `async2sync` and `clk2fflogic`, both clocks free, depths 4 and
  16, starting from the reset state) showed that both flags and the Gray
  registers match their definitions in every reachable state. The same
  proof found a counterexample in each of three altered versions. The
  proof was run by hand, and its script is not kept in the repository.
- The synchronized lane reset gets one more register, duplicated for
  the DMA and the engine. The full-chip path from the synchronizer into
  the engine's planning was mostly routing, from one flop that drove 84
  cells of both units in the synthesized netlist.
- The DMA decodes the head command's kind when it loads it, which takes
  the op and count compares off the accept logic (seed 3's limit before).
- The engine registers its plan one-hot by kind, so a planned command
  is applied from one flop and the kill, and the ACTIVE row is chosen by
  the transfer rather than through the bank's want bit.
- `dma_up` leaves the DMA from a flop, one lane clock later on the rise.

The lane clock gains 44% to 47%. The SDRAM clock meets its aim on
seed 1 and not on the others, because on every seed its limit is now
the block RAM read described under the misses: 5.55, 5.99 and 5.95 ns,
of which 1.29, 1.73 and 1.69 ns are routing from the RAM row to the
head register.

The SDRAM row of the first table was taken again on the sources after
6228afa (reset bridges and synchronizers kept apart), on which the
channel has 63 more flip-flops. The same script gives 168.4 / 171.8 / 172.1
MHz, and seeds 4 to 6 give 169.5 / 175.7 / 170.8 MHz. Every one of the six
is limited by the same path, for example on seed 1:

    clk-to-q  4.26  4.26 Source u_dma.u_write_fifo.mem.0.0.DOB15
     routing  1.67  5.94 Net u_dma.wf_out[15] (42,22) -> (42,4)
       setup  0.00  5.94 Source u_dma.wf_data_TRELLIS_FF_Q_15.M

Two prefetch stages were then tried in the write FIFO and not kept. Each
read the RAM through registers without an enable into a LUT RAM buffer
that the head register reads, one register with a four-word buffer and
two registers with an eight-word buffer. The placer put the first
register among the channel's logic again, in free flip-flop sites of
unrelated slices, 16 to 19 rows from the RAM row:

| Write FIFO read side | sdram MHz, seeds 1 / 2 / 3 | seeds 4 / 5 / 6 | limit |
| --- | --- | --- | --- |
| RAM into the head register (kept) | 168.4 / 171.8 / 172.1 | 169.5 / 175.7 / 170.8 | RAM to head register, 1.43 to 1.67 ns routing |
| one register, four-word buffer | 175.8 / 172.1 / 169.3 | not run | RAM to register, 1.43 to 1.64 ns routing |
| two registers, eight-word buffer | 170.2 / 189.1 / 174.1 | 166.7 / 171.8 / 167.8 | RAM to first register, 1.48 to 1.74 ns routing, except seed 2 (engine's write start into the DMA's go logic, 5.29 ns) |

The one pass in fifteen placements came from a placement, not from the
change, so the FIFO was left as it was. A test design with one DP16KD
feeding a register, run through the same nextpnr, shows 4.26 ns from
the clock to the RAM output without the output register and 0.72 ns with
it (`REGMODE_B = "OUTREG"`).

## Misses

- The SDRAM clock reaches 168.4 / 171.8 / 172.1 MHz on seeds 1 to 3
  against its 177 MHz aim, still 26% above 133.33 MHz. On every seed the
  limit is the write FIFO's block RAM, mapped without its output register
  (4.26 ns clock to data), into the DMA's head register, with 1.4 to
  1.7 ns of routing from the RAM row. Stage registers after the RAM did
  not help (table above), because the placer does not keep them near the
  RAM. The RAM's output register (0.72 ns) needs an instantiated DP16KD,
  which the synthesis flow (no DP16KD declaration with parameters for
  `read_slang`), the top-level four-state run (no DP16KD model) and the
  netlist run (no output register in its model) cannot take yet. A region
  that keeps the channel next to its RAM row could also close the path,
  but it was not tried.
  Next in line, seen on seed 2 of the two-register trial at 189.1 MHz, is
  a path from the engine's planning through its write start into the
  DMA's go logic.
- The MAC's eth clock meets 166 MHz on all three seeds with less than
  1% to spare on seeds 2 and 3.
- The clock and reset unit alone shows hold violations of up to 0.35 ns,
  because out of context the PLL outputs run on local wiring with about
  1 ns of skew. The full-chip placement has none, so `ooc.sh` is not in
  the check set.
- The lane meets 120 MHz on seeds 1 to 3 with 3.0% to 7.0% to spare.
  The step from the buffer is mostly placement, so other seeds may still
  miss. Seeds 4 to 6 were not run on these sources.
- Several units were timed on one seed only.
