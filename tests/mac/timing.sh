#!/bin/sh
# eth_mac synthesized and placed alone. BUILD_DIR and SEED override.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mac}/timing
seed=${SEED:-1}
mkdir -p "$build"
cd "$root"

sources="rtl/shell/eth_pkg.sv rtl/common/dc_fifo.sv rtl/common/reset_bridge.sv rtl/common/sync_bit.sv"
sources="$sources rtl/shell/eth_count_cross.sv rtl/shell/eth_cfg_sync.sv rtl/shell/eth_payload_fifo.sv"
sources="$sources rtl/shell/eth_tx.sv rtl/shell/eth_rx.sv rtl/shell/eth_mac.sv"

yosys -q -l "$build/eth_mac_yosys.log" -p "read_slang -D SYNTHESIS --top eth_mac $sources" \
    -p "synth_ecp5 -top eth_mac -json $build/eth_mac.json" \
    -p "tee -q -o $build/eth_mac_stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
    --json "$build/eth_mac.json" --pre-pack tests/mac/ooc_clocks.py \
    --threads 1 --seed "$seed" --report "$build/eth_mac_report.json" \
    > "$build/eth_mac_pnr.log" 2>&1 || true

grep -E "LUT4|TRELLIS_FF|DP16KD" "$build/eth_mac_stat.txt"

# figures after routing only, the placer's estimate comes first. Every
# clock must show its own target, so a renamed clock cannot pass unnoticed.
sed -n '/Routing complete/,$p' "$build/eth_mac_pnr.log" > "$build/eth_mac_routed.txt"
grep -E "Max frequency for clock" "$build/eth_mac_routed.txt"
status=0
grep -Eq "clock +'clk_eth': .*\(PASS at 166.00 MHz\)" "$build/eth_mac_routed.txt" || status=1
grep -Eq "clock +'rx_clk': .*\(PASS at 166.00 MHz\)" "$build/eth_mac_routed.txt" || status=1
grep -Eq "clock +'clk_lane': .*\(PASS at 120.00 MHz\)" "$build/eth_mac_routed.txt" || status=1
exit $status
