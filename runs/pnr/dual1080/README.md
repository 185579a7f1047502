# dual1080 place and route

Every run used nextpnr-ecp5 0.11.1 with `--85k --package CABGA756 --speed 8`,
`constraints/board.lpf` (the same as quad720), the heap placer, one thread
and no option that lets a timing failure through, through
`scripts/flow/pnr.sh dual1080 <seed>`.
Runs before bf853b7 used the heap placer; since bf853b7 `pnr.sh` places
dual1080 with the static placer.

## Commit bf853b7: shell sites from the floorplan, and the static placer

The netlist is that of 940921d (82,637 TRELLIS_COMB after packing,
98.8%). The shell is bound to the sites of quad720 seed 1 placed with the
floorplan (`runs/pnr/quad720`); the lock bound all 27,989 cells in every
run and took four flip-flops off the LUT they were packed with.

| Locked, placer and seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| heap 1 | **74.64** | 164.58 | 151.56 | 222.12 | 98.4 to 121.0 | 0 | 2,966 s | fails the lane clock |
| heap 2 | **74.01** | 156.08 | 158.53 | 219.39 | 102.5 to 124.2 | 0 | 2,938 s | fails the lane clock |
| heap 3 | **84.48** | 160.85 | 158.63 | 222.07 | 101.3 to 125.2 | 0 | 3,101 s | fails the lane clock |
| heap 4 | **70.76** | 160.72 | 157.11 | 229.04 | 102.5 to 125.0 | 0 | 2,766 s | fails the lane clock |
| static 1 | **84.86** | 156.25 | 157.46 | 202.39 | 98.9 to 123.3 | 0 | 2,243 s | fails the lane clock |
| static 2 | 90.26 | 159.95 | 158.53 | 193.12 | 98.4 to 125.2 | 0 | 2,210 s | meets every clock |
| static 3 | 92.63 | 167.08 | 159.67 | 207.08 | 101.4 to 125.4 | 0 | 2,382 s | meets every clock |
| static 4 | **89.03** | 156.08 | 158.53 | 202.02 | 102.5 to 124.4 | 0 | 2,448 s | fails the lane clock |

With heap every seed missed the lane clock, slower than with the earlier
sites (81.02 MHz on seed 4 of 940921d). Every heap path was a channel's
`dma_up` into the right lane of a pair, about 3.7 ns of routing from the
channel at the lower right to a right lane that heap had spread over the
upper right, then seven LUTs spread over Y 16 to 59:

    clk_lane -> clk_lane: 14.13 ns, 8 logic levels, u_shell.g_sdram[3].u_channel -> g_dual.g_pair[1]
        from u_shell.g_sdram[3].u_channel.dma_up_TRELLIS_FF_Q
        to   g_dual.g_pair[1].u_pair.g_side[1].u_lane.event_ahead_TRELLIS_FF_Q

The static placer's estimate after placement was better on every seed
(lane 62.5 to 69.0 MHz against 48.8 to 64.0 with heap), so the same four
seeds ran with it. Seeds 2 and 3 meet every clock; the committed seed 4
misses the lane clock by 0.97 MHz, and seed 1 by 5.1 MHz, inside the right
lane of pair 1:

    clk_lane -> clk_lane: 11.23 ns, 8 logic levels, g_dual.g_pair[1] -> g_dual.g_pair[1]
        from g_dual.g_pair[1].u_pair.g_side[1].u_lane.last_line_TRELLIS_FF_Q
        to   g_dual.g_pair[1].u_pair.g_side[1].u_lane.event_ahead_TRELLIS_FF_Q

The committed seed still fails, so dual1080 does not meet the release
rule; its lane clock on seed 4 is 89.03 MHz, against 81.02 (940921d) and
88.3 (d95200a, placed freely) before. `pnr.sh` now takes the static
placer for dual1080. `site_check.py` finds the 27,989 shell cells on the
same sites in locked quad720 (heap) and dual1080 (both placers) of each
seed. `placement_bf853b7_seed4.png` shows static seed 4.

## Commit 940921d: shell held to the committed sites, at 98.8%

Four heap seeds on 940921d with every shell cell bound to
`constraints/shell_sites.json`, the sites of quad720 seed 2 of 284db72
placed freely (`runs/pnr/quad720`). After packing the image holds 82,637
TRELLIS_COMB (98.8%), 51,146 flip-flops and 192 of 208 DP16KD, with 8
boundary buffer LUTs. The lock bound all 27,989 shell cells in every run
and took 4 flip-flops of the shell off the LUT they were packed with,
because dual1080 pairs those LUTs with other flip-flops than quad720 does.

