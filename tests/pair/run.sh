#!/usr/bin/env bash
# Pair tests: every pair case against model/split.py, then the negative checks
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${PAIR_BUILD:-build/pair}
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

rm -rf "$out/cases"
run pair_cases python3 tests/pair/pair_cases.py --out "$out/cases"
rm -rf "$out/obj_pair"
run pair_build verilator --binary --timing -j 2 $lint_off --Mdir "$out/obj_pair" --top-module pair_tb -o pair_tb \
    $packages $units tests/lane/dma_model.sv tests/pair/pair_tb.sv

settings() {
    python3 -c "import json, sys; c = json.load(open(sys.argv[1]));
print(*c['size'], c['stall'], c['pay_stall'], c['latency'], c['command_delay'], c['timeout'], c['registers'])" \
        "$1/case.json"
}

# An assertion in the RTL does not stop the run, so the capture up to the time-out
# still reaches the checker. Any error in the log fails the simulation.
simulate() {
    local case_dir=$1 seed=$2 log=$3; shift 3
    local width height stall pay_stall latency command_delay timeout registers
    read -r width height stall pay_stall latency command_delay timeout registers < <(settings "$case_dir")
    rm -f "$case_dir"/payloads_*.txt "$case_dir"/dump.txt "$case_dir"/status.txt "$case_dir"/events.txt
    "$out/obj_pair/pair_tb" +case="$case_dir" +width=$width +height=$height +stall=$stall +pay_stall=$pay_stall \
        +latency=$latency +command_delay=$command_delay +timeout=$timeout +seed=$seed +verilator+error+limit+100 \
        $registers "$@" >"$log" 2>&1 && ! grep -q "%Error" "$log"
}

seed=1
for case_dir in "$out"/cases/*/; do
    name=$(basename "$case_dir")
    if ! simulate "$case_dir" $seed "$out/$name.sim.log"; then
        fail "pair_$name (simulation)"
        grep -m 5 -E "%Error|%Fatal|ERROR" "$out/$name.sim.log"
    fi
    if [ -f "$case_dir/dump.txt" ]; then
        for part in state masks statistics decisions; do
            log="$out/pair_${name}_$part.log"
            if python3 tests/pair/check_pair.py --part $part "$case_dir" >"$log" 2>&1; then
                pass "pair_${name}_$part"
            else
                fail "pair_${name}_$part"
                sed -n '/^FAIL/,$p' "$log" | tail -n +2 | head -12
            fi
        done
    fi
    seed=$((seed + 1))
done

# the checker on damaged captures and wrong expectations
for part in state masks statistics decisions; do
    expect_fail "pair_check_negative_$part" "FAIL seam_churn $part" \
        python3 tests/pair/check_pair.py --part $part --corrupt $part "$out/cases/seam_churn"
done
expect_fail pair_check_negative_covers "never showed: reset_in_write, first_access" \
    python3 tests/pair/check_pair.py --part decisions --corrupt covers "$out/cases/reset_left"
expect_fail pair_check_negative_throttle "skipped from line [0-9]+ at full bandwidth" \
    python3 tests/pair/check_pair.py --part decisions --corrupt throttle "$out/cases/throttle_left"

expect_fail pair_check_negative_resume "resume line [0-9]+ skipped" \
    python3 tests/pair/check_pair.py --part decisions --corrupt resume "$out/cases/throttle_left"
expect_fail pair_check_negative_reset "no reset marker where the case reset the pair" \
    python3 tests/pair/check_pair.py --part masks --corrupt reset "$out/cases/reset_right"
expect_fail pair_check_negative_capture "no statistics payload from the left lane" \
    python3 tests/pair/check_pair.py --part masks --corrupt capture "$out/cases/moving_objects"
expect_fail pair_check_negative_stop "lost stop with line ends \\([0-9]+, [0-9]+\\) taken, frame given up at line [0-9]+, expected" \
    python3 tests/pair/check_pair.py --part statistics --corrupt stop "$out/cases/early_lost_left"

# the port check on the other lane of the pair, during a reset of the left lane
rm -rf "$out/partner_ready" && cp -r "$out/cases/reset_left" "$out/partner_ready"
simulate_and_show() {
    simulate "$@"
    local status=$?
    cat "$3"
    return $status
}
expect_fail pair_fault_partner_ready "a pair port handshakes in reset" \
    simulate_and_show "$out/partner_ready" 1 "$out/partner_ready.sim.log" +inject=partner_ready

# planted faults: seam flags forced off must change the stored state, a scan without
# the right lane's bins the statistics, and a case whose situation was taken away its covers
faults="\
seam_clear|state|seam_steps|FAIL seam_clear state
scan|statistics|seam_churn|FAIL scan statistics
no_throttle|decisions|throttle_right|never showed: skip
early_code2|decisions|channel_code2|never showed: .*code2_split
late_access|decisions|reset_left|never showed: first_access"
while IFS='|' read -r name part source report; do
    rm -rf "$out/$name" && cp -r "$out/cases/$source" "$out/$name"
    simulate "$out/$name" 1 "$out/$name.sim.log" +inject=$name || true
    expect_fail "pair_fault_$name" "$report" python3 tests/pair/check_pair.py --part $part "$out/$name"
done <<< "$faults"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
