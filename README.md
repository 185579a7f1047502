# kokkola-bgs

Background subtraction for surveillance recorders on one LFE5U-85F
(grade 8, CABGA756). One SystemVerilog source builds two images: quad720,
four 720p30 cameras with one lane each, and dual1080, two 1080p30 cameras
each split across a pair of lanes. Every lane keeps a three-component
Gaussian mixture per luma pixel in its own SDRAM, coded losslessly, and
sends motion masks and frame statistics over RGMII. A host reads and
writes registers over SPI.

## Documents

| Document | Contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | algorithm in fixed point, stored state, coded line, line-slot protocol, split, rates, clocks, resets |
| [doc/interface.rst](doc/interface.rst) | board ports, shell-to-lane ports, packets, register map |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes, covering tests and status |
| [doc/lane.rst](doc/lane.rst), [doc/codec.rst](doc/codec.rst), [doc/detect.rst](doc/detect.rst) | lane, state codec, change detection |
| [doc/receiver.rst](doc/receiver.rst), [doc/sdram.rst](doc/sdram.rst), [doc/mac_regs.rst](doc/mac_regs.rst) | shell units, with the camera and SDRAM I/O budgets |
| [doc/pins_clocks.rst](doc/pins_clocks.rst) | pin and bank plan, PLLs, RGMII I/O budget, resets, crossings |
| [doc/top.rst](doc/top.rst), [doc/pair.rst](doc/pair.rst) | shell, top level, build flow, top-level testbench; the dual1080 lane pair |
| [doc/model.rst](doc/model.rst), [doc/protocol_check.rst](doc/protocol_check.rst) | bit-exact model, Murphi models of the line-slot protocol |
| [doc/scenes.rst](doc/scenes.rst) | acceptance scenes |
| [runs/](runs) | figures and run records |

## Testing

The CI check set runs with

    make test

It prints one line per check and closes with a count of passed and
failed checks. `.ci/run` installs what the checks need and calls it. The
set covers the scene generator, the model's 595 unit tests and the
tools' self-tests, the constraint checker, the clock, reset and I/O
layer, the unit testbenches of the receiver, SDRAM channel, MAC,
register file, change detection, state codec, lane and lane pair (each
against the model where the model has the answer, each with runs that
must fail), Verilator lint of the whole top in both images, the top-level
testbench on short frames (four cameras on drifting clocks, four SDRAM
models, the PHY model and an SPI host, every payload and the stored
state checked against the model), the four-state reset run of the top
level in Icarus, synthesis of both images with
packing for the device, the comparison of the shell's netlist in the two
images (with four comparisons that must fail), the shell-site lock, the
site check and the shell floorplan on small designs (`tests/flow`), and the planted-fault table
(`tests/mutants/table.json`, rows drawn by `scripts/mutants.py` and rows
added for reported faults, every row must be caught). Build output goes
to `build/`. The top-level runs report the cases listed in `run.sh` as
known misses (see Known issues) as MISS, and fail if one of them passes.
On this machine `.ci/run` took 6.8 minutes with 8 jobs on a clean clone
of b6912ca, every check passing, with the machine otherwise idle (10.1
minutes on 097ffae, also idle).

Other targets, most of them outside CI:

| Target | Runs |
| --- | --- |
| `make model` | the Murphi models of the line-slot protocol, about 4 minutes |
| `make ratio` | coded ratio, line-rate channel load and fixed against floating point on full-size scenes, about 25 minutes on 4 cores |
| `make top-full` | the top-level testbench with four cameras at 1280 x 720 over four frames, about two and a half hours |
| `make top-full-dual` | the dual1080 top-level testbench with two cameras at 1920 x 1080 over four frames |
| `make coverage` | line coverage of `rtl/` by the top-level testbench against the 90% bar, about six minutes |
| `make top-netlist` | the steady case on the synthesized quad720 netlist, about an hour |
| `make synth IMAGE=dual1080`, `make pack IMAGE=dual1080` | synthesis and packing of one image (`quad720` by default), also run by CI |
| `make shell-check` | the shell's netlist in quad720 against dual1080, and the four comparisons that must fail, also run by CI |
| `make pnr IMAGE=quad720 SEED=n` | full place and route of one image on one seed, with the shell held to `constraints/shell_sites.json`, 40 to 90 minutes |
| `make shell-sites IMAGE=quad720 SEED=n` | the shell sites file from a routed image placed with the shell floorplan (`make pnr ... SHELL_SITES=`) |
| `make site-check SEED=n` | every shell cell's site in the routed quad720 against dual1080 of one seed |
| `make input-pause` | how long a lane holds its stream input while it gives a frame up, at the widest line of each image, 120 top-level runs, about 25 minutes on 14 cores (`runs/input_pause`) |
| `make full` | synthesis, packing and place and route of both images on seeds 1 to 4, then the shell check and the site check of each seed |