| Locked, seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| heap 1 | | | | | | | | still routing, see below |
| heap 2 | **76.79** | 140.79 | 155.84 | 205.17 | 118.0 to 128.2 | 0 | 7,453 s | fails the lane clock |
| heap 3 | **84.93** | 140.79 | 159.97 | 197.59 | 117.8 to 125.9 | 0 | 8,577 s | fails the lane clock |
| heap 4 | **81.02** | 140.79 | 150.56 | 199.28 | 119.3 to 126.5 | 0 | 7,233 s | fails the lane clock |

No seed meets the lane clock. The SDRAM clock holds on every seed that
finished, at 140.8 MHz, because the held shell keeps the channels where
the free quad720 run had them. The lane misses are a channel's `dma_up`
into a right lane's stream event queue across the device (seed 2), the
merged noise figures of the partner lane into the NV divider (seed 3) and
the noise unit's selected count into the NV divider (seed 4):

    clk_lane -> clk_lane: 13.02 ns, 8 logic levels, u_shell.g_sdram[1].u_channel -> g_dual.g_pair[0]
        from u_shell.g_sdram[1].u_channel.dma_up_TRELLIS_FF_Q
        to   g_dual.g_pair[0].u_pair.g_side[1].u_lane.event_ahead_TRELLIS_FF_Q
    clk_lane -> clk_lane: 12.34 ns, 14 logic levels, g_dual.g_pair[1] -> g_dual.g_pair[1]
        from g_dual.g_pair[1].u_pair.g_side[0].u_lane.u_detect.u_noise.selected_count_TRELLIS_FF_Q_2
        to   g_dual.g_pair[1].u_pair.g_side[0].u_lane.u_detect.u_nv.shifted_TRELLIS_FF_Q

Seed 1 was still routing when these records were written, 7,400 s into
the run with about 41,000 overused wires left and falling slowly, and it
has no figures here. `site_check.py` finds the 27,989 shell cells on the same sites as
in quad720 for seeds 2, 3 and 4. `placement_940921d_seed4.png` shows seed 4.
At this fill and with the shell held, timing closure needs the lane side
to shrink or its long paths to be pipelined; the layout alone does not
close it.

## Commit d95200a: graded variance step, at 98.5%

Two heap seeds, the committed seed 4 and seed 2, on d95200a, which adds
the encoder clock bound and the graded variance step to 53f0684. After
packing it holds 82,366 TRELLIS_COMB (98.5%), 50,988 flip-flops and 192
of 208 DP16KD. Both placed and routed.

| Placer, seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| heap 2 | **86.62** | 144.89 | 143.16 | 178.83 | 108.4 to 121.5 | 0 | 4,231 s | fails the lane clock |
| heap 4 | **88.25** | **124.97** | 152.23 | 164.39 | 102.7 to 116.1 | 0 | 4,734 s | fails the lane and SDRAM clocks |

The lane misses on both seeds are the read FIFO's block RAM in an SDRAM
channel into the decoder's prefetch buffer of a left lane, across the
device; the SDRAM miss on seed 4 is again the Gray-coded word counter of
channel 3, whose enable is registered since 6373a17:

    clk_lane -> clk_lane: 11.33 ns, 6 logic levels, u_shell.g_sdram[2].u_channel -> g_dual.g_pair[1]
        from u_shell.g_sdram[2].u_channel.u_dma.u_read_fifo.mem.0.2
        to   g_dual.g_pair[1].u_pair.g_side[0].u_lane.u_decoder.u_prefetch.mem.0.8$DPRAM_COMB1
    clk_sdram -> clk_sdram: 8.00 ns, 2 logic levels, u_shell.g_sdram[3].u_channel -> u_shell.g_sdram[3].u_channel
        from u_shell.g_sdram[3].u_channel.u_dma.wf_valid_TRELLIS_FF_Q
        to   u_shell.g_sdram[3].u_channel.words_gray_TRELLIS_FF_Q_13

Seeds 1 and 3 were not run. `placement_d95200a_seed4.png` shows seed 4.
A register between the read FIFO and the lane's prefetch buffer, on the
lane side, would take the device-wide route out of one clock; the fill
leaves the placer little room, which is the larger problem.

## Commit 53f0684: the first dual1080 image

The first full image of two lane pairs, with the shell synthesized on its
own and equal cell for cell to the quad720 shell. The pair has its shared
line decisions but not yet the graded variance step or the registered
pair link paths of later commits.

