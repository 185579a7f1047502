# quad720 place and route

The latest runs come first. Every run below used nextpnr-ecp5 0.11.1 with
`--85k --package CABGA756 --speed 8`, `constraints/board.lpf`, one thread
and no option that lets a timing failure through.

## Commit bf853b7: shell sites from the floorplan

The RTL is that of 940921d, so the netlists are those of the previous
round (79,770 TRELLIS_COMB after packing, 95.4%). This round changes only
where the shell's sites come from: a free quad720 run that keeps each
shell unit to a region of `constraints/shell_floorplan.json`
(`scripts/flow/floorplan.py`, `doc/top.rst`, Floorplan). It ran in two
steps. The free runs of step 1 also wrote the shell's sites once placement
had ended (a pre-route script outside the tree), so that step 2 could
start before step 1 had routed.

Step 1, the floorplan. Each try is a free run of `pnr.sh` with
`SHELL_SITES=` and the floorplan named:

| Try | Regions | Runs | Outcome |
| --- | --- | --- | --- |
| 1 | those of tries 2 and 3, without grouping | quad720 and dual1080, seeds 1 and 2, both region sets | no legal site for a register file LUT whose flip-flop is a receiver's (a packed pair across two regions); the script now moves such pairs and carry chains into one region |
| 2 "tight" | SDRAM 14 columns, MAC X 100 to 125, Y 40 to 64, receivers Y 1 to 12 | quad720 and dual1080, seeds 1 and 2 | all four: no legal site for a MAC FIFO flip-flop |
| 3 "generous" | SDRAM 18 columns, MAC X 96 to 125, Y 36 to 68 | quad720 seeds 1 to 3, dual1080 seeds 1 and 2 | quad720: all three the same failure; dual1080 placed, stopped unfinished |
| 4 (V, committed) | receivers X 18 to 110, Y 1 to 24; SDRAM 40 columns a side; MAC X 84 to 125, Y 28 to 72; register file X 10 to 116, Y 72 to 94 | quad720 seed 1, dual1080 seed 1 | both routed (below) |
| 5 (W) | as V without SDRAM regions | quad720 seed 1, dual1080 seed 1 | stopped after placement: SDRAM clock estimate 86.36 MHz (V: 132.22) |

| Free with floorplan V, seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| quad720 heap 1 | 95.60 | 160.88 | 158.53 | 213.49 | 98.8 to 127.6 | 0 | 2,639 s | meets every clock |
| dual1080 heap 1 | **77.69** | 162.31 | 151.91 | 209.34 | 98.1 to 123.2 | 0 | 3,844 s | fails the lane clock |

`shell_sites.py` took the 27,989 shell cells of quad720 seed 1 into
`constraints/shell_sites.json` (`placement_bf853b7_free_seed1.png`). The
same run repeated with the committed `pnr.sh`, `floorplan.py` (before
two input checks were added to its reader and to its check mode, which
do not touch placement) and floorplan file met every clock with the same
figures, and `shell_sites.py` wrote a byte-identical file from it.
`floorplan.py` as a check on that run:

    floorplan check: 28 of 27989 shell cells outside their region
      u_shell.g_rx[0].u_rx.rx_arst_LUT4_Z at X58/Y33/SLICED.K0, outside region receivers
      ...
      u_shell.g_rx_errors[1].failed_end_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z at X46/Y59/SLICED.K0, outside region registers

Step 2 placed both images with every shell cell bound to those sites
(`pnr.sh` as committed in bf853b7 but for the report after a free run;
the path of a locked run is the same). The lock bound all 27,989 cells in
every run and took no flip-flop off its LUT in quad720 (four in
dual1080).

| Locked, seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| heap 1 | 94.30 | 167.53 | 158.53 | 217.01 | 98.9 to 125.0 | 0 | 5,172 s | meets every clock |
| heap 2 | 93.01 | 159.11 | 158.73 | 220.36 | 103.2 to 121.1 | 0 | 3,577 s | meets every clock |
| heap 3 | 93.78 | 168.86 | 159.85 | 218.10 | 100.1 to 125.5 | 0 | 3,465 s | meets every clock |
| heap 4 | 93.10 | 167.45 | 158.33 | 226.65 | 101.5 to 125.0 | 0 | 4,465 s | meets every clock |

