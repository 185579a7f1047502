#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the lane pair at 120 MHz
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${PAIR_BUILD:-build/pair}/timing
mkdir -p "$out"

packages="rtl/lane/lane_sigma.sv rtl/lane/lane_pkg.sv rtl/lane/codec_pkg.sv"
units=$(ls rtl/lane/*.sv | grep -v -e _pkg.sv -e lane_sigma.sv)
units=$(echo $units)

yosys -q -l "$out/yosys.log" -p "read_slang $packages $units --top lane_pair;
 synth_ecp5 -top lane_pair -json $out/pair.json; tee -q -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1 --threads 2 \
    --json "$out/pair.json" --pre-pack tests/lane/clocks.py --log "$out/pnr.log" >/dev/null 2>&1 || true

grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C)$" "$out/stat.txt" | tail -5
python3 - "$out/pnr.log" <<'PY'
import re, sys
final = None
for line in open(sys.argv[1]):
    m = re.search(r"Max frequency for clock +'(\w+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
    if m:
        final = (float(m.group(2)), m.group(3), float(m.group(4)))
if final is None:
    print("FAIL timing: no clock report in the place and route log")
    sys.exit(1)
print(f"{final[1]} timing: {final[0]:.1f} MHz at a target of {final[2]:.0f} MHz")
sys.exit(0 if final[1] == "PASS" else 1)
PY
