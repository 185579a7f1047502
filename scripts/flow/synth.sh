#!/usr/bin/env bash
# Synthesis of one image, keyed on the content of its inputs
set -euo pipefail
cd "$(dirname "$0")/../.."

image=${1:-quad720}
shift $(( $# > 0 ))
jobs=${SYNTH_JOBS:-3}

# NAME=VALUE arguments override kbgs_top parameters and build only the shell,
# in a folder of its own. The shell check's negative run uses this.
overrides=$*
out=${BUILD_DIR:-build}/synth/$image${overrides:+-$(echo $overrides | tr ' =' '_-')}
netlist=$out/kbgs_top.json
[ -z "$overrides" ] || netlist=$out/shell.json
mkdir -p "$out"

case $image in
    quad720)  unit_module=lane;      units="lane0 lane1 lane2 lane3" ;;
    dual1080) unit_module=lane_pair; units="pair0 pair1" ;;
    *)        echo "synth $image: IMAGE must be quad720 or dual1080"; exit 1 ;;
esac

sources=$(python3 scripts/flow/sources.py)
key=$(python3 scripts/flow/input_key.py $sources scripts/flow/synth.sh scripts/flow/merge_netlists.py \
      scripts/flow/utilization.py -- "image=$image" "overrides=$overrides" "$(yosys -V)")
if [ -f "$netlist" ] && [ "$(cat "$out/key" 2>/dev/null)" = "$key" ]; then
    echo "synth $image $overrides: up to date ($out)"
    exit 0
fi
rm -f "$out/key" "$netlist"

# The shell run below takes the one parameter that kbgs_top hands the shell.
# Stop if the instance hands it anything else, which that run would miss.
if ! grep -q 'kbgs_shell #(.SDRAM_POWERUP_PS(SDRAM_POWERUP_PS)) u_shell (\.\*);' rtl/top/kbgs_top.sv; then
    echo "synth $image: the shell instance in kbgs_top.sv has parameters that synth.sh does not pass"
    exit 1
fi
powerup=$(echo $overrides | tr ' ' '\n' | sed -n 's/^SDRAM_POWERUP_PS=//p')
powerup=${powerup:-$(sed -n 's/.*parameter int *SDRAM_POWERUP_PS = \([0-9_]*\).*/\1/p' rtl/top/kbgs_top.sv)}

# The shell is synthesized on its own from its own sources, so that its
# netlist cannot depend on the image. Within the top run it came out
# differently for the two images, with LUT inputs swapped in the register
# slices.
shell_sources=$(echo $sources | tr ' ' '\n' | grep -E '^rtl/(shell|common)/' | tr '\n' ' ')
cat > "$out/shell.ys" <<YS
read_verilog -lib -specify +/ecp5/cells_sim.v
read_slang --keep-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v --top kbgs_shell \
    -G SDRAM_POWERUP_PS=$powerup $shell_sources
hierarchy -top kbgs_shell
setattr -mod -set keep_hierarchy 1 bt1120_rx\$* sdram_channel\$* eth_mac\$* spi_regs\$*
synth_ecp5 -nowidelut -top kbgs_shell -json $out/shell.json
YS

# The top run has the shell and the lane units (lanes in quad720, lane pairs
# in dual1080) as black boxes.
cat > "$out/top.ys" <<YS
read_verilog -lib -specify +/ecp5/cells_sim.v
read_slang --keep-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v --top kbgs_top -G IMAGE="$image" \
    $(for setting in $overrides; do printf -- '-G %s ' "$setting"; done) $(echo $sources)
hierarchy -top kbgs_top
blackbox $unit_module\$* kbgs_shell\$*
synth_ecp5 -nowidelut -top kbgs_top -json $out/top_part.json
YS

# Each unit with the parameters that kbgs_top gives it. merge_netlists.py
# checks its ports against the black box, but not its parameters.
lane_sources=$(echo $sources | tr ' ' '\n' | grep -E '^rtl/(lane|common)/' | tr '\n' ' ')
for unit in $units; do
    case $unit in
        lane*) k=${unit#lane}
               top=lane
               parameters="-G LANE=$k -G CAMERA=$k" ;;
        pair*) k=$(( 2 * ${unit#pair} ))
               top=lane_pair
               parameters="-G FIRST_LANE=$k -G CAMERA=$k -G MAX_WIDTH=960 -G MAX_HEIGHT=1080" ;;
    esac
    cat > "$out/$unit.ys" <<YS
read_slang --top $top $parameters $lane_sources
synth_ecp5 -nowidelut -top $top -json $out/$unit.json
YS
done

# longest first
runs="$units shell top"
[ -z "$overrides" ] || runs=shell
start=$(date +%s)
if ! printf '%s\n' $runs | xargs -P "$jobs" -I{} sh -c "yosys -q -l $out/{}.log $out/{}.ys > /dev/null"; then
    echo "synth $image: yosys failed, see the logs in $out"
    exit 1
fi
echo "yosys run time $(( $(date +%s) - start )) s on $jobs processes" > "$out/time.txt"

if [ -n "$overrides" ]; then
    echo "$key" > "$out/key"
    exit 0
fi

if [ "$image" = quad720 ]; then
    python3 scripts/flow/merge_netlists.py "$out/top_part.json" "$netlist" \
        'kbgs_shell$kbgs_top.u_shell' "$out/shell.json" \
        'lane$kbgs_top.g_quad.g_lane[0].u_lane' "$out/lane0.json" \
        'lane$kbgs_top.g_quad.g_lane[1].u_lane' "$out/lane1.json" \
        'lane$kbgs_top.g_quad.g_lane[2].u_lane' "$out/lane2.json" \
        'lane$kbgs_top.g_quad.g_lane[3].u_lane' "$out/lane3.json"
else
    python3 scripts/flow/merge_netlists.py "$out/top_part.json" "$netlist" \
        'kbgs_shell$kbgs_top.u_shell' "$out/shell.json" \
        'lane_pair$kbgs_top.g_dual.g_pair[0].u_pair' "$out/pair0.json" \
        'lane_pair$kbgs_top.g_dual.g_pair[1].u_pair' "$out/pair1.json"
fi

python3 scripts/flow/utilization.py "$netlist" | tee "$out/utilization.txt"
echo "$key" > "$out/key"
