#!/usr/bin/env bash
# Out-of-context synthesis and place and route of the codec units at 120 MHz
set -euo pipefail
cd "$(dirname "$0")/../.."

OUT=${CODEC_BUILD:-build/codec}/timing
RTL=${CODEC_RTL:-rtl/lane}
SEEDS=${CODEC_SEEDS:-1 2 3}
JOBS=${CODEC_JOBS:-2}
SYNTH_OPTIONS=${CODEC_SYNTH_OPTIONS--nowidelut}
FREQ=120
mkdir -p "$OUT"

COMMON="$RTL/codec_pkg.sv $(ls "$RTL"/codec_*.sv | grep -v codec_pkg.sv | tr '\n' ' ')"

# synthesis, one netlist per unit
for unit in state_decoder state_encoder coded_length; do
    yosys -q -l "$OUT/$unit.yosys.log" \
        -p "read_slang $COMMON $RTL/$unit.sv --top $unit; synth_ecp5 $SYNTH_OPTIONS -top $unit -json $OUT/$unit.json; tee -q -o $OUT/$unit.stat stat"
done

# Place and route on every seed. nextpnr exits non-zero when a unit misses
# the clock, so its reports, not its exit codes, decide below.
rm -f "$OUT"/*.report.json
for unit in state_decoder state_encoder coded_length; do
    for seed in $SEEDS; do
        nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq "$FREQ" --threads 1 \
            --seed "$seed" --json "$OUT/$unit.json" --report "$OUT/$unit.$seed.report.json" \
            --log "$OUT/$unit.$seed.pnr.log" -q >/dev/null 2>&1 &
        if [ "$(jobs -r | wc -l)" -ge "$JOBS" ]; then wait -n || true; fi
    done
done
wait || true

python3 tests/codec/timing_report.py "$OUT" "$FREQ" $SEEDS
