#!/usr/bin/env bash
# Synthesis of one image, keyed on the content of its inputs
set -euo pipefail
cd "$(dirname "$0")/../.."

image=${1:-quad720}
jobs=${SYNTH_JOBS:-3}
out=${BUILD_DIR:-build}/synth/$image
mkdir -p "$out"

if [ "$image" != "quad720" ]; then
    echo "synth $image: only quad720 builds so far"
    exit 1
fi

sources=$(python3 scripts/flow/sources.py)
key=$(python3 scripts/flow/input_key.py $sources scripts/flow/synth.sh scripts/flow/merge_netlists.py \
      scripts/flow/utilization.py -- "image=$image" "$(yosys -V)")
if [ -f "$out/kbgs_top.json" ] && [ "$(cat "$out/key" 2>/dev/null)" = "$key" ]; then
    echo "synth $image: up to date ($out)"
    exit 0
fi
rm -f "$out/key" "$out/kbgs_top.json"

# The top and shell are synthesized with the lanes as black boxes, and each
# lane on its own, so that the runs share the cores. The units below stay
# separate modules: the shell keeps a netlist of its own (split_mode is not
# folded into it) and every unit is counted alone.
cat > "$out/top.ys" <<YS
read_verilog -lib -specify +/ecp5/cells_sim.v
read_slang --keep-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v --top kbgs_top -G IMAGE="$image" \
    $(echo $sources)
hierarchy -top kbgs_top
blackbox lane\$*
setattr -mod -set keep_hierarchy 1 kbgs_shell* bt1120_rx\$* sdram_channel\$* eth_mac\$* spi_regs\$*
synth_ecp5 -nowidelut -top kbgs_top -json $out/top_part.json
YS

# lane k as kbgs_top builds it: LANE and CAMERA set, every other parameter at its default
lane_sources=$(echo $sources | tr ' ' '\n' | grep -E '^rtl/(lane|common)/' | tr '\n' ' ')
for k in 0 1 2 3; do
    cat > "$out/lane$k.ys" <<YS
read_slang --top lane -G LANE=$k -G CAMERA=$k $lane_sources
synth_ecp5 -nowidelut -top lane -json $out/lane$k.json
YS
done

start=$(date +%s)
if ! printf '%s\n' top lane0 lane1 lane2 lane3 \
    | xargs -P "$jobs" -I{} sh -c "yosys -q -l $out/{}.log $out/{}.ys > /dev/null"; then
    echo "synth $image: yosys failed, see the logs in $out"
    exit 1
fi
echo "yosys run time $(( $(date +%s) - start )) s on $jobs processes" > "$out/time.txt"

python3 scripts/flow/merge_netlists.py "$out/top_part.json" "$out/kbgs_top.json" \
    'lane$kbgs_top.g_quad.g_lane[0].u_lane' "$out/lane0.json" \
    'lane$kbgs_top.g_quad.g_lane[1].u_lane' "$out/lane1.json" \
    'lane$kbgs_top.g_quad.g_lane[2].u_lane' "$out/lane2.json" \
    'lane$kbgs_top.g_quad.g_lane[3].u_lane' "$out/lane3.json"

python3 scripts/flow/utilization.py "$out/kbgs_top.json" | tee "$out/utilization.txt"
echo "$key" > "$out/key"
