#!/usr/bin/env bash
# Cells of one lane per sub-unit, beside the requirements' estimate
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD_DIR:-build}/lane_units
mkdir -p "$out"
rm -f "$out/hier.json" "$out/flat.json"

lane_sources=$(python3 scripts/flow/sources.py | grep -E '^rtl/(lane|common)/' | tr '\n' ' ')

# Two runs of lane 0 as the quad720 image builds it, one with every module
# kept and one flattened as in the chip flow. They run side by side.
yosys -q -l "$out/flat.log" -p "read_slang --top lane -G LANE=0 -G CAMERA=0 $lane_sources;
 synth_ecp5 -nowidelut -top lane -json $out/flat.json" > /dev/null &
flat_job=$!
trap 'kill $flat_job 2> /dev/null || true' EXIT
yosys -q -l "$out/hier.log" -p "read_slang --keep-hierarchy --top lane -G LANE=0 -G CAMERA=0 $lane_sources;
 synth_ecp5 -nowidelut -noflatten -top lane -json $out/hier.json" > /dev/null
wait $flat_job

python3 - "$out/hier.json" "$out/flat.json" <<'PY' | tee "$out/units.txt"
import json
import sys

KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D"]
LABELS = ["LUT4", "carry", "LUT RAM", "FF", "EBR", "mult"]

# instance path, row, the requirements' estimate per lane (LUTs, RAMs, multipliers)
UNITS = [
    ("lane.u_decoder", "state decoder", "2,800 / 10 / 0"),
    ("lane.u_mixture", "mixture", "2,600 / 0 / 12"),
    ("lane.u_encoder", "state encoder", "2,200 / 10 / 0"),
    ("lane.u_coded_length", "coded length", ""),
    ("lane.u_detect.u_noise", "detect: noise", ""),
    ("lane.u_detect.u_threshold", "detect: threshold", ""),
    ("lane.u_detect.u_difference_lines", "detect: difference rows", ""),
    ("lane.u_detect.u_mean_lines", "detect: mean rows", ""),
    ("lane.u_detect.u_mean_window", "detect: mean window", ""),
    ("lane.u_detect.u_max_window", "detect: max window", ""),
    ("lane.u_detect.u_tg", "detect: Tg divider", ""),
    ("lane.u_detect.u_nv", "detect: NV divider", ""),
    ("lane.u_detect", "detect: own logic", ""),
    ("lane.u_flag", "background flag", ""),
    ("lane.u_held", "held lines", ""),
    ("lane.u_column_records", "column records", ""),
    ("lane.u_column_luma", "column luma", ""),
    ("lane.u_column_flags", "column flags", ""),
    ("lane.u_line_table", "line table", ""),
    ("lane.u_pixels", "FIFO: detection pixels", ""),
    ("lane.u_payload", "FIFO: payload", ""),
    ("lane", "lane: own logic", ""),
]
GROUPS = [("detect, all", "lane.u_detect", "2,300 / 9 / 8")]


def sites(count):
    return count["LUT4"] + 2 * count["CCU2C"] + 6 * count["TRELLIS_DPR16X4"]


def blackbox(module):
    return int(module.get("attributes", {}).get("blackbox", "0"), 2) != 0


# Submodules are left out. Primitives with parameters appear as blackbox
# modules of their own, named by their hdlname.
def cells(module, modules):
    count = dict.fromkeys(KINDS, 0)
    for cell in module["cells"].values():
        kind = cell["type"]
        if kind in modules:
            if not blackbox(modules[kind]):
                continue
            kind = modules[kind].get("attributes", {}).get("hdlname", kind)
        if kind != "$scopeinfo":
            count[kind] = count.get(kind, 0) + 1
    return count


with open(sys.argv[1]) as stream:
    modules = json.load(stream)["modules"]
with open(sys.argv[2]) as stream:
    flat_modules = json.load(stream)["modules"]

# a module of the kept hierarchy is named after its first instance path
rows = {}
for name, module in modules.items():
    if blackbox(module):
        continue
    path = name.split("$", 1)[1] if "$" in name else name
    prefix = next((unit for unit, _, _ in UNITS if path == unit or path.startswith(unit + ".")), None)
    if prefix is None:
        raise SystemExit(f"lane_units: module {name} belongs to no row")
    count = rows.setdefault(prefix, dict.fromkeys(KINDS, 0))
    for kind, value in cells(module, modules).items():
        count[kind] = count.get(kind, 0) + value

missing = [unit for unit, _, _ in UNITS if unit not in rows]
if missing:
    raise SystemExit(f"lane_units: no module for {', '.join(missing)}")
others = sorted({kind for count in rows.values() for kind, value in count.items() if kind not in KINDS and value})

line = f"{'unit':26}" + "".join(f"{label:>8}" for label in LABELS) + f"{'sites':>8}  estimate (LUTs / RAMs / mults)"
print(line)
print("-" * len(line))


def show(label, count, estimate=""):
    print(f"{label:26}" + "".join(f"{count[kind]:>8}" for kind in KINDS) + f"{sites(count):>8}  {estimate}")


for unit, label, estimate in UNITS:
    show(label, rows[unit], estimate)
print("-" * len(line))
for label, prefix, estimate in GROUPS:
    group = {kind: sum(count[kind] for unit, count in rows.items() if unit.startswith(prefix)) for kind in KINDS}
    show(label, group, estimate)
total = {kind: sum(count[kind] for count in rows.values()) for kind in KINDS}
show("sum of modules", total, "9,900 / 29 / 20")
flattened = cells(flat_modules["lane"], flat_modules)
show("flattened lane", flattened)
difference = {kind: flattened[kind] - total[kind] for kind in KINDS}
show("flattened minus sum", difference)
if others:
    print("other cells: " + ", ".join(others))
PY
