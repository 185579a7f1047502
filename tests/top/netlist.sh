#!/usr/bin/env bash
# Top-level testbench smoke test on the synthesized quad720 netlist
set -uo pipefail
cd "$(dirname "$0")/../.."
export BUILD_DIR=${BUILD_DIR:-build}
out=${NETLIST_BUILD:-$BUILD_DIR/top_netlist}
flip=""
if [ "${1:-}" = "--flip-lut" ]; then
    flip=${2:?give a LUT4 cell as MODULE/CELL}
    out=$out/flipped
fi
mkdir -p "$out"
out=$(cd "$out" && pwd)
case_name=steady

fail() {
    echo "FAIL $1"
    exit 1
}

# synthesis, skipped when its key is unchanged
scripts/flow/synth.sh quad720 >"$out/synth.log" 2>&1 || { tail -5 "$out/synth.log"; fail synthesis; }
netlist=$BUILD_DIR/synth/quad720/kbgs_top.json
[ -f "$netlist" ] || fail "synthesis (no $netlist)"

# A netlist with one LUT inverted (MODULE/CELL) must fail the run, which shows that the test can fail.
if [ -n "$flip" ]; then
    python3 - "$netlist" "$out/kbgs_top.json" "$flip" <<'PY' || fail "flipping $flip"
import json, sys
netlist = json.load(open(sys.argv[1]))
module, _, name = sys.argv[3].rpartition("/")
cell = netlist["modules"].get(module, {}).get("cells", {}).get(name)
if cell is None or cell["type"] != "LUT4":
    raise SystemExit(f"no LUT4 {name} in module {module}")
init = cell["parameters"]["INIT"]
cell["parameters"]["INIT"] = "".join("1" if bit == "0" else "0" for bit in init)
print(f"INIT of {sys.argv[3]} inverted from {init} to {cell['parameters']['INIT']}")
json.dump(netlist, open(sys.argv[2], "w"))
PY
    netlist=$out/kbgs_top.json
fi

# The project's PLL model takes only the parameters that clock_reset sets.
extra="CLKOP_TRIM_DELAY CLKOP_TRIM_POL CLKOS_TRIM_DELAY CLKOS_TRIM_POL INT_LOCK_STICKY PLL_LOCK_DELAY
    PLL_LOCK_MODE REFIN_RESET SYNC_ENABLE"
unset_options=$(for name in $extra; do printf -- "-unset %s " "$name"; done)
start=$(date +%s)
yosys -q -l "$out/convert.log" -p "read_json $netlist; delete t:\$scopeinfo; setparam $unset_options t:EHXPLLL;
    stat -top kbgs_top; write_verilog -noattr $out/kbgs_top_netlist.v" >/dev/null 2>&1 || fail "conversion (see $out/convert.log)"
python3 tests/top/netlist_probes.py "$netlist" "$out/netlist_probes.svh" || fail "line table probes"
echo "conversion $(( $(date +%s) - start )) s"

# The yosys cell models are taken without their I/O wrappers, which the
# netlist no longer holds and ecp5_models.sv defines for the RTL run, and
# without TRELLIS_IO, which netlist_cells.sv replaces for Verilator.
cells=$(yosys-config --datdir)/ecp5
awk '/^module TRELLIS_IO/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' "$cells/common_sim.vh" \
    >"$out/common_sim.vh" || fail "cell models"
grep -q "^module TRELLIS_FF" "$out/common_sim.vh" || fail "cell models (no TRELLIS_FF in $cells/common_sim.vh)"
models="$out/common_sim.vh $cells/ccu2c_sim.vh tests/top_io/ecp5_models.sv tests/top/netlist_cells.sv
 tests/tb/bt1120_camera.sv tests/tb/sdram_model.sv tests/tb/rgmii_phy_model.sv tests/tb/spi_host.sv"
# More compile units than jobs, because one unit of a quarter of the netlist
# took 45 minutes of the first build.
start=$(date +%s)
verilator --binary --timing -j ${NETLIST_JOBS:-4} --output-groups 16 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-SPECIFYIGN -Wno-ASSIGNIN -DNETLIST -DNO_INCLUDES +incdir+"$out" \
    --top-module tb_top --Mdir "$out/obj" -o tb_top \
    $models "$out/kbgs_top_netlist.v" tests/top/tb_top.sv >"$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; fail build; }
echo "build $(( $(date +%s) - start )) s"

# the case, checked as the RTL run checks it
run=$out/$case_name
rm -rf "$run"
python3 tests/top/cases.py "$case_name" --out "$run" >/dev/null || fail "case generation"
start=$(date +%s)
timeout ${NETLIST_TIMEOUT:-7200} "$out/obj/tb_top" $(cat "$run/plusargs.txt") >"$run/sim.log" 2>&1
status=$?
echo "simulation $(( $(date +%s) - start )) s, exit $status"
if [ "$status" -ne 0 ] || ! grep -q "tb_top: simulation done" "$run/sim.log"; then
    tail -20 "$run/sim.log"
    fail simulation
fi
collisions=$(awk '/DP16KD collisions:/ { total += $NF } END { print total + 0 }' "$run/sim.log")
python3 tests/top/check_top.py "$run" >"$run/check.log" 2>&1 || { tail -20 "$run/check.log"; fail "check"; }
python3 tests/top/check_top.py --reset-values "$run" >"$run/reset_values.log" 2>&1 \
    || { cat "$run/reset_values.log"; fail "register reset values"; }
echo "PASS $case_name on the netlist ($(tail -2 "$run/check.log" | head -1 | sed 's/^ *//'), $collisions block RAM collisions)"

# the checker must reject this capture with one mask bit flipped
if python3 tests/top/check_top.py --corrupt mask "$run" >"$run/check_corrupt.log" 2>&1; then
    fail "checker_negative (a corrupted capture passed)"
fi
grep -q "mask line" "$run/check_corrupt.log" || fail "checker_negative ($(grep -m1 FAIL "$run/check_corrupt.log"))"
echo "PASS checker_negative ($(grep -m1 FAIL "$run/check_corrupt.log" | cut -c1-90))"
