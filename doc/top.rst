Top level, shell and build flow
===============================

``kbgs_top`` is the board top of both images. It holds the I/O cell layer
(``board_io``) and the clock and reset unit (``clock_reset``), which
``pins_clocks.rst`` describes, the shell (``kbgs_shell``) and the lane
region. The shell contains everything that both images share: the four
camera receivers, the four SDRAM channels, the MAC with its payload FIFOs
and receive counters, and the SPI register file. The lane region contains
the lanes built for ``IMAGE``, four ``lane`` instances in quad720 and two
``lane_pair`` instances in dual1080, and the routing of receiver ports to
lanes.

Shell
-----

The shell is placed once and both images hold it to that placement (see
Shell placement below), so its netlist must be the same in both, cell for
cell and name for name.
Everything that differs between the images is therefore kept out of it.
Its board side connects by name to the I/O cell nets of ``kbgs_top``, as
``pins_clocks.rst`` lists them, and its lane side is one set of ports per
receiver or per lane, all in the lane clock domain.

.. list-table:: Lane-side ports
   :header-rows: 1

   * - Ports
     - Dir (shell view)
     - Meaning
   * - ``port_a_valid``, ``port_a_ready``, ``port_a_data[9:0]``, each ``[3:0]``
     - out, in, out
     - port A of receiver ``k``, pixel stream of ``interface.rst``
   * - ``port_b_valid``, ``port_b_ready``, ``port_b_data[9:0]``, each ``[1:0]``
     - out, in, out
     - port B of receiver ``2p`` (receivers 0 and 2)
   * - ``receiver_in_reset``, ``receiver_cam_lost``, each ``[3:0]``
     - out
     - ``rx_reset`` and ``cam_lost`` of receiver ``k``
   * - ``split_mode``
     - in
     - high in dual1080, driven by the lane region
   * - ``dma_cmd_*``, ``dma_wr_*``, ``dma_rd_*``, ``dma_done_*``, ``dma_up``, each ``[3:0]``
     - both
     - DMA port of ``interface.rst``, one per lane
   * - ``pay_valid``, ``pay_ready``, ``pay_data``, ``pay_last``,
       ``pay_fifo_in_reset``, each ``[3:0]``
     - in, out, in, in, out
     - payload port into the lane's MAC FIFO
   * - ``cfg_width``, ``cfg_height``, ``cfg_frame_size_write``, each ``[3:0]``
     - out
     - FRAME_SIZE fields of the lane's camera, and the write pulse
   * - ``cfg_k1`` to ``cfg_f_frac``
     - out
     - MATCH, MODEL, THRESHOLD and ADAPT fields, shared by the lanes
   * - ``status_*``, ``event_done``, ``event_abandoned``, ``event_skip``, each ``[3:0]``
     - in
     - lane counters and THRESHOLD_NOW, and the interrupt events

Every receiver port that either image reads leaves the shell through a
two-word register slice of its own (``kbgs_stream_slice``), which
registers valid, data and ready. That makes six slices: port A of every
receiver and port B of receivers 0 and 2. When the lane's ready still
depended on the word it was offered, the loop from the line FIFO's block
RAM across the device into the lane and back to the FIFO's read pointer
ran 17.4 ns in the first routed run; the lane now takes every word into a
buffer of its own and its ready is a flop (``lane.rst``). The slice passes
one word per clock and is emptied whenever its receiver's ``rx_reset`` is
high, together with the line FIFOs behind it. The lane's own buffer keeps
the up to two words it took before a receiver reset, and a lane reset
empties it. Port B of receivers 1 and 3 is read by neither image. Its ready is
tied high in the shell, so an idle receiver in dual1080 drains its second
FIFO instead of filling it.

The reset source of a receiver's port B is the next lane's, so in
dual1080 a reset of lane 1 clears receiver 0, as a reset of lane 0 does.
Receivers 1 and 3 take their own lane's source there, and it only matters
to them in dual1080, where they are idle.