Before this round (940921d, sites from the run placed freely) only seed 1
met every clock, with the lane at 84.96 to 90.73 MHz; now all four do,
lane 93.01 to 94.30 MHz, and the SDRAM clock rose from about 140 to 159
to 169 MHz. The committed seed 4 and three others meet every clock, so
quad720 meets the release rule. The worst lane path on seed 4 now runs
from the register file at the bottom into lane 0 at the top:

    clk_lane -> clk_lane: 10.74 ns, 8 logic levels, u_shell.u_regs.frame_size_write_TRELLIS_FF_Q_3 -> g_quad.g_lane[0]
        from u_shell.u_regs.frame_size_write_TRELLIS_FF_Q_3
        to   g_quad.g_lane[0].u_lane.last_line_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_Q

`site_check.py` finds the 27,989 shell cells on the same sites in locked
quad720 and dual1080 of each seed 1 to 4, and between the free run that
gave the sites and locked dual1080 seed 4:

    shell sites equal: 27989 shell cells, each of the same type at the same site

`placement_bf853b7_seed4.png` shows locked seed 4.

## Commit 940921d: shell held to the committed sites

This round places the shell once and holds both images to it. It ran in
two steps, with `scripts/flow/pnr.sh` as committed in 445df8b (boundary
buffers before packing in every run, the lock when a sites file exists).

Step 1 placed quad720 freely (`SHELL_SITES=`) on 284db72, whose quad720
netlist is that of 940921d (the one RTL change between them is in the
right lane of a pair). After packing it holds 79,770 TRELLIS_COMB (95.4%),
46,716 flip-flops and 196 of 208 DP16KD, with 56 boundary buffer LUTs.

| Free, seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| heap 1 | 98.20 | 154.58 | 150.53 | 195.92 | 112.3 to 124.2 | 0 | 3,658 s | meets every clock |
| heap 2 | 92.06 | 140.79 | 155.06 | 189.32 | 119.7 to 126.1 | 0 | 2,555 s | meets every clock |
| heap 3 | 100.93 | 141.00 | 136.48 | 209.29 | 115.2 to 120.5 | 0 | 2,864 s | meets every clock |
| heap 4 | 97.13 | 155.40 | 146.41 | 197.47 | 109.6 to 120.7 | 0 | 3,004 s | meets every clock |

Seed 2 finished first and met every clock, so `shell_sites.py` took the
27,989 shell cells of that run into `constraints/shell_sites.json`
(`placement_284db72_seed2.png`).

Step 2 placed both images on 940921d with every shell cell bound to
those sites. The lock bound all 27,989 cells in every run and took no
flip-flop off its LUT in quad720.

| Locked, seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| heap 1 | 90.73 | 139.72 | 145.52 | 205.85 | 116.6 to 127.8 | 0 | 4,650 s | meets every clock |
| heap 2 | **84.96** | 139.68 | 128.55 | 201.98 | 118.1 to 126.4 | 0 | 6,102 s | fails the lane clock |
| heap 3 | **88.76** | 140.79 | 160.21 | 206.31 | 116.9 to 127.9 | 0 | 5,385 s | fails the lane clock |
| heap 4 | **89.19** | 140.90 | 159.13 | 198.89 | 119.0 to 124.1 | 0 | 7,187 s | fails the lane clock |

With the shell held, only seed 1 meets every clock, and the committed
seed 4 misses the lane clock by 0.9 MHz, so this commit does not meet the
release rule. Every freely placed seed met it. The held shell puts the
MAC, the register file and receivers 1 and 3 in the middle of the device,
where the free run had them, and the lanes can no longer push them aside.
The lane paths that fail are long routes inside one lane, about 7.6 of
11.2 ns routing on seed 4:

    clk_lane -> clk_lane: 11.21 ns, 2 logic levels, g_quad.g_lane[1] -> g_quad.g_lane[1]
        from g_quad.g_lane[1].u_lane.u_detect.u_noise.selected_count_TRELLIS_FF_Q_6
        to   g_quad.g_lane[1].u_lane.u_detect.u_nv.shifted_TRELLIS_FF_Q_42

Seed 2 fails in the threshold unit's bin RAM (`match_older` into
`u_bins`, 9.3 ns of routing between Y 42 and Y 82), seed 3 again in the
noise unit. The SDRAM clock keeps about 7 MHz of margin in every run,
limited by the write FIFO RAM into the DMA head register as before.
Routing took 75 to 120 minutes a seed with the shell held, against 43 to
61 placed freely, with eight runs and CI sharing the machine.

