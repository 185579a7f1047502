#!/usr/bin/env bash
# Receiver checks: lint, then the CI-sized testbench runs in Verilator.
# RX_BUILD sets the build folder. --full runs whole 720p and 1080p frames
# instead, and --icarus runs the basic cases in Icarus Verilog.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${RX_BUILD:-${BUILD_DIR:-build}/rx}
mkdir -p "$out/logs"

rtl="rtl/common/reset_bridge.sv rtl/common/sync_bit.sv rtl/common/dc_fifo.sv
 rtl/shell/rx_decode.sv rtl/shell/rx_config_sync.sv rtl/shell/rx_loss.sv
 rtl/shell/rx_line.sv rtl/shell/bt1120_rx.sv"
bench="tests/tb/bt1120_camera.sv tests/rx/tb_rx.sv"
failed=0
limit=120

# Short lines keep the 720p ratio of active to total samples or better.
# Q1280 and D1920 have the real 720p and 1080p line timing.
Q64="+cam_file=$out/q64.bin +cam_width=64 +cam_height=8 +cam_frames=6 +cam_htotal=168 +cam_vtotal=12 +cam_vstart=2"
Q1280="+cam_file=$out/q1280.bin +cam_width=1280 +cam_height=8 +cam_frames=5 +cam_htotal=3300 +cam_vtotal=12 +cam_vstart=2 +timeout=64"
D640="+cam_file=$out/d640.bin +cam_width=640 +cam_height=8 +cam_frames=5 +cam_htotal=734 +cam_vtotal=12 +cam_vstart=2 +split=1 +timeout=16"
D1920="+cam_file=$out/d1920.bin +cam_width=1920 +cam_height=6 +cam_frames=5 +cam_htotal=2200 +cam_vtotal=10 +cam_vstart=2 +split=1 +timeout=64"
ALL="0:C 1:C 2:C 3:C"

# Passes only on a PASS line and a zero exit code
run() {
    local name=$1
    shift
    local log="$out/logs/$name.log"
    timeout $limit "$sim" +scenario="$name" "$@" >"$log" 2>&1
    local code=$?
    if [ $code -eq 0 ] && grep -q "^PASS $name:" "$log"; then
        grep "^PASS" "$log"
    else
        echo "FAIL $name (exit $code), see $log"
        grep -E "^(FAIL|\[.*error)" "$log" | head -5
        failed=$((failed + 1))
    fi
}

# A check shown to catch a bad input: the run has to fail
must_fail() {
    local name=$1
    shift
    local log="$out/logs/$name.log"
    timeout $limit "$sim" +scenario="$name" "$@" >"$log" 2>&1
    local code=$?
    if [ $code -ne 0 ] && grep -q "^FAIL $name:" "$log"; then
        echo "caught $name: $(grep -m1 'error:' "$log" | sed 's/^\[[0-9]*\] error: //')"
    else
        echo "FAIL $name was not caught (exit $code), see $log"
        failed=$((failed + 1))
    fi
}

frames() {
    python3 tests/rx/make_frames.py "$out/$1.bin" "$2" "$3" "$4" --seed "$5" || exit 1
}

if [ "${1:-}" = "--icarus" ]; then
    frames q64 64 8 6 1
    iverilog -g2012 -o "$out/tb_rx.vvp" $rtl $bench >"$out/logs/icarus_build.log" 2>&1 \
        || { echo "FAIL icarus build, see $out/logs/icarus_build.log"; exit 1; }
    sim="$out/vvp_tb_rx"
    printf '#!/bin/sh\nexec vvp -n %s "$@"\n' "$out/tb_rx.vvp" >"$sim"
    chmod +x "$sim"
    run icarus_basic $Q64 +run=4 +expect="$ALL"
    run icarus_soft_reset $Q64 +run=4 +event0=soft,1,3,20,0,200 +reset_checks=1 +expect="0:C 1:T3 2:C 3:C"
    must_fail icarus_bad_pixel $Q64 +run=4 +cam_corrupt0=1,3,10,1 +expect="$ALL"
    echo "$failed failed"
    [ $failed -eq 0 ]
    exit
fi

# lint and build
if verilator --lint-only -Wall --top-module bt1120_rx $rtl >"$out/logs/lint.log" 2>&1; then
    echo "PASS lint"
else
    echo "FAIL lint, see $out/logs/lint.log"
    exit 1
fi

verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-INITIALDLY -Wno-ZERODLY \
    --top-module tb_rx -Mdir "$out/obj" -o tb_rx $rtl $bench >"$out/logs/build.log" 2>&1 \
    || { echo "FAIL build, see $out/logs/build.log"; exit 1; }