``split_mode`` stays a shell input. The register file needs it for the
FRAME_SIZE rules of dual1080 (the widths allowed, lanes 1 and 3 showing
the left lane's register) and for bit 0 of ID, and every receiver needs it
to open its port B window and to take the port B reset source. An input
port does not change the shell's netlist, because the shell is synthesized
on its own (see Build flow), so the constant that the lane region drives
is never folded into it. The shell-netlist check below confirms that the
two images give the same shell.

Every SDRAM channel takes its own channel reset and its lane's reset. The
MAC takes the MAC reset, and each payload FIFO in it also takes its lane's
reset (``arst_lane``), so a lane reset never leaves half a payload behind.
The register file runs on the lane clock from ``rst_regfile``.

Counters made in the shell
~~~~~~~~~~~~~~~~~~~~~~~~~~

RX_ERRORS is counted in the shell on the lane clock. Bits 15..0 count the
failed line ends (bits 9..8 equal to 2, bit 0 clear) as port A hands them
to its register slice, and bits 31..16 count the rising edges of ``cam_lost``. Both
halves clear with the receiver's reset (``rst_rx_lane``), so a receiver
soft reset clears them, the same way as a lane reset clears the lane's
counters and a channel reset clears DMA_WORDS.

DMA_WORDS and DMA_BUSY come from the SDRAM clock as Gray-coded counters
that step at most once per SDRAM clock. The shell takes each through two
flops and decodes it on the lane clock. A sample is either the old or the
new value as long as the 32 bits of a counter arrive within one SDRAM
period (7.5 ns) of each other. nextpnr does not time that skew, and no
routed figure for it exists yet. A channel reset clears the source
counter at once, and the one sample taken across that step can be wrong.

Lane region
-----------

The lane region drives ``split_mode`` and routes the shell's receiver
ports to the lane-side stream nets (``stream_valid``, ``stream_ready``,
``stream_data``, ``stream_in_reset`` and ``stream_cam_lost``, one per
lane). The DMA, payload and status ports of lane ``k`` connect to index
``k`` of the shell in both images.

.. list-table:: Stream routing
   :header-rows: 1

   * - Lane
     - quad720 (``split_mode`` low)
     - dual1080 (``split_mode`` high)
   * - 0
     - receiver 0, port A
     - receiver 0, port A
   * - 1
     - receiver 1, port A
     - receiver 0, port B
   * - 2
     - receiver 2, port A
     - receiver 2, port A
   * - 3
     - receiver 3, port A
     - receiver 2, port B

``stream_in_reset`` and ``stream_cam_lost`` of a lane come from the
receiver in the same row, so both lanes of a pair see receiver 0 (or 2)
go into reset or lose its camera.

For quad720 the region holds four ``lane`` instances, lane ``k`` with
camera ``k``, each reset by its own ``rst_lane[k]``. The pair links of
the lane are left at their defaults, and port B of receivers 0 and 2 is
never valid with ``split_mode`` low, so its ready is tied high.

For dual1080 the region holds two ``lane_pair`` instances with
``MAX_WIDTH = 960`` and ``MAX_HEIGHT = 1080`` per lane. Pair ``p`` holds
lanes ``2p`` and ``2p + 1`` with camera ``2p``, and takes ``rst_lane``,
the DMA, payload and status ports of both its lanes. FRAME_SIZE, its
write pulse and the width come from the left lane's index, because the
register file shows the left lane's register for the right lane anyway.
Receivers 1 and 3 are idle. We tie their port A ready high, so a camera
left connected there is drained, backs up nothing and its RX_ERRORS still
count, rather than filling the line FIFOs and failing every line. Their
reset and loss outputs go nowhere.

The lanes' ``lines_learned`` outputs have no register and are left open
in both images.

Build flow
----------

Every stage is a script in ``scripts/flow`` and a make target. A stage
keys its output on a SHA-256 of the contents of its inputs (the source
files, the LPF, the script itself, the options and the tool version),
stored as ``key`` next to the output. It runs again only when that key
changes, so touching a file does nothing and editing one redoes the stage
and the stages after it. Both images use the same scripts, LPF and top
ports.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Output
   * - ``make lint IMAGE=x``
     - ``lint.sh``
     - Verilator ``--lint-only -Wall`` on ``kbgs_top`` with the waivers of
       ``lint.vlt``, each with its reason and named by signal
   * - ``make synth IMAGE=x``
     - ``synth.sh``
     - ``build/synth/x``: netlist, cells per unit (``utilization.txt``)
   * - ``make pack IMAGE=x``
     - ``pack.sh``
     - ``build/pnr/x/pack``: nextpnr packing only, with the LPF
   * - ``make pnr IMAGE=x SEED=n``
     - ``pnr.sh``
     - ``build/pnr/x/seedn``: routed netlist, timing report (JSON),
       ``summary.txt`` from ``report.py``, ``placement.png`` from
       ``picture.py``, and the bitstream, with the shell held to
       ``constraints/shell_sites.json``
   * - ``make shell-sites IMAGE=x SEED=n``
     - ``shell_sites.py``
     - ``constraints/shell_sites.json`` from the routed netlist of
       ``build/pnr/x/seedn``
   * - ``make site-check SEED=n``
     - ``site_check.py``
     - every shell cell's site in the routed quad720 and dual1080 of seed
       ``n``, which must be equal
   * - ``make shell-check``
     - ``shell_check.sh``
     - ``build/shell_check``: the shell of quad720 against dual1080, and
       four comparisons that must fail
   * - ``make full``
     - all of the above
     - synthesis, packing and place and route of both images on each seed
       of ``FULL_SEEDS`` (1 to 4), then the shell check and the site check
       of each seed, from the committed sources

``x`` is ``quad720`` (the default) or ``dual1080``. ``sources.py`` lists
the design files of ``rtl/`` with the packages first. Synthesis runs one
yosys process for the shell, one for the top and one per lane unit (a
lane in quad720, a lane pair in dual1080), ``SYNTH_JOBS`` at a time (3
unless set):

* The shell run reads only ``rtl/shell`` and ``rtl/common`` with
  ``kbgs_shell`` as its top and the ``SDRAM_POWERUP_PS`` that
  ``kbgs_top`` hands it. Each receiver and SDRAM channel, the MAC and the
  register file stay modules of their own (``keep_hierarchy``), so every
  unit is counted alone. ``synth.sh`` stops if the shell instance in
  ``kbgs_top.sv`` is given any other parameter, because this run would
  not see it.
* The top run reads the whole design for the image and turns the shell
  and the lane units into black boxes.
* Each unit run synthesizes one lane or lane pair with the parameters
  that ``kbgs_top`` gives it, and is flattened.

``merge_netlists.py`` then puts the shell and the units in place of their
black boxes after checking their ports. It does not check the units'
parameters, which ``synth.sh`` repeats by hand. ``synth_ecp5 -nowidelut``
maps without the wide multiplexers, which places more easily.

The shell used to be a kept module of the top run. Its netlist then came
out different for the two images although its source and parameters were
the same. ``shell_compare.py`` found 14,244 differences, and the first
ones it printed were LUTs of the register slices with inputs C and D
swapped and the INIT mirrored. Elaborated within ``kbgs_top``, the shell's
modules differed between the images only in the numbers of generated
names and in the order of some ports, but that is enough to change the
order in which yosys works through them. Two elaborations of the shell
alone gave byte-identical RTLIL.

Place and route runs ``nextpnr-ecp5 --85k --package CABGA756 --speed 8``
with ``constraints/board.lpf`` and one thread, with ``--placer heap`` for
quad720 and ``--placer static`` for dual1080; ``PNR_PLACER`` selects
another. At 91% of the logic cells the static placer did not converge on
two seeds of earlier quad720 netlists, and on 2c5c2fd it met every clock
on one seed of four where heap met three (``runs/pnr/quad720``). dual1080,
at 98.8% with the shell held to the committed sites, met every clock on
two seeds of four with the static placer and on none with heap
(``runs/pnr/dual1080``). The committed seed is 4. The
LPF gives every clock pin its frequency and nextpnr derives the PLL
outputs, so no clock is left unconstrained, and no option lets a timing
failure through. ``report.py`` takes the last figure per clock from the
log, the hold violations, the worst path of every clock pair from the
JSON report and the run time, and exits non-zero when any clock fails.
``picture.py`` draws every placed cell from the routed netlist into an
800 pixel wide PNG, coloured by lane and shell unit, and writes the PNG
itself with ``zlib``.

Shell placement
~~~~~~~~~~~~~~~

Both images put every shell cell on the same site. The sites come from
one routed quad720 run placed with the shell floorplan (below), from
which ``shell_sites.py`` writes the site of each shell cell into
``constraints/shell_sites.json``. The file's first field says that it is
generated and names the image, the seed and the commit of that run. When
the file exists, ``pnr.sh`` gives nextpnr ``lock_shell.py`` as its
pre-place script. It binds every listed cell to its site at user
strength, the strength of an LPF LOCATE, and the placer then places the
lane region around the shell. The sites file and the scripts are inputs
of the run's key, so a new sites file places both images again.

A shell cell is a cell whose name starts with ``u_shell.``. nextpnr keeps
the instance path of every cell of the netlist, and the cells that its
packer splits off a shell cell keep it too. The two halves of a carry
cell become ``u_shell.g_rx[0].u_rx.u_fifo0.rd_next_CCU2C_S1_1$CCU2_COMB0``
and ``$CCU2_COMB1``, and a distributed RAM becomes ``$DPRAM_COMB0`` to
``$DPRAM_COMB3``, ``$RAMW_BLOCK0``, ``$RAMW_BLOCK1`` and ``$RAMW_SLICE``
after its own name. The exception is the carry cell that the packer adds
at each end of a carry chain. It is numbered over the whole design
(``$nextpnr_CCU2C_651$CCU2_COMB0``), so the same cell has a different
number in each image. ``shell_cells.py`` follows the carry links and
names it after the nearest ordinary cell of its chain and its distance
from it, for example
``u_shell.g_rx[0].u_rx.u_fifo0.rd_next_CCU2C_S1_1$CCU2_COMB0$carry_before2``
for the first half of the cell that feeds that chain. The generator, the
lock and the site check all name cells this way. In the committed sites
the shell has 27,989 cells after packing (16,195 TRELLIS_COMB, of which
1,616 are such feed halves, 11,706 TRELLIS_FF, 52 TRELLIS_RAMW and 36
DP16KD), with the same names in both images. The global clock buffers
(``$gbuf$clk_sdram`` and the like) drive clock nets of the top level and
are placed by the packer.

The packer puts a flip-flop in the slice half of the LUT that feeds it on
DI, and nextpnr then moves the two as one cluster. Where a LUT feeds
several flip-flops, the first one the packer meets wins, and that order
is not the same in the two images. A frame size LUT of the register file,
for example, feeds a flip-flop of lane 3 and a receiver's settings
flip-flop, and is packed with the first in quad720 and with the second in
dual1080 unless something is done. Two measures make the shell's pairs
independent of the image:

* ``shell_boundary.py`` runs before packing in every run, locked or not.
  It gives each flip-flop whose LUT lies on the other side of the shell
  boundary a buffer LUT of its own side (``<flip-flop>$boundary``), and
  feeds the constant inputs of shell flip-flops from two LUTs in the shell
  (``u_shell.boundary_gnd`` and ``u_shell.boundary_vcc``) instead of the
  packer's shared constant driver. On the current netlists this adds 56
  LUTs in quad720 and 8 in dual1080, and no pair crosses the boundary.
* Inside the shell a LUT can still win a different flip-flop in each
  image. When the sites file has a packed pair apart, ``lock_shell.py``
  moves the flip-flop's input from DI to M, as for any unpaired
  flip-flop, and the flip-flop keeps its listed site. With the committed
  sites this applies to four flip-flops of dual1080 and none of quad720.

The lock fails the run when a listed cell is not in the design, when a
shell cell is not listed, when a pair still crosses the boundary, or when
a bind fails (no such site, the wrong site type, a site already taken, or
a broken slice or tile rule). Its messages are in ``nextpnr.stderr`` and
``lock.txt``. Any change to the shell's netlist therefore needs a new
sites file, made from a quad720 run placed with the floorplan:

.. code-block:: sh

   make pnr IMAGE=quad720 SEED=1 SHELL_SITES=
   make shell-sites IMAGE=quad720 SEED=1

The committed file was made this way, and running the two commands again
gave a byte-identical file, since nextpnr places the same way on the same
seed and inputs.

``site_check.py`` compares two routed netlists and fails on a shell cell
whose type or site differs, on a shell cell found in only one of them, on
a shell cell without a site, and on a netlist it cannot read. ``make
full`` runs it on the two images of each seed. ``tests/flow`` runs it on
small made-up images, where a moved shell cell, a moved feed cell and a
missing cell must fail and a moved lane cell must pass. It also runs the
boundary buffers and the lock through nextpnr on a small design with
pairs across the boundary, including a pair that the sites file has
apart and every way the lock must fail, and the floorplan script on the
same design (below).

The lock holds with the heap and static placers. nextpnr's
simulated-annealing placer still moved bound cells in the small design,
so ``pnr.sh`` refuses ``PNR_PLACER=sa`` when a sites file is in use.

Floorplan
~~~~~~~~~

The run that gives the sites (``SHELL_SITES=``) keeps each shell unit to
a region of ``constraints/shell_floorplan.json``, so that the shell lies
along the edges next to its banks and leaves the middle of the device to
the lanes. ``SHELL_FLOORPLAN=`` places it without regions.
``floorplan.py``, nextpnr's pre-place script in that run, gives each
shell cell the first region with a prefix of its stable name. A region is
a union of rectangles of the device grid, which runs from X 0 to 126 and
Y 0 to 95 with Y 0 at the top. A flip-flop packed with its LUT and a
carry chain move as one piece in nextpnr, so such a group takes the
region of its LUT or of the chain's first cell; in quad720 this moves 94
cells, most of them receiver setting flip-flops packed with a frame size
LUT of the register file. The script fails the run on a shell cell that
no region takes, on a prefix that takes no cell, on two regions of the
same name, on a rectangle off the grid, on a region without logic sites
and on a group whose leader has no region.

.. list-table:: Regions of the committed floorplan
   :header-rows: 1

   * - Region
     - Cells
     - X
     - Y
     - Next to
   * - receivers
     - ``g_rx[0..3]``
     - 18 to 110
     - 1 to 24
     - camera pins, top banks
   * - SDRAM 0, 1
     - ``g_sdram[0|1].u_channel``
     - 1 to 40
     - 1 to 56, 40 to 94
     - left banks
   * - SDRAM 2, 3
     - ``g_sdram[2|3].u_channel``
     - 86 to 125
     - 1 to 56, 40 to 94
     - right banks
   * - MAC
     - ``u_mac``
     - 84 to 125
     - 28 to 72
     - RGMII pins, right side, Y 47 to 56
   * - register file
     - ``u_regs``, the receiver error counters, the DMA word and busy
       counters, ``frame_start_down``, ``full_drop``
     - 10 to 116
     - 72 to 94
     - SPI pins, bottom left
   * - anywhere
     - the six stream slices, ``rx_lost``, the boundary constant LUTs
     - whole device
     - whole device
     -

A region only bounds its own cells: lane cells may take the free sites
inside it, as the lanes need at 95% to 99% of the logic cells. Smaller
regions did not place: with the MAC in X 96 (or 100) to 125 and the SDRAM
regions 18 (or 14) columns wide, nextpnr found no legal site for some of
the MAC's flip-flops in seven of nine runs, and without the SDRAM regions the SDRAM clock estimate after
placement fell to 86 MHz (``runs/pnr/quad720``).

The regions are not held exactly. nextpnr's detail placer swaps a cell
out of the way without looking at its region, so a few shell cells end
up outside. Run as a program on a routed netlist (``floorplan.py
FLOORPLAN routed.json``), the script lists them and exits with 1;
``pnr.sh`` writes its output to ``floorplan.txt`` in a run with the
floorplan and does not fail the run on it. In the run of the committed
sites, 28 of the 27,989 shell cells are outside their region, most of
them one row off its edge and four of them reset LUTs of the receivers
in the middle of the device. The sites file holds them where they are.

The committed sites come from quad720 seed 1 on bf853b7's flow with the
RTL of 940921d (``runs/pnr/quad720``, ``placement_bf853b7_free_seed1.png``).
The table gives the span that holds 90% of each unit's cells, and the
cells in the middle of the device (X 32 to 94, Y 24 to 72).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - X
     - Y
     - In the middle
   * - receivers 0 to 3
     - 1,356 to 1,366 each
     - 43 to 92
     - 2 to 23
     - 65
   * - SDRAM channel 0
     - 3,093
     - 2 to 37
     - 7 to 54
     - 262
   * - SDRAM channel 1
     - 3,094
     - 2 to 37
     - 49 to 92
     - 0
   * - SDRAM channel 2
     - 3,094
     - 93 to 124
     - 2 to 54
     - 244
   * - SDRAM channel 3
     - 3,094
     - 90 to 124
     - 59 to 93
     - 0
   * - MAC
     - 5,447
     - 84 to 99
     - 35 to 71
     - 4,679
   * - register file
     - 2,880
     - 45 to 90
     - 72 to 92
     - 268

Of the 27,989 shell cells 5,589 lie in that middle box, against 13,613
with the sites taken from a run placed freely. The MAC takes the west edge
of its region, toward the four lanes whose payloads it takes, so it sits
between lanes 2 and 3 and their SDRAM channels rather than at the edge.
The register file along the bottom costs the longest quad720 lane path
on the committed seed: a FRAME_SIZE write pulse into lane 0 at the top,
10.74 ns. Receivers 1 and 3 keep their sites in dual1080, where they
have no camera.

Shell-netlist check
~~~~~~~~~~~~~~~~~~~

``shell_compare.py`` takes two netlists, finds the shell in each (the
``u_shell`` cell of ``kbgs_top``, or ``kbgs_shell`` in a netlist of the
shell alone) and walks every module below it by instance path. For each
module it compares the module name, the ports, and every cell's name,
type, parameters and connections. A connection is compared by the name of
the net on each bit, taking a visible name before a generated one, then
the shortest, then the first in order, or by the constant. It prints the
first 20 differences and exits with 1 when there is any.

``shell_check.sh`` synthesizes both images if needed and compares their
shells, which must be equal. Four more comparisons against the quad720
image must fail, each naming what was changed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the dual1080 shell
   * - ``renamed``
     - the first LUT4 of receiver 1 renamed
   * - ``retyped``
     - the first DP16KD of receiver 0 turned into a PDPW16KD
   * - ``rewired``
     - inputs A and B of a LUT4 in the MAC swapped
   * - ``parameter``
     - the shell synthesized again with ``SDRAM_POWERUP_PS = 50,000,000``
       on ``kbgs_top``, as an image that hands the shell another parameter
       would (``synth.sh dual1080 SDRAM_POWERUP_PS=50000000``), which must
       show up in the SDRAM channels

Testbench
---------

``tests/top/tb_top.sv`` puts ``kbgs_top`` between four
``bt1120_camera`` models on independent drifting clocks, four SDRAM models
(CAS latency 3, every timing check stops the run), the RGMII PHY model,
which decodes and checks every frame, and an SPI host. The ECP5 cells are
the models in ``tests/top_io/ecp5_models.sv``, PLLs included, so the
clocks and resets come up as on the board. The SDRAM power-up wait is
shortened to 20 us in simulation (the testbench's ``SDRAM_POWERUP_PS``).
The ``board_reset`` case is the exception. It times a row held open across
the whole power-up sequence, so ``run.sh`` builds it a second time with
the device's 100 us.

The testbench takes the image as its ``IMAGE`` parameter. In dual1080
only cameras 0 and 2 run, each feeding its pair, and the clock pins of
cameras 1 and 3 stay low for the whole run. The host disables receivers 1
and 3 (RX_CONTROL bit 0 clear), so they count no camera timeout. The line
table of a pair lane is read from its place in the pair, which Verilator
must resolve before it drops the other image's branch, so a dual1080
build also defines ``DUAL_IMAGE``.

A run goes as follows:

1. The host reads ID until the register file answers, records the reset
   values of MATCH, MODEL, THRESHOLD, ADAPT and RX_CONTROL, and writes
   FRAME_SIZE of every running camera (the whole line in dual1080) and
   ETH_CONTROL. The lanes run on the reset values of the lane parameters.
2. The cameras start at 120 us plus 7 us each, play their scene frames
   and are stopped after their last frame by holding the camera clock
   low. Once every camera runs, the camera timeout is set to 8 units of
   64 lane clocks (5.7 us) in quad720 and 16 units (11.4 us) in dual1080,
   longer than the longest gap between timing codes at the test timing.
3. The soft resets of the case are written to SOFT_RESET when the camera
   of that unit reaches the given frame, line and column. A THRESHOLD or
   FRAME_SIZE write is timed the same way. A board reset waits from there
   for a row burst on channel 0, pulls ``rst_n`` low for 2 us, and then
   writes FRAME_SIZE, RX_CONTROL and ETH_CONTROL again as in step 1.
4. The testbench also sends two good frames and one with a bad FCS into
   RGMII receive, and the same three again after every MAC reset, because
   that reset clears the receive counters.
5. At the end it reads the status registers of every lane and the MAC
   counters, and dumps the line table of every lane and the slot of every
   valid line from the SDRAM models.

Meanwhile it logs every frame that a lane starts (a frame start word taken
while ``dma_up`` is high) with the camera's frame counter, every DMA
command, and the line count at which a stream or DMA port went into
reset, and the line count when a FRAME_SIZE write reaches the lanes. In
dual1080 a line counts only once both lanes of the pair have its line
end. The testbench counts an error when a port takes a transfer while
the logic behind it is in reset, and logs the handshake signals of each
port in the first lane clock after its reset ends. The checker lists
those in which a transfer was offered (a valid high).

``tests/top/check_top.py`` replays every camera on ``model/lane.py`` with
the parameters that the registers held. For each frame a lane started it
runs ``run_frame`` on that camera frame, with:

* ``abandon_at`` from the applied events: the first line whose SAV,
  samples or EAV a dropout or unplug touched, or the next line when it
  touched the LN words with line-number checking on, and for a receiver
  or channel reset the line count at which the port went down;
* ``skip_from`` from the frame's statistics payload, accepted only for a
  camera that the case throttles and only from the resume line on;
* ``table_clear`` on the frame after a channel reset or a FRAME_SIZE
  write, ``clear_at`` for one during the frame, and a new model lane
  after a lane reset or a board reset.

It then compares every mask and statistics payload word for word, in
order, with nothing missing or left over (a MAC reset may lose the
payloads near it, and those present must still be exact), the line
table and every stored word of every valid slot, the slots decoded
against the model's state, the lane counters, THRESHOLD_NOW, RX_ERRORS
(failed lines from the dropouts and one timeout per unplug, plus the one
at the end of the run, and one failed line in a frame given up by a
FRAME_SIZE write or a channel reset when a port showed a failed line end
after it), the MAC counters and the receive counters. Each
camera is judged on its own, so a failure on one still shows the result
of the others.

In dual1080 it replays each running camera on the ``Pair`` of
``model/split.py`` in the same way. The left lane's frame starts stand
for the pair, and the right lane must have started the same camera
frames. A reset of either lane starts a new model pair, and a reset of
either channel clears both tables. Each lane's masks are compared with
its half of the whole-frame masks, with first column 0 or ``W/2``, and
only the left lane may send statistics. Both line tables and every stored
slot are compared with the pair's two stores, so the seam columns are
covered on both sides. The lane counters of both lanes must hold the
pair's figures, except LINES_RAW, which counts the raw lines of the
lane's own half. A disabled receiver must read zero in RX_ERRORS.

The pair decides a line once the right lane holds it, about a line after
the left lane. When a channel drops or FRAME_SIZE is written at line
``L``, line ``L - 2`` is still undecided and is skipped, so the checker
accepts that skip on a camera at full bandwidth.

.. list-table:: Cases (``tests/top/cases.py``)
   :header-rows: 1

   * - Case
     - Cameras
     - What it adds
   * - ``steady``
     - four scenes at 64 x 16, six frames, 256 samples per line
     - the normal path on four drifting clocks
   * - ``steady_128x24``
     - the same at 128 x 24, four frames
     - wider lines, more than one threshold block row
   * - ``slow_sdram``
     - camera 0 incompressible at 128 x 16, 310 samples per line
     - channel 0 cannot keep up (576 raw words a line against 557 SDRAM
       clocks), so lane 0 skips write-back and resumes
   * - ``dropouts``
     - ``unplugged`` and ``drifting_clocks`` with their events, ten frames
     - camera loss and return, dropouts that fail lines
   * - ``resets``
     - four steady scenes, eight frames
     - a soft reset of receiver 0, lane 1, SDRAM channel 2 and the MAC,
       each in mid-traffic
   * - ``board_reset``
     - four steady scenes, eight frames
     - ``rst_n`` low for 2 us in frame 2 of camera 0 while channel 0 runs
       a row burst. That row must be closed within tRAS(max) of its
       ACTIVE. Camera frames 3 and 4 find the channels initializing and
       count in DROPPED, and the lanes start again from a new model lane
   * - ``threshold_write``
     - four steady scenes, five frames
     - new THRESHOLD levels written during frame 2, which every lane must
       take at its next frame start
   * - ``lane_payload_reset``
     - four steady scenes, four frames
     - lane 2 reset in the clock after a payload word that is not the
       last one. The testbench holds the lane's soft reset source for 16
       lane clocks itself, because a SOFT_RESET write cannot be timed to a
       clock
   * - ``full_720``
     - four steady scenes at 1280 x 720, four frames, 3,300 samples per
       line and 750 lines
     - the full frame size, outside CI (``make top-full``)
   * - ``full_720_two_frames``
     - the same over two frames
     - the full frame size in half the time
   * - ``full_720_unplugged``
     - ``unplugged`` drawn over ten frames and played for five, with
       ``drifting_clocks`` and two steady scenes, at 1280 x 720
     - camera 0 unplugged for half a frame period in line 360 of frame 1,
       so it returns and relearns within the run, outside CI
   * - ``full_720_incompressible``
     - camera 0 incompressible at 1280 x 720, four frames
     - skips counted on channel 0 while the other channels keep their
       rate, outside CI

The dual1080 cases run 640 x 16 frames, so the seam is at column 320. A
line takes 800 samples (10.8 us, 970 lane clocks). Each lane gets 322
window pixels at two lane clocks each (644), the four mask payloads of a
line take 3.8 us on the link, and a steady channel moves about 500 coded
words of a half line in its 1,437 SDRAM clocks. Per pixel this is more
time than the real 1080p line gives (1.25 samples a pixel against 1.15).

.. list-table:: dual1080 cases
   :header-rows: 1

   * - Case
     - Cameras 0 and 2
     - What it adds
   * - ``d_steady``
     - ``moving_objects`` and ``illumination``, six frames
     - the normal path of both pairs, the illumination step in frame 2
   * - ``d_seam``
     - ``seam_columns`` and ``seam_churn``, five frames
     - columns 318 to 321 stepped alone, and churn around the seam
   * - ``d_dropouts``
     - ``unplugged`` (unplug shortened to half a frame period in line 8 of
       frame 1) and ``drifting_clocks`` with its four dropouts, six frames
     - camera loss and return, failed lines, both halves abandoned together
   * - ``d_incompressible``
     - ``incompressible`` and ``sensor_noise``, five frames
     - pair 0 cannot write back its half lines of about 530 coded words
       within a line (13.2 us against 10.8 us) and skips, while pair 1 must
       not
   * - ``d_one_channel_skip``
     - ``sensor_noise``, and ``moving_objects`` with an incompressible right
       half, five frames
     - only lane 3 falls behind with its write-back, and the left lane must
       skip for both
   * - ``d_lost_size``
     - ``moving_objects`` and ``sensor_noise``, six frames
     - camera 0 lost at column 480 of line 8 in frame 1, in the right half,
       and FRAME_SIZE of camera 2 written again during frame 2
   * - ``d_resets_lanes``
     - ``moving_objects`` and ``sensor_noise``, six frames
     - each lane reset alone in mid-traffic, then the MAC
   * - ``d_resets_shell``
     - ``sensor_noise`` and ``moving_objects``, seven frames
     - each SDRAM channel and receivers 0 and 2 reset alone in
       mid-traffic, and the idle receiver 1
   * - ``full_1080``
     - ``illumination`` and ``unplugged`` at 1920 x 1080, four frames,
       2,200 samples per line and 1,125 lines
     - the full frame size, camera 2 lost at column 1200 of line 540 for
       half a frame period, outside CI

Events on the two cameras of one case are placed eight lines apart,
because an SDRAM channel reset takes about three lines to report done.

``tests/top/run.sh`` builds the model once with Verilator (twice when
``board_reset`` is among its cases) and runs every case of its image but
``steady_128x24``, the blanking cases ``blank_*`` (``runs/vblank``), the
input-pause cases ``pause_*`` (``make input-pause``, ``runs/input_pause``)
and the full-size cases (or the cases it is given),
three at a time, and checks each. ``--image dual1080``
selects the other image, whose model and case folders go into
``dual1080`` under the build folder, and ``--jobs`` sets the number of
simulations at a time (``TOP_JOBS``, 3 by default). It also checks the
register reset values of the first case against the model's parameters
and ``interface.rst``. Three runs must fail for each image: the checker
on the first case's capture with one mask bit flipped (on that mask line),
the reset-value check with THRESHOLD changed, and the first case with a
stream word forced valid while the receivers are in reset (on the
testbench's reset check). The checker must also reject the first case's
capture with one slot word of lane 1 or one statistics word of lane 0
changed, and in dual1080 with a receive error counted on an idle
receiver.

``tests/top/coverage.sh --image dual1080`` runs the dual1080 cases with
line coverage and holds that image's lines, the lane pair included, to
the 90% bar. quad720 does not instantiate the pair, so for that image the
pair's lines come from an elaboration of the pair alone.

Four-state run
~~~~~~~~~~~~~~

Icarus Verilog cannot parse the lane's SystemVerilog, so
``tests/top/run.sh --icarus`` has yosys elaborate the same sources into
plain Verilog first (``read_slang``, ``proc``, no optimization) and runs
that netlist in Icarus with the same testbench. Registers without a reset
value start unknown there as in the RTL. From the moment the register
file answers until camera 0 has sent four lines, the testbench checks on
every lane clock that the SDRAM command pins and clocks, TX_CTL and TXC,
MISO, the interrupt, MDC and the PHY reset are all known. The same check
run from time zero, before any clock runs, must report unknown outputs,
which shows that it can fail.

The device sets every flop at configuration, so ``global_rst`` in the
clock and reset unit is asserted from the start. In the netlist it is
declared 1 before any process waits on it, so the asynchronous resets
behind it would never see an edge, and the camera-side reset bridges
would stay unknown until a camera clock ran (the receivers' loss
detection then fed an unknown select into the lanes, whose command valid
went unknown when ``dma_up`` rose). The testbench therefore pulls
``global_rst`` low for 1 ns at 100 ns, before any clock edge, which stands
in for the configuration.

Results
-------

Both images were synthesized with the shell run apart
(``SYNTH_JOBS=2 make synth IMAGE=x``) and packed (``make pack IMAGE=x``).
The shell is the same in both, and so are its figures.

.. list-table:: Cells per unit, ``utilization.txt`` and ``pack.log``
   :header-rows: 1

   * - Unit
     - LUT sites
     - FF
     - EBR
     - MULT18X18D
   * - quad720 lane 0 to 3, each
     - 13,930 to 13,967
     - 8,312
     - 34
     - 13
   * - dual1080 lane pair 0 and 1, each
     - 28,584 and 28,666
     - 18,601
     - 62
     - 28
   * - shell, all units
     - 13,987
     - 11,164
     - 36
     - 0
   * - top (clocks, resets, I/O cells)
     - 177 (quad720), 175 (dual1080)
     - 730
     - 0
     - 0
   * - quad720 total
     - 69,993 of 83,640 (83.7%)
     - 45,142
     - 172
     - 52
   * - dual1080 total
     - 71,412 of 83,640 (85.4%)
     - 49,096
     - 160
     - 56
   * - TRELLIS_COMB after packing
     - 75,967 (90%) in quad720, 77,790 (93%) in dual1080
     -
     -
     -

A lane pair takes 650 to 770 LUT sites more than two quad720 lanes,
although each of its lanes is narrower.
The yosys runs took 1,119 s (quad720) and 1,790 s (dual1080) on two
processes on a loaded machine. A pair run needs about 830 s of CPU time
against about 220 s for a lane, and more than half of it goes to the
``share`` pass (484 s against 66 s), so the pair runs set the length of
a dual1080 synthesis. The CI check ``pack-dual1080``, run alone from an
empty build folder on three processes, took 1,484 s and gave a netlist
byte-identical to the first one.

.. list-table:: ``make shell-check``
   :header-rows: 1

   * - Comparison
     - Result
   * - quad720 against dual1080, shell in the top run (earlier flow)
     - 14,244 differences
   * - quad720 against dual1080, shell run apart
     - equal: 11 modules, 23,038 cells, 128,541 cell ports, and the two
       ``shell.json`` files are byte-identical
   * - ``renamed``, ``retyped``, ``rewired``
     - fail as they must, with 2, 1 and 2 differences, each naming the
       edited cell
   * - ``parameter``
     - fails as it must, with 25,230 differences in the four SDRAM
       channels and also in the MAC
   * - run time
     - about 1 min when both images are synthesized, 90 s more for the
       ``parameter`` shell run

Note that the power-up wait reaches only the SDRAM channels, yet 7,805 of
the differences are in the MAC. A change anywhere in the shell can
therefore move cells of other shell units, which must be expected when
the shell's placement is shared.

Synthesis of quad720 (``make synth``, the netlist that
``runs/pnr/quad720`` routed, with the shell still in the top run) gave
70,932 LUT sites of 83,640 (84.8%), 45,670 flip-flops, 171 block RAMs and
52 multipliers. A lane took 14,151 to 14,369 LUT sites, about 1.45 times
the 9,900 per lane of the resource estimate, and the shell about 13,700.
After packing nextpnr counted 76,842 TRELLIS_COMB (91%). That synthesis
took 460 to 606 s on three processes on a shared machine.

The first routed run that meets the lane clock (seed 1, 64 minutes) reaches
92.19 MHz on ``clk_lane`` and every camera, Ethernet and receive clock with
room to spare, and misses ``clk_sdram`` at 110.07 MHz against 133.33 MHz.
``runs/pnr/quad720/README.md`` has the figures, the worst paths and the
placement picture.

.. list-table:: ``tests/top/run.sh`` on the committed sources
   :header-rows: 1

   * - Check
     - Result
   * - ``steady``, ``slow_sdram``, ``dropouts``
     - pass: 408, 408 and 632 payloads, every table and slot equal to the
       model, 43 to 84 s each
   * - ``steady_128x24`` (not in the default list)
     - pass: 400 payloads, 57 s
   * - ``resets``
     - pass: 509 payloads, every table and counter equal to the model, and
       the receive counters count the frames sent after the MAC reset
       cleared them, 69 s
   * - ``threshold_write``
     - pass: 340 payloads, 51 s. The lane used to copy the threshold used
       two clocks before change detection took the new levels
   * - ``lane_payload_reset``
     - pass: 257 payloads, 62 s. Before the lane's payload FIFO took the
       lane reset, the MAC sent the cut payload's header in front of the
       next payload
   * - ``register_reset_values``, and the five runs that must fail
     - pass
   * - ``--icarus``
     - pass: 8,991 output checks after reset without an unknown, and the
       negative check reports unknown outputs before the clocks run

The dual1080 cases were run with ``tests/top/run.sh --image dual1080
--jobs 2`` on the dual1080 top level and the committed lane pair, whose
lanes still decide their own lines (``pair.rst``). Times are those of a
shared machine.

.. list-table:: ``tests/top/run.sh --image dual1080``
   :header-rows: 1

   * - Case
     - Result
   * - ``d_seam``, ``d_incompressible``, ``d_resets_lanes``
     - pass: 330, 330 and 296 payloads, both tables of both pairs equal to
       the model, 93 to 112 s each
   * - ``d_steady``
     - fail on pair 2: lines 1 to 15 of the illumination step frame are
       skipped at full bandwidth. Pair 0 passes all six frames
   * - ``d_one_channel_skip``
     - fail: only the right lane skips, so the statistics payload reports
       3,939 coded words where the pair rule gives 11,806
   * - ``d_dropouts``, ``d_lost_size``, ``d_resets_shell``
     - fail: the assertion in ``detect`` stops the run at the first abandon
       that reaches a right lane (``abandon at line 8 after 6 whole lines
       and 2 pixels``)
   * - ``register_reset_values``, and the six runs that must fail
     - pass

The skip in ``d_steady`` comes from the write-back rate. Over the writes
of the run the time from command to completion fits 7.6 us plus 9.7 ns a
word for a half line of 320 pixels, so a half line of 366 coded words
takes 11.2 us against a line time of 10.8 us, and the next line is
decided while that write-back is still open. If the fixed part scales
with the half line, as two lane clocks a pixel do, a 960-pixel half line
at the 1080p line time of 29.6 us leaves room for about 850 coded words,
which the illumination step frame exceeds (about 1.17 words a pixel at
640 x 16). This is an estimate from the short frames, and ``full_1080``
will show it at full size. With 1,000 samples a line (13.5 us) the same
``d_steady`` frames pass.

Known limits
~~~~~~~~~~~~

* With the shell held to the committed sites, quad720 meets every clock
  on all four heap seeds, and dual1080 (98.8% of the logic cells after
  packing, static placer) on seeds 2 and 3; the committed seed 4 misses
  the lane clock at 89.03 MHz, inside the right lane of a pair
  (``runs/pnr``).
* nextpnr's detail placer moves a few shell cells out of their floorplan
  regions (28 in the run of the committed sites); ``floorplan.py``
  reports them and does not prevent it (Floorplan, above).
* ``synth.sh`` repeats by hand the parameters that ``kbgs_top`` gives each
  lane unit, and ``merge_netlists.py`` checks only the ports. For the
  shell, ``synth.sh`` checks the text of the instance line in
  ``kbgs_top.sv`` instead, which catches a new parameter there but not a
  changed default of ``SDRAM_POWERUP_PS`` written in another form.
* The lane does not read the pair's counts link (``counts_in``) in either
  image, which ``lint.vlt`` waives by name.

* The four-state run uses the netlist that yosys elaborates, in which an
  unknown select makes a multiplexer's output unknown where the RTL's
  ``if`` would take the else branch. An unknown it reports may therefore
  not exist in the RTL. The SDRAM channel alone, run as RTL in Icarus,
  keeps its command pins known through initialization.
* The camera model takes one unplug, so the ``unplugged`` scene plays only
  its first, and the camera comes back at the next frame of the file rather
  than at the scene's return frame. The checker replays the frames the
  camera actually sent. Clock wander is not modelled, only the offset and
  a drift per frame.
* No case fills a MAC payload FIFO on purpose, so the stall path of the
  payload port is left to the MAC and lane unit testbenches.
* A channel reset drops CKE at once, which the SDRAM model would report as
  power-down. The testbench tells the model to expect a new initialization
  when the channel's reset source rises.
* Only the MAC receive port is given a transfer in the first clock after
  its reset ends. After a MAC reset the testbench sets up the first
  nibble of the next receive frame for the first receive clock edge after
  ``rst_rx`` falls, and the receive counters must still count that frame.
  The other ports are fed by logic that the same reset clears, so the
  testbench can only log their first clock, and no run so far has a
  transfer offered there.
* The PHY model allows a cut frame of one named lane. A reset of either
  lane of a pair resets both, so in dual1080 the testbench allows a cut
  of any lane during a lane reset. A lost payload of the other pair is
  still caught by the checker.
* The right lane of a pair sends no statistics payload, so after a lane
  reset two frames of the same number follow each other in its capture.
  The checker tells them apart by the mask line numbers starting again.
* The FRAME_SIZE case writes the camera's own size again, because a new
  size would need frames of that size from the camera model.
