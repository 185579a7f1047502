#!/usr/bin/env bash
# Shell netlist of quad720 against dual1080, and the comparisons that must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build}
out=$build/shell_check
mkdir -p "$out"
passed=0
failed=0

pass() { echo "PASS $1"; passed=$((passed + 1)); }
fail() { echo "FAIL $1"; failed=$((failed + 1)); }

# must_differ NAME EXPECTED NETLIST: the comparison with quad720 has to fail
# and name EXPECTED among its differences
must_differ() {
    if python3 scripts/flow/shell_compare.py "$quad" "$3" > "$out/$1.txt"; then
        fail "$1 (no difference found)"
    elif grep -qF -- "$2" "$out/$1.txt"; then
        pass "$1 ($(head -1 "$out/$1.txt"))"
    else
        fail "$1 (failed without naming $2)"
    fi
    head -4 "$out/$1.txt"
}

if ! scripts/flow/synth.sh quad720 || ! scripts/flow/synth.sh dual1080; then
    fail synthesis
    echo "$passed passed, $failed failed"
    exit 1
fi
quad=$build/synth/quad720/kbgs_top.json
dual=$build/synth/dual1080/kbgs_top.json

if python3 scripts/flow/shell_compare.py "$quad" "$dual" > "$out/equal.txt"; then
    pass "quad720 against dual1080: $(cat "$out/equal.txt")"
else
    fail "quad720 against dual1080"
    cat "$out/equal.txt"
fi

# Copies of the dual1080 shell, each with one cell renamed, retyped or rewired
python3 - "$build/synth/dual1080/shell.json" "$out" <<'PY' > "$out/edits.txt"
import copy
import json
import sys

with open(sys.argv[1]) as stream:
    netlist = json.load(stream)


def unit(prefix):
    return next(name for name in sorted(netlist["modules"]) if name.startswith(prefix))


def first_cell(module, kind):
    cells = netlist["modules"][module]["cells"]
    return next(name for name in sorted(cells) if cells[name]["type"] == kind)


def write(tag, edited, cell):
    with open(f"{sys.argv[2]}/{tag}.json", "w") as stream:
        json.dump(edited, stream)
    print(tag, cell)


receiver = unit("bt1120_rx$kbgs_shell.g_rx[1]")
cell = first_cell(receiver, "LUT4")
edited = copy.deepcopy(netlist)
cells = edited["modules"][receiver]["cells"]
cells[cell + "_renamed"] = cells.pop(cell)
write("renamed", edited, cell)

receiver = unit("bt1120_rx$kbgs_shell.g_rx[0]")
cell = first_cell(receiver, "DP16KD")
edited = copy.deepcopy(netlist)
edited["modules"][receiver]["cells"][cell]["type"] = "PDPW16KD"
write("retyped", edited, cell)

mac = unit("eth_mac$")
cells = netlist["modules"][mac]["cells"]
cell = next(name for name in sorted(cells)
            if cells[name]["type"] == "LUT4" and cells[name]["connections"]["A"] != cells[name]["connections"]["B"])
edited = copy.deepcopy(netlist)
connections = edited["modules"][mac]["cells"][cell]["connections"]
connections["A"], connections["B"] = connections["B"], connections["A"]
write("rewired", edited, cell)
PY
if [ $? -ne 0 ]; then
    fail "netlist edits"
fi
while read -r tag cell; do
    must_differ "$tag" "$cell" "$out/$tag.json"
done < "$out/edits.txt"

# kbgs_top handing the shell another SDRAM power-up wait in one image only
if scripts/flow/synth.sh dual1080 SDRAM_POWERUP_PS=50000000; then
    must_differ parameter "g_sdram[0].u_channel" "$build/synth/dual1080-SDRAM_POWERUP_PS-50000000/shell.json"
else
    fail "parameter (synthesis)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