## Status

Figures come from the runs named in each row, recorded in `runs/` and in
the unit documents, with the commit that each run was made on. The RTL
of this commit is that of 940921d. Both images were placed and routed
with the RTL of 940921d and the flow of bf853b7, with the shell held to
the committed sites, which come from quad720 placed with the shell
floorplan (`constraints/shell_floorplan.json`); dual1080 with the static
placer. No ECO was applied to either layout. Coverage and the netlist
smoke test ran on 940921d, whose RTL is unchanged.

### Met

| Target | Figure | Run |
| --- | --- | --- |
| fixed-point masks within 1% of floating point | every scene under 1%, the worst the illumination step at 0.683% (1.387% before the graded variance step), d95200a | `runs/fixed_vs_float` |
| decode of encode exact on every frame | every line of every frame of every scene, 20,880 to 127,344 line decodes per scene, d95200a | `runs/coded_ratio` |
| coded state below break-even on the acceptance scenes | mean 0.24 to 0.45 of raw per realistic scene, worst frame mean 0.602, against 0.72 (quad720) and 0.63 (dual1080) at 70% channel efficiency, d95200a | `runs/coded_ratio` |
| line-rate channel load on the acceptance scenes | at most 0.823 of the channel per line period, under the 85% design point, d95200a | `runs/channel_occupancy` |
| every coded line encoded within its line period | the worst-order lines at 960 and 1,280 pixels go raw and finish in 2,167 and 2,887 clocks against 2,666 and 4,000, held as a pass or fail check that fails on the earlier encoder, 840d836 | `tests/codec`, `doc/codec.rst` |
| SDRAM controller efficiency of at least 85% | 86.5 to 97.4% on the line pattern | `tests/sdram`, `doc/sdram.rst` |
| two-lane split equal to the whole frame (model) | 0 differences at 1920 x 1080 and 640 x 360 | `runs/coded_ratio` split check |
| line-slot protocol model-checked | five configurations, the pair among them, without error or deadlock, nine seeded faults caught; protocol case 6 runs in the pair testbench | `make model`, `doc/protocol_check.rst` |
| every port has its pin and I/O standard | 318 ports on 318 balls, checked against the package database | `scripts/check_lpf.py` |
| each external interface has a timing budget, its assumed figures marked | smallest margins: SDRAM 0.375 ns, MISO 2.3 ns, cameras 2.94 ns (hold), RGMII receive 0.58 ns with the DELAYG on the data, RGMII transmit 0.15 ns with TXC at 81 degrees; paper budgets on assumed figures | `doc/sdram.rst`, `doc/mac_regs.rst`, `doc/receiver.rst`, `doc/pins_clocks.rst`, `runs/io` |
| quad720 top level against the model on short frames | steady, slow SDRAM, dropouts, resets (each domain alone in mid-traffic), threshold write, lane reset in a payload, MDIO, MODEL write, RX_ER, a FRAME_SIZE write that aborts a write-back, a lane reset while its frame is on the wire, a channel reset before a frame start, and one camera incompressible while the others hold their rate: every payload, line table, slot and counter equal to the model | `tests/top`, CI |
| dual1080 top level against the whole-frame model on short frames | steady, seam, dropouts and camera loss, incompressible, a skip forced on one channel of a pair, camera lost with a FRAME_SIZE write, each lane reset alone and each shell domain reset alone | `tests/top --image dual1080`, CI |
| lane pair decides for both lanes | throttle on either channel, camera lost, failed line, either lane reset, protocol case 6, FRAME_SIZE write, all equal to the whole-frame model | `tests/pair`, CI |
| four cameras at 1280 x 720 over four frames | 11,536 payloads, every line table and slot equal to the model, no line skipped, f650144 | `runs/top_full` |
| unplugged camera and dropouts at 1280 x 720 over five frames | camera 0 unplugged mid-line for half a frame and relearned from its stored state, camera 2 abandoning three frames on dropouts, 13,147 payloads equal to the model, f650144 (checked again after a checker fix) | `runs/top_full` |
| incompressible scene counted while the other channels hold their rate (full size) | camera 0 skips 719 lines in its fourth frame, counted in LINES_SKIPPED and the statistics, lanes 1 to 3 skip nothing, f650144 | `runs/top_full` |
| the shell is the same netlist in both images | 11 modules, 23,947 cells, every name, type, parameter and net equal, and four planted changes caught | `scripts/flow/shell_check.sh`, CI |
| shell cells on the same sites in both routed images | every one of the 27,989 shell cells bound to the committed sites in all twelve locked runs of bf853b7, and `site_check.py` equal between quad720 and dual1080 on seeds 1 to 4; a copy with one cell moved one tile fails, and `tests/flow` fails on moved, missing and unplaced cells | `runs/pnr`, `doc/top.rst`, CI |
| shell along the edges, the middle left to the lanes | the committed sites come from a quad720 run with the shell kept to regions next to its banks; 5,589 shell cells in the middle of the device against 13,613 before, and the same commands give a byte-identical sites file | `runs/pnr/quad720`, `doc/top.rst` Floorplan |
| quad720 meets every clock, hold too, on the committed seed and at least one other | all four heap seeds with the shell held: lane 93.01 to 94.30 MHz, SDRAM 159.1 to 168.9 MHz, no hold violation, bf853b7 | `runs/pnr/quad720` |
| no unknown control output after reset (four-state run, quad720) | 8,991 checks of every control output in Icarus, none unknown | `tests/top/run.sh --icarus`, CI |
| 90% of the RTL's lines covered by the top-level testbench | 94.32% of quad720 and 95.75% of dual1080, 940921d | `runs/coverage` |
| the testbench passes on the synthesized netlist | the steady case on the quad720 netlist of 940921d, 391 payloads equal to the model, and the checker's negative run fails | `runs/netlist` |
| a pair given up early in a frame takes the next frame | stops of every kind in either lane from 1.5 to 1.9 line times into a frame, and at the clock in which the right lane leaves a line end, each frame abandoned at line 1 or 2 and the next one equal to the model; the cases hang on 550b1e9 | `tests/pair`, `runs/regressions`, CI |
| row 0 never sees the previous frame as its upper neighbour | flat frames of luma 100 then 127, no pixel of the second matching, in a lane and at a pair's seam columns; fails on 550b1e9 | `tests/lane`, `tests/pair`, CI |
| no line-table read beside a clear, and no read command granted after one | frame-size writes and `dma_up` falls from the clock before the lookup of line 0 to eight clocks after it, in a lane and in either lane of a pair; fails on 550b1e9 | `tests/lane`, `tests/pair`, CI |
| an open SDRAM row closed within tRAS(max) at a board reset | `rst_n` low for 2 us during a row burst at the top level and the same at the SDRAM level, checked by the model's tRAS(max) check; both fail on 550b1e9 (143 us) | `tests/top`, `tests/sdram`, CI |
| least vertical blanking stated | 2 lines in quad720, 3 in dual1080 at the full line period (2 fail in dual1080), 550b1e9 | `runs/vblank` |
| payload drops and frames taken with a channel down are counted | DROPPED (cut payloads, frame starts with the channel down) and FULL_DROPPED (payloads dropped at a full lane FIFO), each checked exactly in the unit testbenches and at the top level | `tests/spi`, `tests/mac`, `tests/lane`, `tests/top` |
| a read that finds the command register taken waits for it | with every command left 24 clocks in the register of the lane and 8 in those of the pair, reads wait behind a write-back command 52 times in the lane and 35 and 36 times in the pair's lanes (e84b6d0), every payload and slot equal to the model, and in the lane every valid lookup followed by its read command. The inverted wait (planted-fault rows 7 and 8) fails both cases, and before them it passed every check | `slow_commands` in `tests/lane` and `tests/pair`, CI, `runs/planted_faults` |
| lane resets never put a cut payload on the wire | 40 lane resets per seed on four seeds, 15 planted faults caught | `tests/mac` |