sim="$out/obj/tb_rx"

if [ "${1:-}" = "--full" ]; then
    limit=1800
    frames f720 1280 720 3 5
    frames f1080 1920 1080 3 6
    run full_720 +cam_file=$out/f720.bin +cam_width=1280 +cam_height=720 +cam_frames=3 +cam_htotal=3300 \
        +cam_vtotal=750 +cam_vstart=25 +timeout=64 +cam_ppm=150 +cam_drift=50 +run=3 +max_level=512 +expect="0:C 1:C 2:C"
    run full_1080 +cam_file=$out/f1080.bin +cam_width=1920 +cam_height=1080 +cam_frames=3 +cam_htotal=2200 \
        +cam_vtotal=1125 +cam_vstart=41 +timeout=64 +split=1 +cam_ppm=-150 +cam_drift=-50 +run=3 +max_level=384 \
        +expect="0:C 1:C 2:C"
    echo "$failed failed"
    [ $failed -eq 0 ]
    exit
fi

frames q64 64 8 6 1
frames q1280 1280 8 5 2
frames d640 640 8 5 3
frames d1920 1920 6 5 4

# frames delivered exactly, lanes at 45 Mpix/s
run quad_basic $Q64 +run=4 +expect="$ALL"
run quad_720_line_timing $Q1280 +run=4 +max_level=512 +expect="$ALL"
run split_basic $D640 +run=4 +expect="$ALL"
run split_1080_line_timing $D1920 +run=4 +max_level=384 +expect="$ALL"
run quad_no_line_check $Q64 +run=4 +check=0 +expect="$ALL"

# a lane that stops reading for two lines
run lane_stall $Q1280 +run=4 +event0=stall,1,3,10,0,100000 +expect="0:C 1:A4 2:C 3:C"
run lane_stall_split $D1920 +run=4 +event0=stall,1,2,10,0,70000 +expect="0:C 1:A2 2:C 3:C"

# dropouts shorter than the timeout
run dropout_sav $Q64 +run=4 +cam_dropout0=1,3,-6,20,0 +expect="0:C 1:A3 2:C 3:C"
run dropout_middle $Q64 +run=4 +cam_dropout0=1,3,30,10,0 +expect="0:C 1:A3 2:C 3:C"
run dropout_eav $Q64 +run=4 +cam_dropout0=1,3,64,6,0 +expect="0:C 1:A3 2:C 3:C"
run dropout_line_number $Q64 +run=4 +cam_dropout0=1,3,68,2,0 +expect="0:C 1:A4 2:C 3:C"
run dropout_line_number_unchecked $Q64 +run=4 +check=0 +cam_dropout0=1,3,68,2,0 +expect="$ALL"
run dropout_blanking_only $Q64 +run=4 +cam_dropout0=1,3,-40,10,0 +expect="$ALL"
run dropout_frame_start $Q64 +run=4 +cam_dropout0=1,-1,64,6,0 +expect="0:C 2:C 3:C"
run dropout_filler_middle $Q64 +run=4 +cam_dropout0=1,3,30,10,1 +expect="$ALL"
run dropout_filler_eav $Q64 +run=4 +cam_dropout0=1,3,62,6,1 +expect="0:C 1:A3 2:C 3:C"
run dropout_split $D640 +run=4 +cam_dropout0=1,3,300,40,0 +expect="0:C 1:A3 2:C 3:C"

# timing codes and frame size
run protection_error $Q64 +run=4 +cam_corrupt0=1,2,-1,1 +expect="0:C 1:A2 2:C 3:C"
run field_bit $Q64 +run=4 +cam_corrupt0=1,2,-1,71 +expect="0:C 1:A2 2:C 3:C"
run line_number_error $Q64 +run=4 +cam_lnerror0=1,3 +expect="0:C 1:A3 2:C 3:C"
run line_number_unchecked $Q64 +run=4 +check=0 +cam_lnerror0=1,3 +expect="$ALL"
run height_short $Q64 +run=3 +event0=height,0,-2,0,0,7 +expect="0:A6 1:A6 2:A6"
run height_long $Q64 +run=3 +event0=height,0,-2,0,0,9 +expect="0:A7 1:A7 2:A7"
run width_wrong $Q64 +run=3 +event0=width,0,-2,0,0,62 +expect="?:A0 ?:A0 ?:A0"
run size_write_mid_frame $Q64 +run=4 +event0=height,1,3,10,0,9 +event1=height,2,4,10,0,8 +expect="0:C 1:A3 2:A4 3:C"
run disable_mid_frame $Q64 +run=4 +event0=enable,1,3,10,0,0 +event1=enable,2,0,10,0,1 +expect="0:C 1:A3 3:C"