`site_check.py` finds the 27,989 shell cells on the same sites in locked
quad720 and dual1080 of seeds 2, 3 and 4, in locked quad720 seed 1 and in
the free seed 2 that gave the sites, and fails on a copy of dual1080 seed 4 with `u_shell.boundary_gnd`
moved one tile:

    shell sites equal: 27989 shell cells, each of the same type at the same site
    shell sites differ: 1 differences, the first 1:
      u_shell.boundary_gnd: at X81/Y37/SLICEA.K0 against X82/Y37/SLICEA.K0

`placement_940921d_seed4.png` shows locked seed 4.

## Commit d95200a: graded variance step

Four heap seeds on d95200a, which adds to 85df126 the pair's shared
decisions (not in this image), the encoder clock bound and the graded
variance step (six limit compares a component, and its up-limit table in
6 EBR a lane). After packing it holds 79,334 TRELLIS_COMB (94.9%), 46,596
flip-flops and 196 of 208 DP16KD.

| Placer, seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| heap 1 | 93.52 | 145.20 | 162.07 | 192.64 | 109.6 to 126.8 | 0 | 4,775 s | meets every clock |
| heap 2 | 96.29 | 155.01 | 150.24 | 199.52 | 109.5 to 122.2 | 0 | 4,830 s | meets every clock |
| heap 3 | 96.18 | **121.49** | 163.69 | 195.96 | 109.6 to 115.3 | 0 | 5,016 s | fails the SDRAM clock |
| heap 4 | 92.75 | 143.23 | 148.21 | 208.12 | 114.7 to 122.4 | 0 | 4,614 s | meets every clock |

The committed seed 4 and seeds 1 and 2 meet every clock, so this commit
meets the release rule too. Seed 3 misses the SDRAM clock on the write
FIFO's block RAM into the DMA's head register, the path that also limits
the channel out of context (`runs/ooc`), here with 3.9 ns of routing:

    clk_sdram -> clk_sdram: 8.23 ns, 0 logic levels, u_shell.g_sdram[0].u_channel -> u_shell.g_sdram[0].u_channel
        from u_shell.g_sdram[0].u_channel.u_dma.u_write_fifo.mem.0.1
        to   u_shell.g_sdram[0].u_channel.u_dma.wf_data_TRELLIS_FF_Q_26

The other SDRAM worst paths end in the Gray-coded word counter, whose
enable is registered since 6373a17, and the lane clock is limited by the
read FIFO's block RAM into the decoder's prefetch buffer, by `dma_up` into
the lane's stream event queue and by the noise unit's selected count into
the NV divider. Routing took about 40 minutes a seed at this fill, against
about 15 on 85df126, with eight runs sharing the machine.
`placement_d95200a_seed4.png` shows seed 4.

## Commit 85df126: stream ready from a register

Four heap seeds on 85df126, which adds to 6228afa the lane's two-entry
input buffer (its stream ready is now a flop), the DROPPED counters, the
register file's settings copy, the registered MAC FIFO output, the same-bank
assertion (simulation only) and the shell synthesized on its own. After
packing it holds 76,777 TRELLIS_COMB (91.8%), 45,160 flip-flops and 172
DP16KD.

| Placer, seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| heap 1 | 94.46 | 155.47 | 137.34 | 198.02 | 108.8 to 121.4 | 0 | 3,282 s | meets every clock |
| heap 2 | 99.37 | 138.81 | 152.39 | 208.33 | 102.7 to 126.5 | 0 | 2,683 s | meets every clock |
| heap 3 | 93.99 | 154.42 | 141.64 | 199.60 | 111.2 to 124.6 | 0 | 3,105 s | meets every clock |
| heap 4 | 93.82 | 139.86 | 156.10 | 195.50 | 116.0 to 117.8 | 0 | 2,735 s | meets every clock |

Every seed meets every clock with no hold violation, against two of four
on 6228afa. The loop through the register slice is gone from the reports.
The lane clock is now limited on three seeds by the read FIFO's block RAM
in the SDRAM channel, read on the lane side into the decoder's prefetch
buffer, which sits in the lane across the device:

    clk_lane -> clk_lane: 10.66 ns, 6 logic levels, u_shell.g_sdram[0].u_channel -> g_quad.g_lane[0]
        from u_shell.g_sdram[0].u_channel.u_dma.u_read_fifo.mem.0.2
        to   g_quad.g_lane[0].u_lane.u_decoder.u_prefetch.mem.0.8$DPRAM_COMB1

