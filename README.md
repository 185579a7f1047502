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
| [doc/receiver.rst](doc/receiver.rst), [doc/sdram.rst](doc/sdram.rst), [doc/mac_regs.rst](doc/mac_regs.rst) | shell units, with the SDRAM I/O budget |
| [doc/pins_clocks.rst](doc/pins_clocks.rst) | pin and bank plan, PLLs, resets, crossings |
| [doc/top.rst](doc/top.rst), [doc/pair.rst](doc/pair.rst) | shell, top level, build flow, top-level testbench; the dual1080 lane pair |
| [doc/model.rst](doc/model.rst), [doc/protocol_check.rst](doc/protocol_check.rst) | bit-exact model, Murphi models of the line-slot protocol |
| [doc/scenes.rst](doc/scenes.rst) | acceptance scenes |
| [runs/](runs) | figures and run records |

## Testing

The CI check set runs with

    make test

It prints one line per check and closes with a count of passed and
failed checks. `.ci/run` installs what the checks need and calls it. The
set covers the scene generator, the model's 551 unit tests and the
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
images (with four comparisons that must fail), and the planted-fault table
(`tests/mutants/table.json`, every row must be caught). Build output goes
to `build/`. On this machine the set took about 21 minutes with 8 jobs
before the dual1080 checks were added, bounded by the four-state run (16
minutes). The longest checks now start first. On a loaded machine the
dual1080 pack check took 25 minutes where the four-state run took 27, so
it should take about as long as the four-state run, and the shell check
adds about a minute after it. The whole set has not been timed since.

Other targets, most of them outside CI:

| Target | Runs |
| --- | --- |
| `make model` | the Murphi models of the line-slot protocol, about 4 minutes |
| `make ratio` | coded ratio, line-rate channel load and fixed against floating point on full-size scenes, about 25 minutes on 4 cores |
| `make top-full` | the top-level testbench with four cameras at 1280 x 720 over four frames, about two and a half hours |
| `make coverage` | line coverage of `rtl/` by the top-level testbench against the 90% bar, about six minutes |
| `make top-netlist` | the steady case on the synthesized quad720 netlist, about an hour |
| `make synth IMAGE=dual1080`, `make pack IMAGE=dual1080` | synthesis and packing of one image (`quad720` by default), also run by CI |
| `make shell-check` | the shell's netlist in quad720 against dual1080, and the four comparisons that must fail, also run by CI |
| `make pnr IMAGE=quad720 SEED=n` | full place and route of one image on one seed, about an hour for quad720 |
| `make full` | synthesis, packing and place and route of both images on seeds 1 to 4, then the shell check |

## Status

Figures come from the runs named in each row, recorded in `runs/` and in
the unit documents, with the commit that each run was made on. The
place-and-route figures come from commits 2c5c2fd and 6228afa. Of the
commits after 6228afa only 98244c9 (NV in 18 bits) changes the RTL, and
it was tested in CI and timed as a lane alone, but not placed and routed.

### Met

| Target | Figure | Run |
| --- | --- | --- |
| decode of encode exact on every frame | every line of every frame of every scene, 22,320 to 118,075 line decodes per scene | `runs/coded_ratio` |
| coded state below break-even on the acceptance scenes | mean 0.24 to 0.46 of raw per scene, worst frame mean 0.603, against 0.72 (quad720) and 0.63 (dual1080) at 70% channel efficiency | `runs/coded_ratio` |
| line-rate channel load on the acceptance scenes | at most 0.836 of the channel per line period, under the 85% design point | `runs/channel_occupancy` |
| SDRAM controller efficiency of at least 85% | 86.5 to 97.4% on the line pattern | `tests/sdram`, `doc/sdram.rst` |
| two-lane split equal to the whole frame (model) | 0 differences at 1920 x 1080 and 640 x 360 | `runs/coded_ratio` split check |
| line-slot protocol model-checked | five configurations without error or deadlock, nine seeded faults caught | `make model`, `doc/protocol_check.rst` |
| every port has its pin and I/O standard | 318 ports on 318 balls, checked against the package database | `scripts/check_lpf.py` |
| quad720 top level against the model on short frames | steady, slow SDRAM, dropout, reset (each domain alone in mid-traffic, and a lane reset in the middle of a payload) and threshold-write cases: every mask and statistics payload, line table and stored slot equal to the model | `tests/top`, CI |
| quad720 top level against the model at 1280 x 720 over several frames | two frames of four cameras: 5,768 payloads, every line table and slot equal to the model, no line skipped, 2c5c2fd | `runs/top_full` |
| quad720 placed and routed at full size, every clock met | heap seeds 2, 3 and 4 and static seed 4 of 2c5c2fd, heap seeds 2 and 4 and static seed 4 of 6228afa: lane 90.6 to 97.3 MHz at 90, SDRAM 133.7 to 151.5 at 133.33, eth, rx and cameras with margin, no hold violation, 91% of the logic cells | `runs/pnr/quad720` |
| no unknown control output after reset (four-state run) | 8,991 checks of every control output on the elaborated netlist in Icarus, none unknown | `tests/top/run.sh --icarus`, CI |
| testbench passes on the synthesized netlist | steady case on the quad720 netlist of 5928c1f, every payload, table and slot equal to the model, and it fails with one LUT inverted | `runs/netlist` |
| 90% of the RTL's lines covered by the top-level testbench | 94.88% of the quad720 image (2,926 of 3,084 lines) on 2c5c2fd | `runs/coverage` |
| lane resets never put a cut payload on the wire | 40 lane resets per seed on four seeds at every phase of the payload path, 15 planted faults caught | `tests/mac` |
| lane pair equal to the model on steady scenes | five cases at 640 and 1280 wide | `tests/pair` |

