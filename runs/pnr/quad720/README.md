# quad720, first full place and route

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

## Result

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

## Worst paths (from the report)

    clk_sdram -> clk_sdram: 9.09 ns, 6 logic levels
        from u_shell.g_sdram[3].u_channel.u_lane_sync.meta
        to   u_shell.g_sdram[3].u_channel.u_ctrl.can_read ...
    clk_lane -> clk_lane: 10.85 ns, 17 logic levels
        from u_shell.g_sdram[1].u_channel.u_dma.u_cmd_fifo.wr_bin
        to   g_quad.g_lane[1].u_lane.reads_outstanding
    clk_eth -> clk_eth: 6.53 ns, 0 logic levels
        from u_shell.u_mac.g_lane[0].u_fifo.u_fifo.mem.0.0
        to   u_shell.u_mac.u_tx.picked_length

## What the next run changes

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

## Seed 2

A second run, `make pnr IMAGE=quad720 SEED=2`, on a later lane version
(70,691 LUT sites, 76,573 TRELLIS_COMB after packing, 91%), was still in
the static placer's analytic placement after 77 minutes and 3,846
iterations, with the overlap penalty still rising, and was stopped. Seed 1
had needed 774 iterations for the whole placement. At this fill the static
placer may not converge on every seed, so the next attempt should free
logic cells or try the default placer on the same netlist.