# resets, each followed by a read in the first lane cycle after it
run soft_reset_mid_line $Q64 +run=4 +event0=soft,1,3,20,0,200 +reset_checks=1 +expect="0:C 1:T3 2:C 3:C"
run lane_a_reset_mid_line $Q64 +run=4 +event0=lane_a,1,3,20,0,200 +reset_checks=1 +expect="0:C 1:T3 2:C 3:C"
run lane_b_reset_quad $Q64 +run=4 +event0=lane_b,1,3,20,0,200 +reset_checks=0 +expect="$ALL"
run lane_b_reset_split $D640 +run=4 +event0=lane_b,1,3,100,0,200 +reset_checks=1 +expect="0:C 1:T3 2:C 3:C" \
    +expect_b="0:C 1:T2 2:C 3:C"
# the line FIFO stays in reset on both sides until the camera clock returns, so one release
run soft_reset_clock_stopped $Q64 +run=4 +cam_unplug=1,3,20,40000 +event0=soft,1,3,20,3000,200 \
    +lost=1 +reset_checks=1 +expect="0:C 1:T3 2:C 3:C"

# unplug and replug
run unplug $Q64 +run=4 +cam_unplug=1,3,20,30000 +lost=1 +reset_checks=1 +expect="0:C 1:T3 2:C 3:C"
run unplug_blanking $Q64 +run=4 +cam_unplug=1,-1,10,30000 +lost=1 +reset_checks=1 +expect="0:C 2:C 3:C"
run unplug_reset_timeout +timeout=2816 $Q64 +run=4 +cam_unplug=1,3,20,2500000 +lost=1 +reset_checks=1 \
    +expect="0:C 1:T3 2:C 3:C"
run unplug_split $D640 +run=4 +cam_unplug=1,3,400,60000 +lost=1 +reset_checks=1 +expect="0:C 1:T3 2:C 3:C"

# the loss timeout against the longest gap between 720p codes (38.2 units),
# placed first because the first plusarg of a name wins
run timeout_39_units +timeout=39 $Q1280 +run=2 +expect="0:C 1:C"

# drifting clocks at full line timing
run drift_quad_fast $Q1280 +run=4 +cam_ppm=300 +cam_drift=200 +max_level=512 +expect="$ALL"
run drift_quad_slow $Q1280 +run=4 +cam_ppm=-300 +cam_drift=-200 +cam_start_ns=3.3 +max_level=512 +expect="$ALL"
run drift_split $D1920 +run=4 +cam_ppm=250 +cam_drift=100 +max_level=384 +expect="$ALL"

# the checks catch bad input
must_fail check_pixel $Q64 +run=4 +cam_corrupt0=1,3,10,1 +expect="$ALL"
must_fail check_outcome $Q64 +run=4 +cam_dropout0=1,3,30,10,0 +expect="$ALL"
must_fail check_level $Q1280 +run=4 +gap=3 +max_level=512 +expect="$ALL"
must_fail check_lost $Q64 +run=4 +cam_unplug=1,3,20,30000 +lost=0 +reset_checks=1 +expect="0:C 1:T3 2:C 3:C"
must_fail check_reset_access $Q64 +run=4 +event0=soft,1,3,20,0,200 +reset_checks=2 +expect="0:C 1:T3 2:C 3:C"
must_fail timeout_38_units +timeout=38 $Q1280 +run=2 +expect="0:C 1:C"
must_fail check_full_write $Q64 +run=4 +inject_full +expect="$ALL"
must_fail check_valid_in_reset $Q64 +run=4 +event0=soft,1,3,20,0,200 +inject_valid=0 +reset_checks=1 \
    +expect="0:C 1:T3 2:C 3:C"
must_fail check_valid_after_reset $Q64 +run=4 +event0=soft,1,3,20,0,200 +inject_valid=1 +reset_checks=1 \
    +expect="0:C 1:T3 2:C 3:C"

# out-of-context timing, and its check failing at an impossible target
RX_BUILD=$out tests/rx/timing.sh --negative >"$out/logs/timing.log" 2>&1 || failed=$((failed + 1))
grep -E "^(PASS|FAIL|caught|longest|placed)" "$out/logs/timing.log"

echo "$failed failed"
[ $failed -eq 0 ]