`placement_85df126_seed4.png` shows seed 4. The four runs ran side by
side with other jobs on the machine, so the run times are not comparable
with the earlier tables.

## Commit 6228afa: reset bridges kept apart

The same eight runs on 6228afa, whose only change to the netlist is that
reset bridges and synchronizers are no longer merged (44,610 flip-flops
after packing against 44,226, and 76,052 TRELLIS_COMB):

| Placer, seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| static 1 | **80.52** | **126.92** | 148.19 | 199.08 | 108.3 to 119.4 | 0 | 4,549 s | fails the lane and SDRAM clocks |
| static 2 | **87.57** | 143.33 | 163.59 | 175.84 | 109.0 to 119.3 | 0 | 3,914 s | fails the lane clock |
| static 3 | **89.06** | 150.42 | 137.61 | 202.63 | 113.2 to 121.0 | 0 | 3,820 s | fails the lane clock |
| static 4 | 92.65 | 147.12 | 151.61 | 189.65 | 106.6 to 114.0 | 0 | 4,186 s | meets every clock |
| heap 1 | **87.42** | 134.03 | 125.82 | 169.29 | 111.8 to 122.9 | 0 | 5,626 s | fails the lane clock |
| heap 2 | 91.49 | 138.26 | 134.50 | 174.06 | 115.7 to 124.2 | 0 | 5,396 s | meets every clock |
| heap 4 | 90.57 | 136.35 | 134.35 | 169.43 | 107.4 to 119.2 | 0 | 5,228 s | meets every clock |
| heap 3 | **88.72** | 141.78 | 140.57 | 220.31 | 108.5 to 119.0 | 0 | 4,144 s | fails the lane clock |

With the heap placer seeds 2 and 4 meet every clock, so the committed
seed and one other close on this commit too, and with the static placer
seed 4. `placement_6228afa_seed4.png` shows the static seed 4 placement.

The SDRAM clock gains on the seeds that failed it before (126.6 to 143.3
and 132.2 to 150.4 MHz on static seeds 2 and 3), and its worst paths no
longer start at a shared reset flop. The lane clock is now the limit, and
every lane miss is the same loop through the receiver-to-lane register
slice and the lane's stream ready:

    clk_lane -> clk_lane: 12.42 ns, 9 logic levels
        from u_shell.g_stream[3].u_slice.out_data
        to   u_shell.g_stream[3].u_slice.out_valid
    clk_lane -> clk_lane: 11.27 ns, 7 logic levels
        from u_shell.g_rx[3].u_rx.lane_rst_line
        to   u_shell.g_stream[3].u_slice.spare_data

The slice registers the word it offers, but the lane decides its ready
from that word (line start, line end, frame start) and the slice uses the
ready in the same clock for its own registers. The fix is to let the lane
take any word into a register of its own and decide a clock later, so
that its ready depends only on its own state. It was not made in this
round.

Not checked in these runs: the dual1080 image (not built), and the SDRAM
and RGMII pad timing, which nextpnr does not model (see the hand budget
in `doc/sdram.rst`).

## Commit 2c5c2fd: four seeds, two placers

The netlist of commit 2c5c2fd (`scripts/flow/synth.sh quad720`) was
placed and routed on seeds 1 to 4 with the static placer, then the
default, and with the heap placer, eight nextpnr processes side by side on
a shared machine. With the script as it is now, the same runs are

    PNR_PLACER=static scripts/flow/pnr.sh quad720 N
    scripts/flow/pnr.sh quad720 N

These runs made heap the default placer and seed 4 the committed seed.

Synthesis gave 70,115 LUT sites (83.8%), 44,770 flip-flops, 172 block
RAMs and 52 multipliers, the lanes 13,947 to 14,014 LUT sites each. After
packing nextpnr counts 76,085 TRELLIS_COMB (91.0%), 757 fewer than the
first run, mostly because the lane RAMs lost their read-during-write
bypass. Every one of the eight placements converged.

