#!/bin/sh
# Register file testbench, CI set. BUILD_DIR overrides the build folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/mac/spi}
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

# Builds a testbench, the top module named after its file
build_tb() {
    top=$1; shift
    rm -rf "$build/obj_$top"
    if ! verilator --binary --timing --no-sched-zero-delay -j 2 --timescale 1ns/1ps -Wno-INITIALDLY \
            --top-module "$top" --Mdir "$build/obj_$top" -o "$top" "$@" \
            > "$build/logs/build_$top.log" 2>&1; then
        echo "FAIL build $top (see $build/logs/build_$top.log)"
        failed=1
    fi
}

spi_rtl="rtl/shell/spi_port.sv rtl/shell/mdio.sv rtl/shell/spi_regs.sv"

# lint
if verilator --lint-only -Wall --top-module spi_regs $spi_rtl > "$build/logs/lint_spi_regs.log" 2>&1; then
    echo "PASS lint spi_regs"
else
    echo "FAIL lint spi_regs (see $build/logs/lint_spi_regs.log)"
    failed=1
fi

# build and run, SCK at 15 MHz
build_tb tb_spi_regs rtl/common/reset_bridge.sv $spi_rtl tests/tb/spi_host.sv tests/spi/tb_spi_regs.sv

expect_pass tb_spi_regs_quad720 "$build/obj_tb_spi_regs/tb_spi_regs" +verilator+seed+1
expect_pass tb_spi_regs_dual1080 "$build/obj_tb_spi_regs/tb_spi_regs" +verilator+seed+2 +split

# four-state run in Icarus
if iverilog -g2012 -o "$build/tb_spi_regs_xcheck.vvp" rtl/common/reset_bridge.sv $spi_rtl tests/tb/spi_host.sv \
        tests/spi/tb_spi_regs_xcheck.sv > "$build/logs/build_tb_spi_regs_xcheck.log" 2>&1; then
    expect_pass tb_spi_regs_xcheck vvp -n "$build/tb_spi_regs_xcheck.vvp"
else
    echo "FAIL build tb_spi_regs_xcheck (see $build/logs/build_tb_spi_regs_xcheck.log)"
    failed=1
fi

# checkers shown to fail on bad input
expect_fail tb_spi_regs_xcheck_planted "unknown output" vvp -n "$build/tb_spi_regs_xcheck.vvp" +plant_unknown
expect_fail tb_spi_regs_late_miso "MISO changed" "$build/obj_tb_spi_regs/tb_spi_regs" +miso_delay=25
expect_fail tb_spi_regs_planted "ID reset at 0000" "$build/obj_tb_spi_regs/tb_spi_regs" +plant_reset_value
expect_fail tb_spi_regs_frames_down "DROPPED 2 after pulses" "$build/obj_tb_spi_regs/tb_spi_regs" +plant_frames_down
expect_fail tb_spi_regs_full_dropped "FULL_DROPPED 1 after pulses" "$build/obj_tb_spi_regs/tb_spi_regs" +plant_full_dropped

if [ "$failed" -ne 0 ]; then
    echo "FAIL tests/spi"
    exit 1
fi
echo "PASS tests/spi"