### Open

- **dual1080 place and route.** 940921d packs to 82,637 TRELLIS_COMB
  (98.8%). With the shell held to the committed sites and the static
  placer, seeds 2 and 3 meet every clock (lane 90.26 and 92.63 MHz), and
  the committed seed 4 and seed 1 miss the lane clock at 89.03 and 84.86
  MHz inside the right lane of a pair, so the release rule is not met.
  With heap all four seeds miss (70.76 to 84.48 MHz). The committed seed
  stood at 81.02 MHz before this round (`runs/pnr/dual1080`).
- **Full-length dual1080.** `full_1080` (two cameras at 1920 x 1080,
  illumination step and unplugged camera, four frames) on 53f0684 failed
  on two mask bits, each in the last column of a lane's half line (the
  frame's right edge in lane 1, the seam column in lane 2), in frames 2
  and 3. The cause was detection's two line memories, sized for the
  lane's 960 columns where a pair lane's filter line holds 962; the pair
  case `full_width` (1920 x 8) fails the same way before the fix and
  passes after it, but the full-size run was not repeated
  (`runs/top_full`).
- **Incompressible scene over six frames.** The full-size case now runs
  six frames with the overrun check, so that the resume rule is seen to
  bring the skipped lines back; it has not been run. dual1080 has the
  short case only.
