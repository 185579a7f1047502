#!/usr/bin/env bash
# Top level with the shell placeholder through yosys, nextpnr and ecppack
set -euo pipefail
cd "$(dirname "$0")/../.."

image=${1:-quad720}
out=${BUILD_DIR:-build}/top_io/pnr_$image
mkdir -p "$out"

cat > "$out/synth.ys" <<YS
read_verilog -lib -specify +/ecp5/cells_sim.v
read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --top io_top -G IMAGE="$image" \
    rtl/common/reset_bridge.sv rtl/common/sync_bit.sv \
    rtl/top/clock_reset.sv rtl/top/board_io.sv tests/top_io/io_top.sv \
    tests/top_io/shell_placeholder.sv
synth_ecp5 -top io_top -json $out/top.json
YS
yosys -q -l "$out/synth.log" "$out/synth.ys"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 --threads 2 \
    --json "$out/top.json" --lpf constraints/board.lpf \
    --textcfg "$out/top.config" --report "$out/report.json" \
    -l "$out/pnr.log" 2> "$out/pnr.stderr"

ecppack "$out/top.config" "$out/top.bit"
