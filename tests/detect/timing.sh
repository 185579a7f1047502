#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of change detection at 120 MHz.
# DETECT_BUILD sets the build folder. --negative asks for 400 MHz and passes only
# if the check then fails.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${DETECT_BUILD:-${BUILD_DIR:-build}/detect}/timing
mkdir -p "$out"

sources="rtl/lane/detect_ram.sv rtl/lane/detect_divide.sv rtl/lane/detect_window.sv rtl/lane/detect_column.sv
 rtl/lane/detect_threshold.sv rtl/lane/detect_noise.sv rtl/lane/detect.sv"
target=120
name=detect
if [ "${1:-}" = "--negative" ]; then
    target=400
    name=detect_too_fast
fi

yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS --top detect $(echo $sources);
 synth_ecp5 -nowidelut -top detect -json $out/detect.json; tee -q -o $out/stat.txt stat" \
    || { echo "FAIL synthesis, see $out/yosys.log"; exit 1; }

printf 'ctx.addClock("clk", %s)\n' "$target" >"$out/$name.py"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1 --threads 2 \
    --json "$out/detect.json" --pre-pack "$out/$name.py" --log "$out/$name.log" >/dev/null 2>&1
pnr=$?

python3 - "$out/$name.log" "$out/stat.txt" "$pnr" "$target" <<'PY'
import re, sys
log, stat, pnr, target = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
fmax = None
for line in open(log):
    m = re.search(r"Max frequency for clock +'\$?(\w+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
    if m:
        fmax = float(m.group(2))
used = {}
for line in open(log):
    m = re.search(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)", line)
    if m:
        used[m.group(1)] = int(m.group(2))
cells = {}
for line in open(stat):
    m = re.match(r"\s+(\d+)\s+(LUT4|TRELLIS_FF|DP16KD|MULT18X18D|CCU2C|TRELLIS_DPR16X4)\s*$", line)
    if m:
        cells[m.group(2)] = int(m.group(1))
print("cells " + ", ".join(f"{k} {v}" for k, v in sorted(cells.items())))
print("placed " + ", ".join(f"{k} {used[k]}" for k in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")
                            if k in used))
ok = pnr == "0" and fmax is not None and fmax >= target
print(("PASS" if ok else "FAIL") + f" timing clk {fmax if fmax is not None else 'none'} MHz at {target:.0f}"
      + ("" if pnr == "0" else f", nextpnr exit {pnr}"))
sys.exit(0 if ok else 1)
PY
verdict=$?

if [ "${1:-}" = "--negative" ]; then
    [ $verdict -ne 0 ] && echo "caught timing at $target MHz" && exit 0
    echo "FAIL timing check passed at $target MHz"
    exit 1
fi
exit $verdict
