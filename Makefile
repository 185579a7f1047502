# kokkola-bgs build and check targets
PYTHON ?= python3
BUILD_DIR ?= $(CURDIR)/build
export BUILD_DIR

.PHONY: test model model-test ratio input-pause

test:
	$(PYTHON) scripts/run_tests.py

model:
	$(MAKE) -C murphi BUILD_DIR=$(BUILD_DIR)/murphi

model-test:
	$(PYTHON) -m pytest -q model/tests tests/cases

# top level: lint, testbench, synthesis, packing, place and route
IMAGE ?= quad720
# the committed seed
SEED ?= 4
FULL_SEEDS ?= 1 2 3 4

.PHONY: lint top-test top-xcheck top-full top-full-dual coverage top-netlist synth pack pnr pnr-report shell-check \
	shell-sites site-check full

lint:
	scripts/flow/lint.sh $(IMAGE)

top-test:
	tests/top/run.sh

top-xcheck:
	tests/top/run.sh --icarus

# four lanes at 1280x720 over four frames, outside CI
top-full:
	TOP_TIMEOUT=14400 tests/top/run.sh full_720

# two cameras at 1920 x 1080 over four frames, with the illumination step and an unplugged camera
top-full-dual:
	TOP_TIMEOUT=14400 tests/top/run.sh --image dual1080 full_1080

# line coverage of rtl/ by the top-level testbench, against the 90% release bar
coverage:
	tests/top/coverage.sh

# steady case on the synthesized quad720 netlist, outside CI (about an hour)
top-netlist:
	tests/top/netlist.sh

synth:
	scripts/flow/synth.sh $(IMAGE)

pack:
	scripts/flow/pack.sh $(IMAGE)

pnr:
	scripts/flow/pnr.sh $(IMAGE) $(SEED)

pnr-report:
	$(PYTHON) scripts/flow/report.py $(BUILD_DIR)/pnr/$(IMAGE)/seed$(SEED)

# the shell's netlist in quad720 against dual1080, with the comparisons that must fail
shell-check:
	scripts/flow/shell_check.sh

# Shell sites taken from the routed IMAGE on SEED into the committed
# constraints. For a new shell, that run is placed first with the shell
# kept to constraints/shell_floorplan.json:
# make pnr IMAGE=quad720 SEED=1 SHELL_SITES=
shell-sites:
	$(PYTHON) scripts/flow/shell_sites.py $(BUILD_DIR)/pnr/$(IMAGE)/seed$(SEED) constraints/shell_sites.json \
	    --image $(IMAGE) --seed $(SEED)

# every shell cell's site in quad720 against dual1080, both routed on SEED
site-check:
	$(PYTHON) scripts/flow/site_check.py $(BUILD_DIR)/pnr/quad720/seed$(SEED)/routed.json \
	    $(BUILD_DIR)/pnr/dual1080/seed$(SEED)/routed.json

# Release runs from the committed sources: both images synthesized, packed,
# and placed and routed on every seed of FULL_SEEDS, then the shell check and
# the site check on each seed. Each run is reported even when an earlier one
# fails.
full:
	status=0; \
	for image in quad720 dual1080; do \
	    scripts/flow/pack.sh $$image || status=1; \
	    for seed in $(FULL_SEEDS); do scripts/flow/pnr.sh $$image $$seed || status=1; done; \
	done; \
	scripts/flow/shell_check.sh || status=1; \
	for seed in $(FULL_SEEDS); do \
	    echo "site check, seed $$seed"; \
	    $(PYTHON) scripts/flow/site_check.py $(BUILD_DIR)/pnr/quad720/seed$$seed/routed.json \
	        $(BUILD_DIR)/pnr/dual1080/seed$$seed/routed.json || status=1; \
	done; \
	exit $$status

# model figures: coded ratio, line-rate channel load, fixed against floating point
ratio:
	$(PYTHON) tools/ratio.py --frames 31 --jobs 4
	$(PYTHON) tools/occupancy.py
	$(PYTHON) tools/fixed_vs_float.py --frames 31 --jobs 4

# how long a lane takes no input while it gives a frame up, at the widest line
# of each image, over twelve event times of a line period (runs/input_pause)
input-pause:
	$(PYTHON) tools/input_pause.py --jobs 14