- **Netlist smoke test in dual1080.** It passes on the quad720 netlist of
  940921d and was not run on the dual1080 netlist.
- **Four-state run in dual1080.** Icarus cannot elaborate the string
  comparisons of the dual1080 testbench, so the run covers quad720 only.

### Known issues

- Logic headroom: quad720 is at 95.4% of the logic cells after packing
  and dual1080 at 98.8% (940921d, with the boundary buffers), against the
  aim of 85% and about 65% in the requirements' budget. The graded variance step added about 640
  cells and 6 EBR a lane, the pair's third held line and registered
  decisions about 1,000 cells a pair. The register file's settings copy
  saved about 60 cells. Nothing else was cut this round, and the units
  above their estimates (state decoder, encoder, detection, the lane's own
  glue) are where the cells are (`scripts/flow/lane_units.sh`, DR-19).
- A line under the encoder budget can still complete after its line
  period, because the DMA starts a write burst only when all its words are
  queued, so code 2 comes 203 to 404 lane clocks after the last word
  against the 64 allowed (DR-20). The bound's slack also sends some cheap
  lines raw (DR-21).
- The encoder budget is the full-size line period at any width, so short
  frames on compressed line timing can overrun on heavy lines. The cases
  `abort_cut_256` (quad720, 256-sample lines) and `d_steady` (dual1080,
  800-sample lines) fail for this reason and run as listed misses; the
  same frames pass on 310- and 1,000-sample lines. A budget scaled with the
  width was tried and sent nearly every short lane-testbench line raw, so
  it was not kept.
- In a pair the read-ahead of line t + 4 waits for the write-back of line
  t in the same bank (DR-22), and a clear in the drain lines is not
  specified (DR-23).
- The lane pair alone reaches 106.5, 105.3 and 103.8 MHz on seeds 1 to 3
  against its 120 MHz aim, limited by the right lane's slot decision into
  the column-memory read enables and by detection's noise unit
  (`doc/pair.rst`).
- The lane alone reaches 124.2, 120.2 and 117.5 MHz with the graded
  variance step (125.7, 128.4 and 123.6 before it), missing 120 on seed 3
  in detection's noise unit and the encoder (`runs/ooc`).
- Out of context the SDRAM channel reaches 168.4, 171.8 and 172.1 MHz
  against 177, limited by the write FIFO's block RAM into the DMA's head
  register. Three attempts (a stage register after the RAM, and prefetch
  buffers of one and two stages) were placed away from the RAM row; only
  the RAM's own output register, which yosys does not infer, is left
  (`runs/ooc`).
