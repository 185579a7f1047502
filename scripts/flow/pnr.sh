#!/usr/bin/env bash
# Place and route one image on one seed, then pack the bitstream
set -euo pipefail
cd "$(dirname "$0")/../.."

image=${1:-quad720}
seed=${2:-1}
scripts/flow/synth.sh "$image"

netlist=${BUILD_DIR:-build}/synth/$image/kbgs_top.json
out=${BUILD_DIR:-build}/pnr/$image/seed$seed${PNR_PLACER:+_$PNR_PLACER}
mkdir -p "$out"

# Every clock comes from the LPF, and no timing failure is let through.
# heap places quad720, because at 91% of the logic cells the static placer
# did not always converge and met every clock on fewer seeds. dual1080, at
# 98.8% with the shell held, met every clock on two of four seeds with the
# static placer and on none with heap (bf853b7), so it takes static.
# PNR_PLACER overrides both.
case "$image" in
    dual1080) default_placer=static ;;
    *)        default_placer=heap ;;
esac
placer=${PNR_PLACER:-$default_placer}
options="--85k --package CABGA756 --speed 8 --seed $seed --placer $placer --threads 1"

# No LUT and flip-flop pair may cross the shell boundary, locked or not, so
# that the run that gives the shell sites packs the shell as the others do.
options="$options --pre-pack scripts/flow/shell_boundary.py"
inputs="scripts/flow/shell_boundary.py scripts/flow/shell_cells.py"

# The shell goes to the sites of the committed sites file, when there is one.
# SHELL_SITES= (empty) places it freely, for a new sites file.
sites=${SHELL_SITES-constraints/shell_sites.json}
floorplan_used=
if [ -n "$sites" ] && [ -f "$sites" ]; then
    if [ "$placer" = sa ]; then
        echo "pnr $image seed $seed: the sa placer moves bound cells, so it cannot hold the shell sites"
        exit 1
    fi
    inputs="$inputs $sites scripts/flow/lock_shell.py"
    options="$options --pre-place scripts/flow/lock_shell.py"
    export KBGS_SHELL_SITES=$sites
elif [ -n "$sites" ] && [ "$sites" != constraints/shell_sites.json ]; then
    echo "pnr $image seed $seed: no sites file $sites"
    exit 1
else
    # A free run keeps each shell unit to its region of the floorplan, so
    # that the sites it gives leave the middle of the device to the lanes.
    # SHELL_FLOORPLAN= (empty) places the shell without regions.
    floorplan=${SHELL_FLOORPLAN-constraints/shell_floorplan.json}
    if [ -n "$floorplan" ]; then
        [ -f "$floorplan" ] || { echo "pnr $image seed $seed: no floorplan $floorplan"; exit 1; }
        inputs="$inputs $floorplan scripts/flow/floorplan.py"
        options="$options --pre-place scripts/flow/floorplan.py"
        export KBGS_SHELL_FLOORPLAN=$floorplan
        floorplan_used=$floorplan
    fi
fi

key=$(python3 scripts/flow/input_key.py "$netlist" constraints/board.lpf scripts/flow/pnr.sh $inputs \
      -- "$options" "$(nextpnr-ecp5 --version 2>&1)" "$(ecppack --version 2>&1 | head -1)")
if [ -f "$out/kbgs_top.bit" ] && [ "$(cat "$out/key" 2>/dev/null)" = "$key" ]; then
    echo "pnr $image seed $seed: up to date ($out)"
    exit 0
fi
rm -f "$out/key" "$out/kbgs_top.bit" "$out/kbgs_top.config" "$out/report.json" "$out/routed.json" "$out/lock.txt" \
      "$out/floorplan.txt"

start=$(date +%s)
status=0
nextpnr-ecp5 $options --lpf constraints/board.lpf --json "$netlist" \
    --report "$out/report.json" --write "$out/routed.json" --textcfg "$out/kbgs_top.config" \
    -l "$out/nextpnr.log" > /dev/null 2> "$out/nextpnr.stderr" || status=$?
echo "nextpnr run time $(( $(date +%s) - start )) s, exit $status" > "$out/time.txt"
awk '/^(shell_boundary|lock_shell|floorplan)/ { keep = 1; print; next } keep && /^  / { print; next } { keep = 0 }' \
    "$out/nextpnr.stderr" | tee "$out/lock.txt"

python3 scripts/flow/report.py "$out" | tee "$out/summary.txt" || true
# The detail placer moves a few cells out of their regions, so the count is
# reported and does not fail the run.
if [ -n "$floorplan_used" ] && [ -f "$out/routed.json" ]; then
    python3 scripts/flow/floorplan.py "$floorplan_used" "$out/routed.json" | tee "$out/floorplan.txt" || true
fi
if [ -f "$out/routed.json" ]; then
    python3 scripts/flow/picture.py "$out/routed.json" "$out/placement.png" "$image seed $seed" || true
fi
# A routed design that misses timing is still packed, to show that it packs,
# and the run still fails.
if [ -f "$out/kbgs_top.config" ]; then
    ecppack --compress "$out/kbgs_top.config" "$out/kbgs_top.bit" || { echo "pnr $image seed $seed: ecppack failed"; exit 1; }
fi
[ "$status" -eq 0 ] || { echo "pnr $image seed $seed: nextpnr exit $status, see $out/nextpnr.log"; exit 1; }
echo "$key" > "$out/key"