| Resource | Used | Device | Share |
| --- | --- | --- | --- |
| logic cells (TRELLIS_COMB) after packing | 80,246 | 83,640 | 95.9% |
| flip-flops | 49,848 | 83,640 | 59.6% |
| block RAM (DP16KD) | 168 | 208 | 80.8% |
| multipliers (MULT18X18D) | 56 | 156 | 35.9% |

| Unit | LUT4 | Carry | LUT RAM | FF | EBR | Mult | LUT sites |
| --- | --- | --- | --- | --- | --- | --- | --- |
| lane pair, each of 2 | 20,410 to 20,415 | 3,724 to 3,729 | 284 | 19,020 | 66 | 28 | 29,567 to 29,572 |
| SDRAM channel, each of 4 | 1,004 to 1,015 | 269 | 9 | 1,221 | 6 | 0 | 1,596 to 1,607 |
| receiver, each of 4 | 437 to 447 | 134 | 0 | 553 | 2 | 0 | 705 to 715 |
| MAC | 1,999 | 314 | 0 | 2,610 | 4 | 0 | 2,627 |
| register file | 1,491 | 64 | 16 | 876 | 0 | 0 | 1,715 |
| shell glue | 621 | 64 | 0 | 1,040 | 0 | 0 | 749 |
| clocks, resets, I/O cells | 165 | 5 | 0 | 730 | 0 | 0 | 175 |

Synthesis took 748 s on 5 processes, most of it in the two pair runs.

| Placer, seed | lane (90) | sdram (133.33) | eth (125) | rx (125) | cameras (74.25) | hold | run time | verdict |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| heap 1 | **89.22** | **128.19** | 152.16 | 166.00 | 108.8 to 125.2 | 0 | 4,250 s | fails the lane and SDRAM clocks |
| heap 2 | 97.79 | **129.35** | 150.74 | 181.62 | 111.5 to 123.8 | 0 | 4,333 s | fails the SDRAM clock |
| heap 3 | 90.07 | 134.23 | 144.57 | 172.92 | 106.3 to 116.9 | 0 | 4,278 s | meets every clock |
| heap 4 | **86.73** | **129.57** | 154.11 | 183.12 | 111.5 to 117.9 | 0 | 4,270 s | fails the lane and SDRAM clocks |

Seed 3 meets every clock with no hold violation. The committed seed 4
does not, so this commit does not meet the release rule of the committed
seed and one other. `placement_53f0684_seed3.png` shows seed 3: the left
pair takes the left half of the device, lane 0 above lane 1, and the right
pair the right half.

The SDRAM misses are all in channel 3, from the controller's write stage
or the DMA's write-FIFO flag into the Gray-coded word counter that
DMA_WORDS reads, two logic levels and mostly routing, because at 96% fill
the channel's cells spread away from its bank:

    clk_sdram -> clk_sdram: 7.80 ns, 2 logic levels, u_shell.g_sdram[3].u_channel -> u_shell.g_sdram[3].u_channel
        from u_shell.g_sdram[3].u_channel.u_ctrl.stage_write_TRELLIS_FF_Q
        to   u_shell.g_sdram[3].u_channel.words_gray_TRELLIS_FF_Q_9

The lane misses are inside the right lane of pair 1 (detection's pixel
column into the noise unit's scan address, 17 logic levels) and from the
SDRAM channel's `dma_up` flop into the right lane's stream event queue:

    clk_lane -> clk_lane: 11.53 ns, 17 logic levels, g_dual.g_pair[1] -> g_dual.g_pair[1]
        from g_dual.g_pair[1].u_pair.g_side[1].u_lane.u_detect.pixel_column_TRELLIS_FF_Q_2
        to   g_dual.g_pair[1].u_pair.g_side[1].u_lane.u_detect.u_noise.scan_address_TRELLIS_FF_Q_6
    clk_lane -> clk_lane: 11.21 ns, 8 logic levels, u_shell.g_sdram[3].u_channel -> g_dual.g_pair[1]
        from u_shell.g_sdram[3].u_channel.dma_up_TRELLIS_FF_Q
        to   g_dual.g_pair[1].u_pair.g_side[1].u_lane.event_ahead_TRELLIS_FF_Q

What the next run should change: register the word counter's increment
in the SDRAM channel before its Gray code, take `dma_up` into the lane
through a register, and split detection's column compare from the noise
unit's scan address. The fill is the larger problem, since the later
commits add about 2,100 cells (the graded variance step) and pack to
98.5% (d95200a).

Not checked in these runs: the shell's cell sites against a quad720
placement (the shell netlists are equal, but their placements are not yet
shared), and the SDRAM and RGMII pad timing, which nextpnr does not model.
