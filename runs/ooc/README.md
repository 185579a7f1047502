# Units timed alone

Each unit was synthesized alone with `synth_ecp5` and placed and routed
out of context with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context`, aiming about a third above its clock. The figures are
after routing. The scripts are the `timing.sh` of each test folder.

| Unit | Script | Clock (aim) | Fmax, seeds 1 / 2 / 3 | LUT4 | FF | EBR | Mult |
| --- | --- | --- | --- | --- | --- | --- | --- |
| receiver | `tests/rx/timing.sh` | camera (100), lane (120) | 140.8 / - / -, 158.3 / - / - | 489 + 114 carry | 443 | 2 | 0 |
| SDRAM channel | `tests/sdram/timing.sh` | sdram (177), lane (120) | 180.1 / 166.9 / 167.9, 251.4 / 257.5 / 256.7 | 1,074 + 273 carry | 1,158 | 6 | 0 |
| MAC | `tests/mac/timing.sh` | eth (166), lane (120), rx (166) | 170.1 / 166.8 / 166.7, 149.5 / 150.4 / 145.3, 226.7 / 246.3 / 191.1 | 1,790 | 2,142 | 4 | 0 |
| register file | `tests/spi/timing.sh` | lane (120) | 189.5 / - / - | 1,571 | 790 | 0 | 0 |
| change detection | `tests/detect/timing.sh` | lane (120) | 132.4 / - / - | 2,078 + 647 carry | 2,643 | 9 | 6 |
| lane, quad720 | `tests/lane/timing.sh` | lane (120) | 117.0 / 122.9 / 123.8 | 10,192 + 1,638 carry | 8,703 | 34 | 13 |
| clock and reset unit | `tests/top_io/ooc.sh` | lane (120) | 343.8 / - / - | 239 | 198 | 0 | 0 |

The lane row comes from `SEED="1 2 3" tests/lane/timing.sh full`, one
synthesis and three placements side by side. Its units, from the run that
keeps the hierarchy (`units.txt`):

| Lane unit | LUT4 | FF | Carry | EBR | Mult |
| --- | --- | --- | --- | --- | --- |
| lane (own logic and memories) | 2,606 | 2,120 | 346 | 24 | 0 |
| mixture | 857 | 1,080 | 210 | 0 | 6 |
| lane_flag | 77 | 97 | 19 | 0 | 1 |
| coded_length | 370 | 460 | 132 | 0 | 0 |
| state_decoder | 3,662 | 1,151 | 138 | 0 | 0 |
| state_encoder | 2,140 | 1,437 | 158 | 1 | 0 |
| detect | 2,766 | 2,655 | 647 | 9 | 6 |
| total | 12,478 | 9,000 | 1,650 | 34 | 13 |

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

The last two rows come from the same script with `SEED="1 2 3"`. Seeds 4
to 6, placed by hand on the same netlists, gave 121.3, 127.0 and 120.2 MHz
before the NV change and 124.3, 113.7 and 109.7 MHz after it. The NV
change makes the lane smaller (10,220 to 10,084 LUT4) and none of its
limiting paths runs through NV or the statistics word. They all run inside
the state decoder (leading-zero count, take, credit, taker reset) and the
encoder, so the spread is that of the placement of the codec, which the
change reshuffles.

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

## Misses

- The SDRAM clock reaches 166.9 and 167.9 MHz on seeds 2 and 3 against
  its 177 MHz aim, still 25% above 133.33 MHz. On every seed the limit is
  the write FIFO's block RAM, mapped without its output register (4.26 ns
  clock to data), into the DMA's head register. The placer puts the
  channel's logic 11 to 19 rows from the RAM row, 1.3 to 1.7 ns of
  routing. A stage register right after the RAM was tried and did not
  help, because it was placed next to the head register too, and the
  channel reached 168.5 / 164.4 / 162.9 MHz with it. Only the RAM's own output register,
  which yosys does not infer for ECP5, or a region that keeps the channel
  next to its RAM row can close this path. Next in line, seen on one
  intermediate run at 168.0 MHz, is the engine's choice of the bank to
  precharge, seven logic steps from the transfers' bank registers.
- The MAC's eth clock meets 166 MHz on all three seeds with less than
  1% to spare on seeds 2 and 3.
- The clock and reset unit alone shows hold violations of up to 0.35 ns,
  because out of context the PLL outputs run on local wiring with about
  1 ns of skew. The full-chip placement has none, so `ooc.sh` is not in
  the check set.
- The lane misses 120 MHz on seed 1 (117.0 MHz), 30% above 90 MHz. Its
  limiting path runs inside the state decoder, from the word count
  through `rd_ready` to the prefetch push. Seed 2 is limited in the
  decoder too, at 122.9 MHz.
- Several units were timed on one seed only.
