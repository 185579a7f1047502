#!/usr/bin/env bash
# Lane unit tests: mixture against model vectors, then every lane case against the lane model
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$(pwd)
out=${LANE_BUILD:-build/lane}
mkdir -p "$out"
out=$(cd "$out" && pwd)
failed=0
passed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

# a check fed a bad input passes only if it fails with the expected report
expect_fail() {
    local name=$1 pattern=$2; shift 2
    if "$@" >"$out/$name.log" 2>&1; then
        fail "$name (a bad input was accepted)"
    elif grep -q -E "$pattern" "$out/$name.log"; then
        pass "$name"
    else
        fail "$name (failed without reporting: $pattern)"
        tail -5 "$out/$name.log"
    fi
}

run() {
    local name=$1; shift
    if "$@" >"$out/$name.log" 2>&1; then pass "$name"; else fail "$name"; tail -20 "$out/$name.log"; fi
}

packages="rtl/lane/lane_sigma.sv rtl/lane/lane_pkg.sv rtl/lane/codec_pkg.sv"
units=$(ls rtl/lane/*.sv | grep -v -e _pkg.sv -e lane_sigma.sv)
lint_off="-Wno-fatal -Wno-ASCRANGE -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY"

run sigma_table python3 tests/lane/gen_sigma.py --check

# mixture and background flag
run mixture_vectors python3 tests/lane/mixture_vectors.py --out "$out/mixture"
python3 tests/lane/mixture_vectors.py --out "$out/mixture_bad" --corrupt 777 >/dev/null
vectors=$(wc -l < "$out/mixture/stimulus.hex")
rm -rf "$out/obj_mixture" "$out/obj_lane"
run mixture_build verilator --binary --timing -j 2 $lint_off --Mdir "$out/obj_mixture" --top-module mixture_tb \
    -o mixture_tb rtl/lane/lane_sigma.sv rtl/lane/lane_pkg.sv rtl/lane/mixture.sv rtl/lane/lane_flag.sv \
    tests/lane/mixture_tb.sv
for pacing in 0 1 2; do
    run mixture_pacing$pacing "$out/obj_mixture/mixture_tb" +vectors=$vectors +dir="$out/mixture" +pacing=$pacing
done
expect_fail mixture_negative "MISMATCH vector 777" "$out/obj_mixture/mixture_tb" +vectors=$vectors +dir="$out/mixture_bad"

# lane cases, from a clean folder so that no case of an earlier run is replayed
rm -rf "$out/cases"
run lane_cases python3 tests/lane/lane_cases.py --out "$out/cases"
run lane_build verilator --binary --timing -j 2 $lint_off --Mdir "$out/obj_lane" --top-module lane_tb -o lane_tb \
    $packages $units tests/lane/dma_model.sv tests/lane/protocol_assertions.sv tests/lane/lane_tb.sv

# testbench arguments of a case: size, stalls, latency, command delay and register fields
case_arguments() {
    python3 -c "import json,sys; c=json.load(open(sys.argv[1]));
print('+width={} +height={}'.format(*c['first_size']), f\"+stall={c['stall']} +pay_stall={c['pay_stall']}\",
      f\"+latency={c['latency']} +command_delay={c['command_delay']}\", c['registers'])" "$1/case.json"
}

seed=1
for case_dir in "$out"/cases/*/; do
    name=$(basename "$case_dir")
    rm -f "$case_dir/payloads.txt" "$case_dir/dump.txt"
    if "$out/obj_lane/lane_tb" +case="$case_dir" $(case_arguments "$case_dir") +seed=$seed \
        >"$out/$name.sim.log" 2>&1; then
        run "lane_$name" python3 tests/lane/check_lane.py "$case_dir"
    else
        fail "lane_$name (simulation)"
        tail -20 "$out/$name.sim.log"
    fi
    seed=$((seed + 1))
done
expect_fail lane_check_negative "FAIL steady_64x16: .*mask line" python3 tests/lane/check_lane.py --corrupt "$out/cases/steady_64x16"
expect_fail lane_full_drop_negative "FAIL payload_full: .*payloads missing from the capture" \
    python3 tests/lane/check_lane.py --corrupt-drop "$out/cases/payload_full"

# planted faults that the testbench's own checks must report
registers=$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['registers'])" "$out/cases/steady_64x16/case.json")
rm -rf "$out/fault" && cp -r "$out/cases/steady_64x16" "$out/fault"
report_abort="abort marker without an open write"
report_read="while its write-back is open"
report_address="outside the slot map"
report_reset="handshakes in reset"
report_pixels="two pixels to detection"
report_ready="s_ready (moved between clock edges|follows the offered word)"
for fault in abort read address reset pixels ready; do
    report=report_$fault
    expect_fail "lane_fault_$fault" "${!report}" "$out/obj_lane/lane_tb" +case="$out/fault" +width=64 +height=16 \
        $registers +inject=$fault
done

# planted faults for the line-slot checks, each on the case that reaches its situation
protocol_faults="\
early_set|steady_64x16|entry of line [0-9]+ set without the code 2
late_set|steady_64x16|not set in the clock that took its code 2
keep_valid|steady_64x16|valid in the clock before its write command
stray_write|steady_64x16|write command for line 15 with no live write-back
second_writeback|slow_write|write-back of line [0-9]+ started while the write of line [0-9]+ is in flight
extra_word|slow_write|write word past the count of line
abort|steady_64x16|write word with no write command in flight
read|steady_64x16|read command for line [0-9]+ while its write-back is open
touch_entry|steady_64x16|written after its lookup, before its decision
early_done|slow_write|code 2 for the write at bank .* before its word
late_abort|slow_write|abort marker after every word of line
stale_read|lost_in_read|read of line [0-9]+ from the given-up frame drained
stale_read|lost_in_read|decoder took a word of the read of line [0-9]+
third_read|size_in_read|with two reads in flight
same_buffer|held_fifo|written before its write-back queued every word
other_buffer|held_fifo|encoder read a held line that no write-back owns
early_lookup|lookup_code2|looked up while its write-back is open
extra_decide|steady_64x16|line [0-9]+ decided where line [0-9]+ was due
extra_decide|steady_64x16|frame ended with 17 of 16 lines decided
give_up|lost_before_match|given up at line 2 with 0 lines decided
skip_read|steady_64x16|line [0-9]+ looked up before the read command of line [0-9]+
late_read|size_at_lookup|read command for line [0-9]+ where no lookup found a valid entry"
number=0
while IFS='|' read -r fault case_name report; do
    number=$((number + 1))
    run_dir="$out/protocol_fault$number"
    rm -rf "$run_dir" && cp -r "$out/cases/$case_name" "$run_dir"
    expect_fail "lane_protocol_fault${number}_$fault" "$report" "$out/obj_lane/lane_tb" +case="$run_dir" \
        $(case_arguments "$run_dir") +seed=1 +timeout=200000 +inject=$fault
done <<< "$protocol_faults"
expect_fail lane_check_resume_negative "FAIL resume_growth: .*resume line [0-9]+ skipped" \
    python3 tests/lane/check_lane.py --corrupt-resume "$out/cases/resume_growth"

tampered="$out/lane_sigma_tampered.sv"
sed 's/11.d1024;/11'"'"'d1023;/' rtl/lane/lane_sigma.sv > "$tampered"
expect_fail sigma_table_negative "is not what gen_sigma.py writes" python3 tests/lane/gen_sigma.py --check --out "$tampered"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
