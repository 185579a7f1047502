# Units timed alone

Each unit was synthesized alone with `synth_ecp5` and placed and routed
out of context with `nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context`, aiming about a third above its clock. The figures are
after routing. The scripts are the `timing.sh` of each test folder.

| Unit | Script | Clock (aim) | Fmax, seeds 1 / 2 / 3 | LUT4 | FF | EBR | Mult |
| --- | --- | --- | --- | --- | --- | --- | --- |
| receiver | `tests/rx/timing.sh` | camera (100), lane (120) | 140.8 / - / -, 158.3 / - / - | 489 + 114 carry | 443 | 2 | 0 |
| SDRAM channel | `tests/sdram/timing.sh` | sdram (177), lane (120) | 173.5 / 175.7 / 168.2, 170.3 / 189.2 / 185.3 | 1,077 + 263 carry | 1,110 | 6 | 0 |
| MAC | `tests/mac/timing.sh` | eth (166), lane (120), rx (166) | 167.6 / 167.9 / 159.5, 145.0 / 150.5 / 154.0, 219.2 / 200.0 / 235.3 | 1,789 | 2,049 | 4 | 0 |
| register file | `tests/spi/timing.sh` | lane (120) | 189.5 / - / - | 1,571 | 790 | 0 | 0 |
| change detection | `tests/detect/timing.sh` | lane (120) | 127.3 / - / - | 2,066 + 624 carry | 2,628 | 9 | 6 |
| clock and reset unit | `tests/top_io/ooc.sh` | lane (120) | 343.8 / - / - | 239 | 198 | 0 | 0 |

The MAC figures were taken after the dual-clock FIFO's Gray decode got a
register stage; before it the eth clock reached 160.3, 164.9 and 156.6 MHz.

## Misses

- The SDRAM clock reaches 168 to 176 MHz against its 177 MHz aim, which
  is still 26% above 133.33 MHz. Every seed's limiting path starts at the
  write FIFO's block RAM, read without an output register, and ends at
  the DMA's head register. A register stage on that read is the fix.
- The MAC's eth clock misses 166 MHz on seed 3 (159.5 MHz), 28% above
  125 MHz.
- The clock and reset unit alone shows hold violations of up to 0.35 ns,
  because out of context the PLL outputs run on local wiring with about
  1 ns of skew. The full-chip placement has none, so `ooc.sh` is not in
  the check set.
- Several units were timed on one seed only.
