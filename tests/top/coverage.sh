#!/usr/bin/env bash
# Line coverage of rtl/ by the top-level testbench, checked against the release bar
set -uo pipefail
cd "$(dirname "$0")/../.."
passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }
finish() { echo "$passed passed, $failed failed"; [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; exit; }

bar=90
image=quad720
cases=""
while [ $# -gt 0 ]; do
    case $1 in
        --bar) bar=$2; shift 2 ;;
        --image) image=$2; shift 2 ;;
        -*) echo "usage: $0 [--image quad720|dual1080] [--bar PERCENT] [case ...]"; exit 2 ;;
        *) cases="$cases $1"; shift ;;
    esac
done
if [ "$image" != quad720 ] && [ "$image" != dual1080 ]; then
    echo "unknown image $image"; exit 2
fi
out=${COVERAGE_BUILD:-${BUILD_DIR:-build}/coverage}
[ "$image" = dual1080 ] && out=$out/dual1080
mkdir -p "$out"
out=$(cd "$out" && pwd)
# the bar can be raised, for example to see the check fail, but never lowered
if ! awk -v bar="$bar" 'BEGIN { exit !(bar ~ /^[0-9]+(\.[0-9]+)?$/ && bar >= 90 && bar <= 100) }'; then
    echo "bar '$bar' must be a percentage from 90 to 100"; exit 2
fi
# every case simulates to the end even where its model check fails
if [ "$image" = dual1080 ]; then
    cases=${cases:-d_steady d_seam d_dropouts d_incompressible d_one_channel_skip d_lost_size d_resets_lanes
        d_resets_shell}
    image_options="-GIMAGE=\"dual1080\" +define+DUAL_IMAGE"
else
    cases=${cases:-steady slow_sdram dropouts resets threshold_write lane_payload_reset}
    image_options=""
fi
jobs=${TOP_JOBS:-3}

sources=$(python3 scripts/flow/sources.py)
models="tests/top_io/ecp5_models.sv tests/tb/bt1120_camera.sv tests/tb/sdram_model.sv
 tests/tb/rgmii_phy_model.sv tests/tb/spi_host.sv"

# testbench build, the options of run.sh with line coverage
rm -rf "$out/obj"
if verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --coverage-line $image_options --top-module tb_top --Mdir "$out/obj" -o tb_top \
    $models $sources tests/top/tb_top.sv >"$out/build.log" 2>&1; then
    pass build
else
    fail build; tail -30 "$out/build.log"; finish
fi

# For quad720 the lane pair is elaborated alone and run for no cycle, only
# to learn which of its lines carry points, since that image never
# instantiates it. The C++ is built without optimization because the model
# never runs. dual1080 has the pair in its own model.
pair_option=""
if [ "$image" = quad720 ]; then
    rm -rf "$out/pair"
    mkdir -p "$out/pair"
    if verilator --binary -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
        --coverage-line -CFLAGS -O0 --top-module lane_pair --Mdir "$out/pair/obj" -o lane_pair \
        $sources >"$out/pair/build.log" 2>&1 \
        && timeout 300 "$out/pair/obj/lane_pair" +verilator+coverage+file+"$out/pair/coverage.dat" \
            >"$out/pair/sim.log" 2>&1 \
        && [ -s "$out/pair/coverage.dat" ]; then
        pass "pair_elaboration"
    else
        fail "pair_elaboration"; tail -20 "$out/pair/build.log" "$out/pair/sim.log"; finish
    fi
    pair_option="--pair $out/pair/coverage.dat"
fi

# one case: scene files, simulation with its own coverage file, then the
# model check, whose verdict is only reported
run_case() {
    local name=$1 case_dir="$out/$1" start seconds check
    rm -rf "$case_dir"
    if ! python3 tests/top/cases.py "$name" --out "$case_dir" >/dev/null 2>&1; then
        mkdir -p "$case_dir"
        echo "FAIL $name (case generation)" >"$case_dir/verdict"
        return
    fi
    start=$(date +%s)
    if timeout 1200 "$out/obj/tb_top" $(cat "$case_dir/plusargs.txt") \
        +verilator+coverage+file+"$case_dir/coverage.dat" >"$case_dir/sim.log" 2>&1 \
        && grep -q "tb_top: simulation done" "$case_dir/sim.log"; then
        seconds=$(( $(date +%s) - start ))
        if python3 tests/top/check_top.py "$case_dir" >"$case_dir/check.log" 2>&1; then
            check="model check passes"
        else
            check="model check fails: $(tail -1 "$case_dir/check.log" | sed 's/^ *//' | cut -c1-120)"
        fi
        echo "PASS $name simulated ($seconds s, $check)" >"$case_dir/verdict"
    else
        { echo "FAIL $name (simulation, exit or time-out)"; tail -20 "$case_dir/sim.log"; } >"$case_dir/verdict"
    fi
}

running=0
for name in $cases; do
    run_case "$name" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
done
wait
data=""
for name in $cases; do
    verdict="$out/$name/verdict"
    if [ ! -f "$verdict" ]; then
        fail "$name (no verdict)"
    elif head -1 "$verdict" | grep -q "^PASS"; then
        pass "$(head -1 "$verdict" | cut -c6-)"
    else
        fail "$(head -1 "$verdict" | cut -c6-)"
        tail -n +2 "$verdict"
    fi
    data="$data $out/$name/coverage.dat"
done

# merge, annotate and the bar, over every case file whether or not its run passed
if python3 tests/top/coverage_report.py --out "$out" --bar "$bar" --image "$image" $pair_option $data \
    >"$out/report.log" 2>&1; then
    pass "line coverage ($(tail -1 "$out/report.log" | cut -c6-))"
else
    fail "line coverage ($(tail -1 "$out/report.log" | cut -c6-))"
fi
sed -n "/^$image image/,/^files without/p" "$out/report.log"

# the report must reject a coverage file with one damaged line
first=$(echo $cases | cut -d' ' -f1)
if [ -s "$out/$first/coverage.dat" ]; then
    mkdir -p "$out/negative"
    sed '3s/'"'"' \([0-9]*\)$/'"'"' x\1/' "$out/$first/coverage.dat" >"$out/negative/coverage.dat"
    if python3 tests/top/coverage_report.py --out "$out/negative" --bar "$bar" --image "$image" $pair_option \
        "$out/negative/coverage.dat" >"$out/negative/report.log" 2>&1; then
        fail "report_negative (a damaged coverage file passed)"
    elif grep -q "negative/coverage.dat:3: unparsed line" "$out/negative/report.log"; then
        pass "report_negative ($(head -1 "$out/negative/report.log" | sed 's|.*/negative/||' | cut -c1-60))"
    else
        fail "report_negative (failed for another reason: $(head -1 "$out/negative/report.log"))"
    fi
else
    fail "report_negative (no coverage file of $first)"
fi

finish
