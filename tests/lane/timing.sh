#!/usr/bin/env bash
# Out-of-context synthesis and place and route of one lane at 120 MHz.
# "codec-stubs" swaps the state decoder and encoder for register-only stand-ins
# (tests/lane/timing_stubs.sv) to time the lane's own logic apart from them.
# SEED takes one placer seed or a list ("1 2 3"), placed side by side on one
# core each after a single synthesis.
set -euo pipefail
cd "$(dirname "$0")/../.."
mode=${1:-full}
seeds=${SEED:-1}
out=${LANE_BUILD:-build/lane}/timing_$mode
mkdir -p "$out"

packages="rtl/lane/lane_sigma.sv rtl/lane/lane_pkg.sv rtl/lane/codec_pkg.sv"
units=$(ls rtl/lane/*.sv | grep -v -e _pkg.sv -e lane_sigma.sv)
case $mode in
    full) ;;
    codec-stubs)
        units=$(echo "$units" | grep -v -e state_decoder.sv -e state_encoder.sv)
        units="$units tests/lane/timing_stubs.sv" ;;
    *) echo "usage: $0 [full|codec-stubs]"; exit 2 ;;
esac
units=$(echo $units)

# resources per unit from a run that keeps the hierarchy, then the flattened netlist for place and route
yosys -q -l "$out/yosys_units.log" -p "read_slang --keep-hierarchy $packages $units --top lane;
 synth_ecp5 -noflatten -top lane; tee -q -o $out/units.txt stat"
yosys -q -l "$out/yosys.log" -p "read_slang $packages $units --top lane;
 synth_ecp5 -top lane -json $out/lane.json; tee -q -o $out/stat.txt stat"

# s_ready has to come from a register, so no input port may reach it through logic alone
yosys -q -l "$out/yosys_ready.log" -p "read_slang $packages $units --top lane; proc; flatten; opt_clean;
 select -assert-count 1 o:s_ready; select -set cone o:s_ready %cie*;
 tee -q -o $out/ready_inputs.txt select -list @cone i:* %i"

# a run that stops early leaves the placer's estimate as the last frequency in its log, so its status is kept
for seed in $seeds; do
    mkdir -p "$out/seed$seed"
    ( status=0
      nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" --threads 1 \
          --json "$out/lane.json" --pre-pack tests/lane/clocks.py --log "$out/seed$seed/pnr.log" \
          >/dev/null 2>&1 || status=$?
      echo "$status" >"$out/seed$seed/status" ) &
done
wait

# cells of every module go to the lane's instance they sit under
python3 - "$out/units.txt" <<'PY'
import re, sys
units = {"u_mixture": "mixture", "u_flag": "lane_flag", "u_decoder": "state_decoder",
         "u_encoder": "state_encoder", "u_coded_length": "coded_length", "u_detect": "detect"}
kinds = ["LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D"]
totals, unit, seen = {}, None, set()
for line in open(sys.argv[1]):
    m = re.match(r"=== (.+) ===", line)
    if m:
        name = m.group(1)
        # local counts come first, the totals with submodules after them
        if name in seen or " " in name:
            unit = None
            continue
        seen.add(name)
        path = name.split("$", 1)[1].split(".") if "$" in name else ["lane"]
        unit = units.get(path[1], "lane (own logic and memories)") if len(path) > 1 else "lane (own logic and memories)"
        totals.setdefault(unit, dict.fromkeys(kinds, 0))
        continue
    m = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
    if m and unit and m.group(2) in kinds:
        totals[unit][m.group(2)] += int(m.group(1))
print(f"{'unit':32s} {'LUT4':>7s} {'FF':>7s} {'CCU2C':>6s} {'EBR':>4s} {'MULT':>4s}")
for name, count in sorted(totals.items()):
    print(f"{name:32s} " + " ".join(f"{count[k]:{w}d}" for k, w in zip(kinds, (7, 7, 6, 4, 4))))
total = {k: sum(c[k] for c in totals.values()) for k in kinds}
print(f"{'total':32s} " + " ".join(f"{total[k]:{w}d}" for k, w in zip(kinds, (7, 7, 6, 4, 4))))
PY
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C)$" "$out/stat.txt" | tail -5
failed=0
if [ -s "$out/ready_inputs.txt" ]; then
    echo "FAIL s_ready is reached through logic from: $(echo $(sed 's|^lane/||' "$out/ready_inputs.txt"))"
    failed=1
else
    echo "PASS s_ready comes from a register"
fi
for seed in $seeds; do
    python3 - "$out/seed$seed" "$seed" <<'PY' || failed=1
import re, sys
folder, seed = sys.argv[1], sys.argv[2]
status = open(f"{folder}/status").read().strip()
routed, final = False, None
for line in open(f"{folder}/pnr.log"):
    if "Routing complete" in line:
        routed = True
    m = re.search(r"Max frequency for clock +'(\w+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
    if m and routed:
        final = (float(m.group(2)), m.group(3), float(m.group(4)))
# nextpnr-ecp5 also stops with status 1 when the routed design misses the target
if final is None or (status != "0" and final[1] == "PASS"):
    print(f"FAIL timing, seed {seed}: no routed result (status {status}), see {folder}/pnr.log")
    sys.exit(1)
print(f"{final[1]} timing, seed {seed}: {final[0]:.1f} MHz at a target of {final[2]:.0f} MHz")
sys.exit(0 if final[1] == "PASS" else 1)
PY
done
exit $failed
