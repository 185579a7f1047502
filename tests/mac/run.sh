#!/bin/sh
# MAC testbenches, CI set. BUILD_DIR overrides the build folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mac}
mkdir -p "$build/logs" || exit 1
cd "$root" || exit 1

failed=0

# Runs a step that must succeed and print PASS
expect_pass() {
    name=$1; shift
    if timeout 600 "$@" > "$build/logs/$name.log" 2>&1 && grep -q '^PASS' "$build/logs/$name.log"; then
        echo "PASS $name"
    else
        echo "FAIL $name (see $build/logs/$name.log)"
        failed=1
    fi
}

# Runs a step that must fail and print the given message
expect_fail() {
    name=$1; message=$2; shift 2
    if timeout 600 "$@" > "$build/logs/$name.log" 2>&1; then
        echo "FAIL $name, the run passed"
        failed=1
    elif grep -q "$message" "$build/logs/$name.log"; then
        echo "PASS $name, failed as it should"
    else
        echo "FAIL $name, did not fail with \"$message\" (see $build/logs/$name.log)"
        failed=1
    fi
}

# Builds a testbench under its own name, from a top module named after its
# file. Verilator 5.046 splits a long initial block across C++ functions and
# can lose a fork's join variable on the way, so functions are not split.
build_as() {
    name=$1; top=$2; shift 2
    rm -rf "$build/obj_$name"
    if ! verilator --binary --timing --no-sched-zero-delay -j 2 --timescale 1ns/1ps -Wno-INITIALDLY \
            --output-split-cfuncs 0 \
            --top-module "$top" --Mdir "$build/obj_$name" -o "$name" "$@" \
            > "$build/logs/build_$name.log" 2>&1; then
        echo "FAIL build $name (see $build/logs/build_$name.log)"
        failed=1
    fi
}

build_tb() {
    build_as "$1" "$@"
}

eth_rtl="rtl/shell/eth_pkg.sv rtl/common/dc_fifo.sv rtl/common/reset_bridge.sv rtl/common/sync_bit.sv
         rtl/shell/eth_count_cross.sv rtl/shell/eth_cfg_sync.sv rtl/shell/eth_payload_fifo.sv
         rtl/shell/eth_tx.sv rtl/shell/eth_rx.sv rtl/shell/eth_mac.sv"

# lint
if verilator --lint-only -Wall --top-module eth_mac $eth_rtl > "$build/logs/lint_eth_mac.log" 2>&1; then
    echo "PASS lint eth_mac"
else
    echo "FAIL lint eth_mac (see $build/logs/lint_eth_mac.log)"
    failed=1
fi

# build
build_tb tb_eth_mac $eth_rtl tests/tb/rgmii_phy_model.sv tests/mac/tb_eth_mac.sv
build_tb tb_phy_model_check rtl/shell/eth_pkg.sv tests/tb/rgmii_phy_model.sv tests/mac/tb_phy_model_check.sv
build_tb tb_underrun rtl/shell/eth_pkg.sv rtl/shell/eth_tx.sv tests/mac/tb_underrun.sv
build_tb tb_lane_reset $eth_rtl tests/tb/rgmii_phy_model.sv tests/mac/tb_lane_reset.sv
build_as tb_lane_reset_unconnected tb_lane_reset -GCONNECT_LANE_RESET=0 \
    $eth_rtl tests/tb/rgmii_phy_model.sv tests/mac/tb_lane_reset.sv

# run
expect_pass tb_eth_mac_seed1 "$build/obj_tb_eth_mac/tb_eth_mac" +verilator+seed+1
expect_pass tb_eth_mac_seed2 "$build/obj_tb_eth_mac/tb_eth_mac" +verilator+seed+2
expect_pass tb_phy_model_check "$build/obj_tb_phy_model_check/tb_phy_model_check"
for seed in 1 2 3 4; do
    expect_pass tb_lane_reset_seed$seed "$build/obj_tb_lane_reset/tb_lane_reset" +verilator+seed+$seed
done

# four-state run in Icarus
if iverilog -g2012 -o "$build/tb_eth_mac_xcheck.vvp" $eth_rtl tests/mac/tb_eth_mac_xcheck.sv \
        > "$build/logs/build_tb_eth_mac_xcheck.log" 2>&1; then
    expect_pass tb_eth_mac_xcheck vvp -n "$build/tb_eth_mac_xcheck.vvp"
else
    echo "FAIL build tb_eth_mac_xcheck (see $build/logs/build_tb_eth_mac_xcheck.log)"
    failed=1
fi

# checkers shown to fail on bad input
expect_fail tb_eth_mac_xcheck_planted "unknown output" vvp -n "$build/tb_eth_mac_xcheck.vvp" +plant_unknown
expect_fail tb_eth_mac_planted "ERROR lane 2 word" "$build/obj_tb_eth_mac/tb_eth_mac" +plant_mismatch
expect_fail tb_underrun "payload underrun" "$build/obj_tb_underrun/tb_underrun"
expect_fail tb_lane_reset_unconnected "ERROR glued payload" \
    "$build/obj_tb_lane_reset_unconnected/tb_lane_reset_unconnected" +verilator+seed+1 +episodes=10
expect_fail tb_lane_reset_few "ERROR coverage" "$build/obj_tb_lane_reset/tb_lane_reset" +verilator+seed+1 +episodes=3
while read -r plant message; do
    expect_fail "tb_lane_reset_plant_$plant" "$message" \
        "$build/obj_tb_lane_reset/tb_lane_reset" +verilator+seed+1 +episodes=10 +plant=$plant
done <<'END'
abort_lane cut frame of lane
cut_edges ERROR cut late
finish ERROR cut after last word
count ERROR frame counter
ident ERROR identification
decode ERROR decode
mismatch ERROR unexpected payload
unrecorded ERROR cut without reason
late_reset ERROR mid-write
drop_first ERROR first clock payload
mac_record ERROR whole through MAC reset
mac_up ERROR mac_up
ready ERROR ready in reset
flag ERROR other lane affected
dropped ERROR drop counter
cut_count ERROR cut counter
END

if [ "$failed" -ne 0 ]; then
    echo "FAIL tests/mac"
    exit 1
fi
echo "PASS tests/mac"
