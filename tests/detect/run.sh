#!/usr/bin/env bash
# Change detection: lint, then the testbench against the lane model, then the
# same testbench shown to fail on spoiled expectations. DETECT_BUILD sets the
# build folder. --timing adds the out-of-context place and route at 120 MHz and
# its check failing at an impossible target.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${DETECT_BUILD:-${BUILD_DIR:-build}/detect}
mkdir -p "$out"
out=$(cd "$out" && pwd)
passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

run() {
    local name=$1; shift
    if "$@" >"$out/$name.log" 2>&1; then pass "$name"; else fail "$name, see $out/$name.log"; tail -15 "$out/$name.log"; fi
}

# a check shown to catch a bad input: the run must fail, with the given message
expect_fail() {
    local name=$1 message=$2; shift 2
    if "$@" >"$out/$name.log" 2>&1; then
        fail "$name (a bad input was accepted)"
    elif grep -q -- "$message" "$out/$name.log"; then
        pass "$name ($(grep -m1 -o -- "$message.*" "$out/$name.log" | cut -c1-100))"
    else
        fail "$name (no '$message'), see $out/$name.log"
    fi
}

sources="rtl/lane/detect_ram.sv rtl/lane/detect_divide.sv rtl/lane/detect_window.sv rtl/lane/detect_column.sv
 rtl/lane/detect_threshold.sv rtl/lane/detect_noise.sv rtl/lane/detect.sv"

run lint verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -Wno-UNUSEDSIGNAL --top-module detect $sources

# vectors from the model, good and spoiled
run vectors python3 tests/detect/detect_vectors.py --out "$out/vectors"
for kind in mask tg vr overrun; do
    run "vectors_bad_$kind" python3 tests/detect/detect_vectors.py --out "$out/vectors_bad_$kind" --corrupt $kind
done

run build verilator --binary --timing -j 2 -Wno-fatal -Wno-PINCONNECTEMPTY --Mdir "$out/obj" --top-module detect_tb \
    -o detect_tb $sources tests/detect/detect_tb.sv
sim="$out/obj/detect_tb"

run testbench_seed1 timeout 300 "$sim" +dir="$out/vectors" +seed=1
run testbench_seed2 timeout 300 "$sim" +dir="$out/vectors" +seed=2
grep -h "^PASS detect" "$out"/testbench_seed*.log

for kind in mask tg vr; do
    expect_fail "testbench_catches_$kind" "error: " timeout 300 "$sim" +dir="$out/vectors_bad_$kind" +seed=1
done
expect_fail assertion_catches_overrun "detect: abandon at line" \
    timeout 300 "$sim" +dir="$out/vectors_bad_overrun" +seed=1

# four-state run of the small cases in Icarus Verilog
run vectors_small python3 tests/detect/detect_vectors.py --out "$out/vectors_small" \
    --only tiny_random border_16x8 quiet_16x8 objects_64x16
run icarus_build iverilog -g2012 -o "$out/detect_tb.vvp" $sources tests/detect/detect_tb.sv
run icarus_testbench timeout 300 vvp -n "$out/detect_tb.vvp" +dir="$out/vectors_small" +seed=3
grep -h "^PASS detect" "$out/icarus_testbench.log"
expect_fail icarus_catches_unknown "error: unknown control output" \
    timeout 300 vvp -n "$out/detect_tb.vvp" +dir="$out/vectors_small" +seed=3 +inject_unknown

if [ "${1:-}" = "--timing" ]; then
    run timing env DETECT_BUILD="$out" tests/detect/timing.sh
    grep -E "^(cells|placed|PASS|FAIL)" "$out/timing.log"
    run timing_negative env DETECT_BUILD="$out" tests/detect/timing.sh --negative
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
