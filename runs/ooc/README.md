# Units timed alone

Each unit was synthesized alone with `synth_ecp5` and placed and routed
out of context with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context`, aiming about a third above its clock. The figures are
after routing. The scripts are the `timing.sh` of each test folder.

| Unit | Script | Clock (aim) | Fmax, seeds 1 / 2 / 3 | LUT4 | FF | EBR | Mult |
| --- | --- | --- | --- | --- | --- | --- | --- |
| receiver | `tests/rx/timing.sh` | camera (100), lane (120) | 140.8 / - / -, 158.3 / - / - | 489 + 114 carry | 443 | 2 | 0 |
| SDRAM channel | `tests/sdram/timing.sh` | sdram (177), lane (120) | 173.5 / 175.7 / 168.2, 170.3 / 189.2 / 185.3 | 1,077 + 263 carry | 1,110 | 6 | 0 |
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

The MAC figures were taken after the dual-clock FIFO's Gray decode got a
register stage; before it the eth clock reached 160.3, 164.9 and 156.6 MHz.

The MAC row was taken again after the payload FIFOs began to take their
lane's reset (with the lane-reset inputs tied low in the unit run). Before
that change the same script gave 164.3 / 166.6 / 168.0 MHz on the eth
clock, so the new reset logic is not on the limiting paths, which run from
the block RAM output into the read register and through the payload pick.

## Misses

- The SDRAM clock reaches 168 to 176 MHz against its 177 MHz aim, which
  is still 26% above 133.33 MHz. Every seed's limiting path starts at the
  write FIFO's block RAM, read without an output register, and ends at
  the DMA's head register. A register stage on that read is the fix.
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