- The MAC's eth clock alone reaches 167.9, 168.8 and 165.4 MHz against
  166, limited by the FIFO RAM output routing (`runs/ooc`).
- The worst line of the dual1080 illumination scene codes to 0.773 of
  raw, above the 0.76 break-even at 85%; its line period loads the channel
  to 0.823 only, because the line read in the same period is cheaper.
- A FRAME_SIZE write or an SDRAM channel reset in mid-frame can fail a
  line of the camera's receiver in either image, which RX_ERRORS counts
  with no camera fault. While a lane gives the frame up at the widest
  line, it holds its input for at most 8,335 lane clocks (92.6 us) from
  the event in quad720 and a pair for 8,231 (91.5 us) in dual1080. This is
  a bound worked out from the abandon's steps with both queued lines
  stored raw (`doc/lane.rst`). A port's line FIFO in dual1080 has room for
  about 14 us beyond its peak, so the pair fails the line in progress.
  quad720's FIFO holds a line and 760 words, so a pause longer than a line
  period (44.4 us) can fail a line there too. Probe runs on f4135ee took
  up to 7,068 clocks in quad720, with ready low for up to 6,109 and a
  failed line, and 8,169 in dual1080. A pair can already be holding its
  input at a line end when the event comes, and the longest held run seen,
  counted from there, was 8,765 clocks (97.4 us) (`runs/input_pause`).
  Bounding the pause would be an RTL change.
- The SDRAM model stops the run when a channel reset changes the command
  pins or the write data within the setup or hold window of a clock edge,
  or drops the data drivers inside a write burst. `doc/sdram.rst` accepts
  both, since the PRECHARGE ALL and the initialization that follow clear
  whatever the device made of that cycle, and the table is cleared. The CI
  cases' reset times miss the window, but 26 of the 72 channel-reset runs
  of the input-pause sweep and 7 of the 26 channel resets of its probe
  runs stopped this way, so those have no figure (`runs/input_pause`).
- No lane or pair case brings a read to the lane's command register in the
  clock a write-back command is granted there, so that path of the read's
  wait is not exercised. The testbenches count it, and it is 0 in every
  case. The pair testbench has no bound line-slot checker, so a read the
  pair never issues shows there only as a hang (`runs/planted_faults`).
- A receiver reset no longer drops the two words the lane has already
  taken; a frame start among them starts a frame that is abandoned at row
  0 (`doc/lane.rst`).
- Paths between unrelated clocks are not bounded by the constraints, so
  the skew of Gray-coded buses is checked only in the receiver's own
  out-of-context run.
- The MISO timing at 15 MHz leaves 2.3 ns with assumed host and board
  figures.
- RGMII transmit keeps 0.15 ns of setup and hold only with the assumed
  PLL duty-cycle and skew figures. The PHY must run with its own receive
  delay on and its transmit delay off. The ECP5 figures of the camera and
  RGMII budgets (input register window, DDRX1 windows, PLL duty cycle)
  and the BT.1120 data timing were not read from those documents, so the
  budgets must be checked against them before release.
- The lane feeds change detection one row late to meet the abandon
  rule, which costs 3 EBR and a line of mask latency.
- The shell floorplan's regions are not held exactly: nextpnr's detail
  placer swaps cells without looking at their region, so 28 of the
  27,989 shell cells of the committed sites lie outside their region,
  four of them receiver reset LUTs in the middle of the device.
  `floorplan.py` reports them and the free run does not fail on it, and
  the test that every shell cell stays inside its region is kept as an
  expected failure in `tests/flow` (it fails on four of five seeds of the
  small design).
- The MAC takes the west edge of its region, between lanes 2 and 3 and
  their SDRAM channels, and the register file along the bottom gives the
  longest quad720 lane path (a FRAME_SIZE write pulse into lane 0, 10.74
  ns on seed 4).
- To pack the shell alike in both images, `shell_boundary.py` adds a
  buffer LUT to each flip-flop fed across the shell boundary (56 in
  quad720, 8 in dual1080), one LUT delay on those paths that the
  synthesized netlist does not have.
- A row open when the SDRAM PLL loses lock stays open until the PLL locks
  again, since no command can be sent without its clock, and a row open
  at an FPGA reconfiguration waits out the full power-up sequence.
