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

run pair_cases python3 tests/pair/pair_cases.py --out "$out/cases"
rm -rf "$out/obj_pair"
run pair_build verilator --binary --timing -j 2 $lint_off --Mdir "$out/obj_pair" --top-module pair_tb -o pair_tb \
    $packages $units tests/lane/dma_model.sv tests/pair/pair_tb.sv

settings() {
    python3 -c "import json, sys; c = json.load(open(sys.argv[1]));
print(*c['size'], c['stall'], c['pay_stall'], c['latency'], c['registers'])" "$1/case.json"
}

seed=1
for case_dir in "$out"/cases/*/; do
    name=$(basename "$case_dir")
    read -r width height stall pay_stall latency registers < <(settings "$case_dir")
    rm -f "$case_dir"/payloads_*.txt "$case_dir/dump.txt"
    if "$out/obj_pair/pair_tb" +case="$case_dir" +width=$width +height=$height +stall=$stall \
        +pay_stall=$pay_stall +latency=$latency +seed=$seed $registers >"$out/$name.sim.log" 2>&1; then
        for part in state masks statistics; do
            run "pair_${name}_$part" python3 tests/pair/check_pair.py --part $part "$case_dir"
        done
    else
        fail "pair_$name (simulation)"
        tail -20 "$out/$name.sim.log"
    fi
    seed=$((seed + 1))
done

# the checker on damaged captures
for part in state masks statistics; do
    expect_fail "pair_check_negative_$part" "FAIL seam_churn $part" \
        python3 tests/pair/check_pair.py --part $part --corrupt $part "$out/cases/seam_churn"
done

# planted faults: seam flags forced off must change the stored state, and a scan
# without the right lane's bins the statistics
for fault in seam_clear:state:seam_steps scan:statistics:seam_churn; do
    IFS=: read -r name part source <<<"$fault"
    rm -rf "$out/$name" && cp -r "$out/cases/$source" "$out/$name"
    read -r width height stall pay_stall latency registers < <(settings "$out/$name")
    "$out/obj_pair/pair_tb" +case="$out/$name" +width=$width +height=$height +stall=$stall +pay_stall=$pay_stall \
        +latency=$latency +seed=1 +inject=$name $registers >"$out/$name.sim.log" 2>&1 || true
    expect_fail "pair_fault_$name" "FAIL $name $part" python3 tests/pair/check_pair.py --part $part "$out/$name"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
