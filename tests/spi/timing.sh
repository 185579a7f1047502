#!/bin/sh
# spi_regs synthesized and placed alone. BUILD_DIR and SEED override.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mac}/timing
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

sources="rtl/shell/spi_port.sv rtl/shell/mdio.sv rtl/shell/spi_regs.sv"

yosys -q -l "$build/spi_regs_yosys.log" -p "read_slang -D SYNTHESIS --top spi_regs $sources" \
    -p "synth_ecp5 -top spi_regs -json $build/spi_regs.json" \
    -p "tee -q -o $build/spi_regs_stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$build/spi_regs.json" --pre-pack tests/spi/ooc_clocks.py \
    --threads 1 --seed "$seed" --report "$build/spi_regs_report.json" \
    > "$build/spi_regs_pnr.log" 2>&1 || true

grep -E "LUT4|TRELLIS_FF|DP16KD" "$build/spi_regs_stat.txt"

# figures after routing only, the placer's estimate comes first. Every
# clock must show its own target, so a renamed clock cannot pass unnoticed.
sed -n '/Routing complete/,$p' "$build/spi_regs_pnr.log" > "$build/spi_regs_routed.txt"
grep -E "Max frequency for clock" "$build/spi_regs_routed.txt"
status=0
grep -Eq "clock +'clk': .*\(PASS at 120.00 MHz\)" "$build/spi_regs_routed.txt" || status=1
exit $status