| Placer, seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| static 1 | **87.94** | 134.10 | 136.00 | 209.51 | 112.5 to 125.1 | 0 | 3,598 s | fails the lane clock |
| static 2 | 96.14 | **126.61** | 145.22 | 225.68 | 116.9 to 126.0 | 0 | 3,630 s | fails the SDRAM clock |
| static 3 | 93.01 | **132.24** | 149.68 | 223.11 | 114.5 to 122.8 | 0 | 3,778 s | fails the SDRAM clock |
| static 4 | 97.31 | 133.67 | 145.24 | 211.24 | 109.4 to 119.8 | 0 | 3,520 s | meets every clock |
| heap 1 | **89.64** | 136.82 | 149.99 | 172.03 | 120.8 to 131.7 | 0 | 6,403 s | fails the lane clock |
| heap 2 | 93.10 | 135.12 | 146.48 | 203.21 | 117.4 to 126.0 | 0 | 4,080 s | meets every clock |
| heap 3 | 95.25 | 136.65 | 138.06 | 180.25 | 118.5 to 124.8 | 0 | 6,486 s | meets every clock |
| heap 4 | 95.28 | 151.49 | 129.72 | 211.73 | 113.4 to 125.6 | 0 | 3,743 s | meets every clock |

With the heap placer seeds 2, 3 and 4 meet every clock, hold included,
and seed 1 misses the lane clock by 0.4%. With the static placer only
seed 4 meets every clock. Every routed design's bitstream packs. The heap
runs took longer (3,743 to 6,486 s against 3,520 to 3,778 s), partly
because the machine was busier when they routed. `placement_2c5c2fd_seed4.png` shows the static seed 4
placement.

The SDRAM clock misses of seeds 2 and 3 start at a reset flop on the
read side of the DMA's command FIFO and end at the block RAM of another
FIFO of the same channel:

    clk_sdram -> clk_sdram: 7.90 ns, 2 logic levels
        from u_shell.g_sdram[0].u_channel.u_dma.u_cmd_fifo.u_wr_down_r.meta
        to   u_shell.g_sdram[0].u_channel.u_dma.u_write_fifo.mem.0.0
    clk_sdram -> clk_sdram: 7.56 ns, 2 logic levels
        from u_shell.g_sdram[0].u_channel.u_dma.u_cmd_fifo.rd_rst
        to   u_shell.g_sdram[0].u_channel.u_dma.u_read_fifo.mem.0.1

yosys had merged the reset bridges and synchronizers of every FIFO that
shares the SDRAM clock and the channel reset into one set of flops, which
then drove the read enables of all of them across the channel. Commit
6228afa keeps each bridge and synchronizer apart.

The lane miss of static seed 1 runs from the register slice between a
receiver and its lane, through the lane's stream ready, which depends on
the offered word, back into the slice's spare register:

    clk_lane -> clk_lane: 11.37 ns, 9 logic levels
        from u_shell.g_stream[3].u_slice.out_valid
        to   u_shell.g_stream[3].u_slice.spare_data

It is not fixed. The lane's stream ready has to come from a flop for the
slice to cut this loop. The lane's limit on the passing seeds is reset
fan-out (seed 4, 10.28 ns from the lane's reset bridge in the clock and
reset unit into the read FIFO's block RAM) or the noise divider (heap
seed 4, 10.49 ns).

For comparison, the netlist of commit 5928c1f placed with the heap
placer reached 93.61 MHz (lane) and 119.39 MHz (SDRAM) on seed 2 in
5,789 s, and 88.87 and 103.35 MHz on seed 1 in 4,691 s, while the static
placer on seed 3 was still in its analytic placement after 1,686
iterations (about 40 minutes, the overlap penalty rising) and was
stopped. The SDRAM channel and DMA changes of 2c5c2fd account for the
SDRAM clock's step from 103 to 120 MHz to 126 to 151 MHz.

## First full place and route

The whole quad720 image (four lanes, the shell, the clock, reset and I/O
layer, every board port on its pin) was synthesized with `synth_ecp5` and
placed and routed once at full size with nextpnr-ecp5 0.11.1:

    make pnr IMAGE=quad720 SEED=1
    # nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --placer static
    #     --lpf constraints/board.lpf --json ... --report report.json

The run was made on the integration sources before they were committed.
The committed sources differ from it in the lane (the dual1080 pair
parameters, the codec's last timing edits, behaviour unchanged in
quad720) and in the forwarded SDRAM clock phase, now 126 degrees as the
I/O budget recommends instead of 180. The figures below are the first
full placement, not a figure of the committed tree.

### Result

The run took 3,856 s on one core, of which 898 s were the simulated
annealing that refines the analytic placement and most of the rest was
routing. Every clock
but the SDRAM clock meets its frequency, and there is no hold violation.
The bitstream packs.

