#!/usr/bin/env bash
# Out-of-context synthesis and place and route of one SDRAM channel
set -euo pipefail
cd "$(dirname "$0")/../.."
seed=${SEED:-1}
out=${SDRAM_BUILD:-build/sdram}/timing_seed$seed
mkdir -p "$out"

sources="rtl/common/reset_bridge.sv rtl/common/sync_bit.sv rtl/common/dc_fifo.sv
 rtl/shell/sdram_ctrl.sv rtl/shell/state_dma.sv rtl/shell/sdram_channel.sv"

# dc_fifo.sv reads rd_gray above its declaration, which slang rejects by default
yosys -q -l "$out/yosys.log" -p "read_slang --allow-use-before-declare --top sdram_channel $(echo $sources);
 synth_ecp5 -top sdram_channel -json $out/sdram_channel.json; tee -q -o $out/stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" --threads 1 \
    --json "$out/sdram_channel.json" --pre-pack tests/sdram/clocks.py --log "$out/pnr.log" >/dev/null 2>&1 || true

grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21|TRELLIS_DPR16X4)$" "$out/stat.txt"
python3 - "$out/pnr.log" <<'PY'
import re, sys
final = {}
for line in open(sys.argv[1]):
    m = re.search(r"Max frequency for clock +'(\w+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
    if m:
        final[m.group(1)] = (float(m.group(2)), m.group(3), float(m.group(4)))
if set(final) != {"clk", "clk_lane"}:
    print("FAIL timing: clock report missing", final)
    sys.exit(1)
bad = [name for name, (_, verdict, _) in final.items() if verdict != "PASS"]
print(("FAIL" if bad else "PASS") + " timing " + ", ".join(
    f"{name} {fmax:.1f} MHz at {target:.0f}" for name, (fmax, _, target) in sorted(final.items())))
sys.exit(1 if bad else 0)
PY
