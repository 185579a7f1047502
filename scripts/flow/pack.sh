#!/usr/bin/env bash
# Pack the synthesized image for the device, without placing it
set -euo pipefail
cd "$(dirname "$0")/../.."

image=${1:-quad720}
scripts/flow/synth.sh "$image"

netlist=${BUILD_DIR:-build}/synth/$image/kbgs_top.json
out=${BUILD_DIR:-build}/pnr/$image/pack
mkdir -p "$out"

key=$(python3 scripts/flow/input_key.py "$netlist" constraints/board.lpf scripts/flow/pack.sh \
      -- "$(nextpnr-ecp5 --version 2>&1)")
if [ -f "$out/pack.log" ] && [ "$(cat "$out/key" 2>/dev/null)" = "$key" ]; then
    echo "pack $image: up to date ($out)"
    exit 0
fi
rm -f "$out/key"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/board.lpf --json "$netlist" \
    --pack-only --threads 1 -l "$out/pack.log" > /dev/null 2> "$out/pack.stderr" \
    || { echo "pack $image: nextpnr failed, see $out/pack.log"; tail -5 "$out/pack.log"; exit 1; }

sed -n '/Device utilisation/,/^Info: *$/p' "$out/pack.log" \
    | grep -E "TRELLIS_(IO|FF|COMB|RAMW)|DP16KD|MULT18X18D|EHXPLLL|IOLOGIC|DCCA" | tee "$out/utilization.txt"
echo "$key" > "$out/key"
