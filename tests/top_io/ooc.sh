#!/usr/bin/env bash
# Clock and reset unit alone, out of context
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD_DIR:-build}/top_io/ooc_clock_reset
mkdir -p "$out"

cat > "$out/synth.ys" <<YS
read_verilog -lib -specify +/ecp5/cells_sim.v
read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --top clock_reset \
    rtl/common/reset_bridge.sv rtl/common/sync_bit.sv rtl/top/clock_reset.sv
synth_ecp5 -top clock_reset -json $out/clock_reset.json
YS
yosys -q -l "$out/synth.log" "$out/synth.ys"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --threads 2 --out-of-context \
    --json "$out/clock_reset.json" --sdc tests/top_io/clock_reset_ooc.sdc \
    --report "$out/report.json" -l "$out/pnr.log" 2> "$out/pnr.stderr"
