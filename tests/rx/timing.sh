#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the BT.1120 receiver.
# --negative also asks for 250 MHz on both clocks and expects that to fail.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${RX_BUILD:-${BUILD_DIR:-build}/rx}/timing
mkdir -p "$out"

sources="rtl/common/reset_bridge.sv rtl/common/sync_bit.sv rtl/common/dc_fifo.sv
 rtl/shell/rx_decode.sv rtl/shell/rx_config_sync.sv rtl/shell/rx_loss.sv
 rtl/shell/rx_line.sv rtl/shell/bt1120_rx.sv"

# dc_fifo.sv reads rd_gray above its declaration, which slang rejects by default
yosys -q -l "$out/yosys.log" -p "read_slang --allow-use-before-declare --top bt1120_rx $(echo $sources);
 synth_ecp5 -top bt1120_rx -json $out/bt1120_rx.json; tee -q -o $out/stat.txt stat" \
    || { echo "FAIL synthesis, see $out/yosys.log"; exit 1; }
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|PFUMX|L6MUX21)$" "$out/stat.txt" | tail -6

# one thread per run, so the two runs together stay on two cores
place_and_route() {
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed 1 --threads 1 \
        --json "$out/bt1120_rx.json" --pre-pack "$1" --log "$2" >/dev/null 2>&1
    echo $? >"$2.exit"
}

place_and_route tests/rx/clocks.py "$out/pnr.log" &
if [ "${1:-}" = "--negative" ]; then
    printf 'ctx.addClock("cam_clk", 250)\nctx.addClock("lane_clk", 250)\n' >"$out/too_fast.py"
    place_and_route "$out/too_fast.py" "$out/pnr_too_fast.log" &
fi
wait

verdict() {
    python3 - "$1" "$(cat "$1.exit")" <<'PY'
import re, sys
final, crossing, path = {}, {}, None
for line in open(sys.argv[1]):
    m = re.search(r"Max frequency for clock +'(\w+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
    if m:
        final[m.group(1)] = (float(m.group(2)), m.group(3), float(m.group(4)))
    m = re.search(r"cross-domain path '(.+)' -> '(.+)'", line)
    if m:
        path = f"{m.group(1)} -> {m.group(2)}"
    m = re.search(r"Info: ([0-9.]+) ns logic, ([0-9.]+) ns routing", line)
    if m and path:
        crossing[path] = float(m.group(1)) + float(m.group(2))
        path = None
    m = re.search(r"TRELLIS_COMB: +([0-9]+)/", line)
    if m:
        print(f"placed logic cells {m.group(1)}")
for name, delay in sorted(crossing.items()):
    print(f"longest crossing {name}: {delay:.2f} ns")
ok = sys.argv[2] == "0" and set(final) == {"cam_clk", "lane_clk"} \
    and all(verdict == "PASS" for _, verdict, _ in final.values())
print(("PASS" if ok else "FAIL") + " timing " + ", ".join(
    f"{name} {fmax:.1f} MHz at {target:.0f}" for name, (fmax, _, target) in sorted(final.items()))
    + ("" if sys.argv[2] == "0" else f", nextpnr exit {sys.argv[2]}"))
sys.exit(0 if ok else 1)
PY
}

verdict "$out/pnr.log"
result=$?

if [ "${1:-}" = "--negative" ]; then
    if verdict "$out/pnr_too_fast.log" >"$out/too_fast.txt"; then
        echo "FAIL timing check passed at 250 MHz"
        result=1
    else
        echo "caught timing at 250 MHz: $(grep -E '^FAIL' "$out/too_fast.txt")"
    fi
fi
exit $result
