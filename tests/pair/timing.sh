#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the lane pair at 120 MHz.
# SEED takes one placer seed or a list ("1 2 3"), placed side by side on one
# core each after a single synthesis.
set -euo pipefail
cd "$(dirname "$0")/../.."
seeds=${SEED:-1}
out=${PAIR_BUILD:-build/pair}/timing
mkdir -p "$out"

packages="rtl/lane/lane_sigma.sv rtl/lane/lane_pkg.sv rtl/lane/codec_pkg.sv"
units=$(ls rtl/lane/*.sv | grep -v -e _pkg.sv -e lane_sigma.sv)
units=$(echo $units)

yosys -q -l "$out/yosys.log" -p "read_slang $packages $units --top lane_pair;
 synth_ecp5 -top lane_pair -json $out/pair.json; tee -q -o $out/stat.txt stat"

# a run that stops early leaves the placer's estimate as the last frequency in its log, so its status is kept
for seed in $seeds; do
    mkdir -p "$out/seed$seed"
    ( status=0
      nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" --threads 1 \
          --json "$out/pair.json" --pre-pack tests/lane/clocks.py --log "$out/seed$seed/pnr.log" \
          --report "$out/seed$seed/report.json" >/dev/null 2>&1 || status=$?
      echo "$status" >"$out/seed$seed/status" ) &
done
wait

grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C)$" "$out/stat.txt" | tail -5
failed=0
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