### Open

- **Timing on every seed.** With the heap placer, now the default, every
  clock is met on seeds 2, 3 and 4 of 2c5c2fd and on seeds 2 and 4 of
  6228afa, which is what a release asks of the committed seed (4) and one
  other. The other runs miss the lane clock (80.5 to 89.6 MHz), always on
  the loop through the receiver-to-lane register slice and the lane's
  stream ready, or the SDRAM clock (126.6 to 132.2 MHz on static seeds 2
  and 3 of 2c5c2fd, from reset flops that synthesis had merged, and 126.9
  on static seed 1 of 6228afa) (`runs/pnr/quad720`).
- **dual1080.** The lane pair passes its steady cases, but the left lane
  does not yet decide skips, abandons and table clears for both lanes, so
  those cases are not built, and the pair meets 105.7 MHz alone against
  120. The top level stops elaboration for `IMAGE = "dual1080"`, so the
  shell's cell sites are not yet shared between two routed images.
- **Four full-size frames.** The first four-frame run at 1280 x 720
  stopped at 101 ms on an SDRAM bus error from the testbench's board
  wrapper (fixed in a2cef3c), and the run on the fixed wrapper did not
  finish within this round (`runs/top_full`).
- **Release runs.** No full-length 1920 x 1080 run, and the netlist smoke
  test takes about an hour (`make top-netlist`), so it runs outside CI.

### Known issues

- Fixed against floating point misses the 1% bar on the illumination
  scene: 1.39% of pixels (2.86% before the threshold rounding was
  settled). The rest comes from the variance-code law during the ramp
  before the step (`runs/fixed_vs_float`, DR-18). Two attempts are
  recorded.
- The worst line of the dual1080 illumination scene codes to 0.770 of
  raw, above the 0.76 break-even at 85%. Its line period still loads the
  channel to 0.836 only, because the line read in the same period is
  cheaper.
- Out of context, the SDRAM channel reaches 180.1, 166.9 and 167.9 MHz on
  seeds 1 to 3 against its 177 MHz aim (limited by the write FIFO's block
  RAM, read without its output register, into the DMA's head register),
  and the MAC's eth clock meets 166 MHz with less than 1% to spare on two
  seeds of three (`runs/ooc`).
- The lane alone misses its 120 MHz aim on some seeds, limited inside the
  state decoder and encoder: 117.0, 122.9 and 123.8 MHz on seeds 1 to 3
  before the NV change, and 114.6, 117.6 and 117.5 MHz with it (2c5c2fd
  with the change applied), although the change touches none of those
  paths and makes the netlist smaller (`runs/ooc`).
- In the full device the lane clock can be limited by the register slice
  between a receiver and its lane, because the lane's stream ready depends
  on the offered word (87.9 MHz on static seed 1 of 2c5c2fd).
- The logic cells are at 91% after packing (76,085 TRELLIS_COMB on
  2c5c2fd), against about 65% in the requirements' budget. A lane is
  about 14.0k LUT sites against the 9,900 LUTs estimated, and the state
  decoder, encoder and detection are each above their estimate
  (`scripts/flow/lane_units.sh`, DR-19). At this fill the static placer
  did not converge on two seeds of earlier netlists.
- The register file takes 1.5k LUTs against the 1k estimate, mostly its
  read multiplexer over the lane status wires.
- The time-shared codec needs more than a line period for a line coded
  just under break-even whose long codes all come first: 2,923 lane clocks
  at 960 pixels against 2,667 and 4,023 at 1280 against 4,000. The
  encoder's write-back of such a line can still be open when the next line
  ends, so the rest of the frame would skip. The codec testbench measures
  these lines without a limit, so this is a listed miss, while ordinary,
  evenly coded break-even and raw lines are held to 2.5 clocks per pixel.
  Alone, the encoder reaches 130.7, 119.9 and 126.0 MHz on seeds 1 to 3
  against 120, and the decoder 120.3 to 122.4 (`doc/codec.rst`).
- A lane reset while that lane's frame is on the wire cuts the frame.
  The MAC testbench covers it, but no top-level case reaches it, so the
  top-level coverage of `eth_tx.sv` fell to 88.2%.
- No top-level case writes a line raw, aborts a write-back (FRAME_SIZE
  written during traffic), drives MDIO, writes MODEL or sends RX_ER
  (`runs/coverage`). The unit testbenches cover these.
- The SDRAM board wrapper's missed DQ change (`runs/top_full`) has no
  short regression case in `tests/sdram` yet.
- Paths between unrelated clocks are not bounded by the constraints, so
  the skew of Gray-coded buses is checked only in the receiver's own
  out-of-context run.
- The MISO timing at 15 MHz leaves 2.3 ns with assumed host and board
  figures.
- Payloads dropped for a full payload FIFO, and frames taken while an
  SDRAM channel is down, are not counted.
- Lint of the top level waives unused signals in the lane and detection
  sources, because the pair's seam ports are unused in quad720, and
  missing pins at the quad720 lane instances (`scripts/flow/lint.vlt`).
- The lane feeds change detection one row late to meet the abandon
  rule, which costs 3 EBR and a line of mask latency.
- The scene `binary_noise` joins the default scene list of `make ratio`,
  whose recorded figures in `runs/` predate it.