| Clock | Target MHz | Achieved MHz | Placer estimate MHz |
| --- | --- | --- | --- |
| lane | 90.00 | 92.19 | 74.09 |
| sdram | 133.33 | **110.07, fails** | 83.61 |
| eth | 125.00 | 153.14 | 106.25 |
| rx | 125.00 | 225.33 | 201.65 |
| camera 0 to 3 | 74.25 | 117.58 to 129.15 | 126.41 to 136.11 |

| Resource | Used | Device | Share |
| --- | --- | --- | --- |
| logic cells (TRELLIS_COMB) | 76,842 | 83,640 | 92% |
| flip-flops | 45,126 | 83,640 | 54% |
| block RAM (DP16KD) | 171 | 208 | 82% |
| multipliers (MULT18X18D) | 52 | 156 | 33% |
| I/O buffers | 318 | 365 | 87% |
| PLLs | 3 | 4 | |

Per unit, from synthesis (LUT sites count 2 per carry cell and 6 per
LUT-RAM cell):

| Unit | LUT4 | Carry | FF | EBR | Mult | LUT sites |
| --- | --- | --- | --- | --- | --- | --- |
| lane, each of 4 | 10,033 to 10,114 | 1,660 to 1,665 | 8,558 to 8,672 | 34 | 13 | 14,223 to 14,314 |
| SDRAM channel, each of 4 | 1,041 to 1,043 | 263 | 1,116 | 6 | 0 | 1,621 to 1,623 |
| receiver, each of 4 | 415 to 417 | 114 | 493 | 2 | 0 | 643 to 645 |
| MAC | 1,738 | 254 | 2,135 | 4 | 0 | 2,246 |
| register file | 1,557 | 29 | 790 | 0 | 0 | 1,615 |
| shell glue | 625 | 64 | 992 | 0 | 0 | 753 |
| clocks, resets, I/O cells | 167 | 5 | 742 | 0 | 0 | 177 |

`placement_seed1.png` shows where each unit landed: the lanes fill the
four quarters, the SDRAM channels sit at the left and right edges next to
their banks, and the MAC and register file in the centre.

### Worst paths (from the report)

    clk_sdram -> clk_sdram: 9.09 ns, 6 logic levels
        from u_shell.g_sdram[3].u_channel.u_lane_sync.meta
        to   u_shell.g_sdram[3].u_channel.u_ctrl.can_read ...
    clk_lane -> clk_lane: 10.85 ns, 17 logic levels
        from u_shell.g_sdram[1].u_channel.u_dma.u_cmd_fifo.wr_bin
        to   g_quad.g_lane[1].u_lane.reads_outstanding
    clk_eth -> clk_eth: 6.53 ns, 0 logic levels
        from u_shell.u_mac.g_lane[0].u_fifo.u_fifo.mem.0.0
        to   u_shell.u_mac.u_tx.picked_length

### What the next run changes

The SDRAM path runs from the controller's request synchronizer through
the read-start decision, six levels spread over a long route. The
controller alone reached 168 to 176 MHz out of context, so the full
device takes back about a third, as expected. The fix is to register the
read and write start decisions one clock ahead (the requests are levels,
so one clock of latency costs nothing) and to register the write FIFO's
read, which limited the controller alone.

The lane path crosses the shell boundary: the command FIFO's fill level
feeds the lane's read-ahead control through 17 levels. A registered
ready from the FIFO (a full flag computed a clock early) cuts it.

The logic cells are at 92%, so the placer has little room. The lane is
the largest unit at about 14.3k LUT sites. Nothing here was constrained
to regions yet; the shell's cell sites are to be written out and reused
once an image closes.

Not checked in this run: other seeds, the dual1080 image (not built),
and the SDRAM and RGMII pad timing, which nextpnr does not model (see the
hand budget in `doc/sdram.rst`).

## Seed 2 of a later netlist

A second run, `make pnr IMAGE=quad720 SEED=2`, on a later lane version
(70,691 LUT sites, 76,573 TRELLIS_COMB after packing, 91%), was still in
the static placer's analytic placement after 77 minutes and 3,846
iterations, with the overlap penalty still rising, and was stopped. Seed 1
had needed 774 iterations for the whole placement. At this fill the static
placer may not converge on every seed, so the next attempt should free
logic cells or try the default placer on the same netlist.
