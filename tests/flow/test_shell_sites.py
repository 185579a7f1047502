"""Shell sites: generator, site check and lock."""

import copy
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
FLOW = ROOT / "scripts" / "flow"
BUILD = Path(os.environ.get("BUILD_DIR", ROOT / "build")) / "flow"

sys.path.insert(0, str(FLOW))
import shell_cells  # noqa: E402


def chain(cells, names, sites, next_bit):
    """Carry chain of TRELLIS_COMB cells in the order given, FCO into FCI."""
    for index, name in enumerate(names):
        cells[name] = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": sites[index]},
                       "connections": {"FCI": [], "FCO": []}}
    for first, second in zip(names, names[1:]):
        cells[first]["connections"]["FCO"] = [next_bit]
        cells[second]["connections"]["FCI"] = [next_bit]
        next_bit += 1
    return next_bit


def halves(name):
    return [f"{name}$CCU2_COMB0", f"{name}$CCU2_COMB1"]


def image(lane, shell_feeds, lane_feeds):
    """A placed design in the form nextpnr writes. The packer's feed cells get
    the numbers given, as they would in two different images."""
    cells = {}
    bit = 100
    feed_in, feed_out = (f"$nextpnr_CCU2C_{number}" for number in shell_feeds)
    names = (halves(feed_in) + halves("u_shell.u_regs.count_CCU2C_S0")
             + halves("u_shell.u_regs.count_CCU2C_S0_1") + halves(feed_out))
    bit = chain(cells, names, [f"X10/Y20/SLICE{letter}.K{half}" for letter in "ABCD" for half in "01"], bit)
    feed_in, feed_out = (f"$nextpnr_CCU2C_{number}" for number in lane_feeds)
    names = halves(feed_in) + halves(f"{lane}.total_CCU2C_S0") + halves(feed_out)
    bit = chain(cells, names, [f"X50/Y40/SLICE{letter}.K{half}" for letter in "ABC" for half in "01"], bit)
    cells["u_shell.u_mac.state_TRELLIS_FF_Q"] = {
        "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X11/Y20/SLICEA.FF0"}, "connections": {}}
    cells["u_shell.g_sdram[0].u_channel.u_dma.u_write_fifo.mem.0.1"] = {
        "type": "DP16KD", "attributes": {"NEXTPNR_BEL": "X13/Y5/EBR"}, "connections": {}}
    cells[f"{lane}.mask_TRELLIS_FF_Q"] = {
        "type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X51/Y40/SLICEB.FF1"}, "connections": {}}
    cells["$PACKER_GND"] = {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X60/Y60/SLICEA.K0"},
                            "connections": {}}
    return {"creator": "test", "modules": {"kbgs_top": {"attributes": {"top": "1"}, "cells": cells}}}


QUAD = image("g_quad.g_lane[0].u_lane", (2, 3), (0, 1))
DUAL = image("g_dual.g_pair[0].u_pair.u_left", (0, 1), (2, 3))


def write(folder, name, design):
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / name
    path.write_text(json.dumps(design) if isinstance(design, dict) else design)
    return path


def site_check(first, second):
    return subprocess.run([sys.executable, str(FLOW / "site_check.py"), str(first), str(second)],
                          capture_output=True, text=True)


@pytest.fixture
def folder(request):
    path = BUILD / request.node.name
    shutil.rmtree(path, ignore_errors=True)
    path.mkdir(parents=True)
    return path


def test_feed_cells_named_after_their_chain(folder):
    quad = shell_cells.read_placed(write(folder, "quad.json", QUAD))
    dual = shell_cells.read_placed(write(folder, "dual.json", DUAL))
    assert {
        "u_shell.u_regs.count_CCU2C_S0$CCU2_COMB0$carry_before1",
        "u_shell.u_regs.count_CCU2C_S0$CCU2_COMB0$carry_before2",
        "u_shell.u_regs.count_CCU2C_S0_1$CCU2_COMB1$carry_after1",
        "u_shell.u_regs.count_CCU2C_S0_1$CCU2_COMB1$carry_after2",
    } <= set(quad)
    assert set(quad) == set(dual)
    assert len(quad) == 10
    assert quad["u_shell.u_regs.count_CCU2C_S0_1$CCU2_COMB1$carry_after1"][0] == "$nextpnr_CCU2C_3$CCU2_COMB0"
    assert dual["u_shell.u_regs.count_CCU2C_S0_1$CCU2_COMB1$carry_after1"][0] == "$nextpnr_CCU2C_1$CCU2_COMB0"


def test_equal_images_pass(folder):
    result = site_check(write(folder, "quad.json", QUAD), write(folder, "dual.json", DUAL))
    assert result.returncode == 0, result.stdout
    assert "10 shell cells" in result.stdout


def moved(design, cell, site):
    edited = copy.deepcopy(design)
    edited["modules"]["kbgs_top"]["cells"][cell]["attributes"]["NEXTPNR_BEL"] = site
    return edited


@pytest.mark.parametrize("cell, expected", [
    ("u_shell.u_mac.state_TRELLIS_FF_Q", "u_shell.u_mac.state_TRELLIS_FF_Q: at X11/Y20/SLICEA.FF0 against X11/Y21"),
    ("$nextpnr_CCU2C_1$CCU2_COMB0", "count_CCU2C_S0_1$CCU2_COMB1$carry_after1: at"),
])
def test_moved_cell_fails(folder, cell, expected):
    result = site_check(write(folder, "quad.json", QUAD),
                        write(folder, "dual.json", moved(DUAL, cell, "X11/Y21/SLICEA.FF0")))
    assert result.returncode == 1
    assert expected in result.stdout


def test_moved_lane_cell_passes(folder):
    edited = moved(DUAL, "g_dual.g_pair[0].u_pair.u_left.mask_TRELLIS_FF_Q", "X70/Y70/SLICEA.FF0")
    result = site_check(write(folder, "quad.json", QUAD), write(folder, "dual.json", edited))
    assert result.returncode == 0, result.stdout


def test_missing_cell_fails(folder):
    edited = copy.deepcopy(DUAL)
    del edited["modules"]["kbgs_top"]["cells"]["u_shell.g_sdram[0].u_channel.u_dma.u_write_fifo.mem.0.1"]
    result = site_check(write(folder, "quad.json", QUAD), write(folder, "dual.json", edited))
    assert result.returncode == 1
    assert "u_write_fifo.mem.0.1: only in" in result.stdout


def test_unplaced_cell_fails(folder):
    first = copy.deepcopy(QUAD)
    second = copy.deepcopy(DUAL)
    for design in (first, second):
        del design["modules"]["kbgs_top"]["cells"]["u_shell.u_mac.state_TRELLIS_FF_Q"]["attributes"]["NEXTPNR_BEL"]
    result = site_check(write(folder, "quad.json", first), write(folder, "dual.json", second))
    assert result.returncode == 1
    assert "state_TRELLIS_FF_Q: at None against None" in result.stdout


@pytest.mark.parametrize("text", ["", '{"modules": {"kbgs_top": {"cells": {}', '{"creator": "x"}'])
def test_unreadable_input_fails(folder, text):
    result = site_check(write(folder, "quad.json", QUAD), write(folder, "dual.json", text))
    assert result.returncode == 1
    assert "not a nextpnr netlist" in result.stdout or "top modules" in result.stdout


def test_missing_file_fails(folder):
    result = site_check(write(folder, "quad.json", QUAD), folder / "absent.json")
    assert result.returncode == 1


def test_no_shell_fails(folder):
    empty = {"modules": {"kbgs_top": {"attributes": {"top": "1"}, "cells": {}}}}
    result = site_check(write(folder, "a.json", empty), write(folder, "b.json", empty))
    assert result.returncode == 1
    assert "no shell cells" in result.stdout


def test_generator(folder):
    write(folder / "run", "routed.json", QUAD)
    output = folder / "shell_sites.json"
    result = subprocess.run([sys.executable, str(FLOW / "shell_sites.py"), str(folder / "run"), str(output),
                             "--image", "quad720", "--seed", "4"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    sites = json.loads(output.read_text())
    assert list(sites)[0] == "generated"
    assert "quad720" in sites["generated"] and "seed 4" in sites["generated"]
    assert sites["image"] == "quad720" and sites["seed"] == 4 and sites["commit"]
    assert len(sites["cells"]) == 10
    assert sites["cells"]["u_shell.u_regs.count_CCU2C_S0$CCU2_COMB0$carry_before2"] == "X10/Y20/SLICEA.K0"
    assert not any(name.startswith("g_quad") or name.startswith("$") for name in sites["cells"])


# The lock through nextpnr, on a netlist with a carry chain, a distributed RAM
# and LUT-to-flip-flop pairs across the shell boundary
DESIGN = """
module part(input clk, input [7:0] a, b, input [3:0] address, input write, input [7:0] from_other,
            output reg [7:0] sum, output [3:0] read, output [7:0] to_other, output reg [7:0] held);
  reg [3:0] memory [0:15];
  always @(posedge clk) begin
    sum <= a + b;
    held <= from_other;
    if (write) memory[address] <= a[3:0];
  end
  assign read = memory[b[3:0]];
  assign to_other = ~(a & b);
endmodule
module top(input clk, input [7:0] a, b, input [3:0] address, input write,
           output [7:0] sum0, sum1, held0, held1, output [3:0] read0, read1);
  wire [7:0] shell_out, lane_out;
  part u_shell(.clk(clk), .a(a), .b(b), .address(address), .write(write), .from_other(lane_out),
               .sum(sum0), .read(read0), .to_other(shell_out), .held(held0));
  part u_lane(.clk(clk), .a(b), .b(a), .address(address), .write(write), .from_other(shell_out),
              .sum(sum1), .read(read1), .to_other(lane_out), .held(held1));
endmodule
"""


def nextpnr(folder, netlist, seed, tag, sites=None, boundary=True):
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(netlist),
               "--seed", str(seed), "--placer", "heap", "--threads", "1", "--no-route",
               "--write", str(folder / tag / "routed.json"), "-l", str(folder / f"{tag}.log")]
    if boundary:
        command += ["--pre-pack", str(FLOW / "shell_boundary.py")]
    environment = dict(os.environ)
    if sites:
        command += ["--pre-place", str(FLOW / "lock_shell.py")]
        environment["KBGS_SHELL_SITES"] = str(sites)
    (folder / tag).mkdir(exist_ok=True)
    return subprocess.run(command, capture_output=True, text=True, env=environment, timeout=120)


def synthesize(folder):
    """DESIGN synthesized for the device in a fresh folder, with the two parts kept apart."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / "design.v").write_text(DESIGN)
    netlist = folder / "design.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog {folder / 'design.v'}; hierarchy -top top; "
                    "setattr -mod -set keep_hierarchy 1 part; "
                    f"synth_ecp5 -nowidelut -top top -json {netlist}"], check=True, timeout=120)
    return netlist


@pytest.fixture(scope="module")
def placed():
    if not shutil.which("yosys") or not shutil.which("nextpnr-ecp5"):
        pytest.fail("yosys and nextpnr-ecp5 are needed for the lock test")
    folder = BUILD / "lock"
    netlist = synthesize(folder)
    result = nextpnr(folder, netlist, 1, "free")
    assert result.returncode == 0, result.stderr[-2000:]
    sites = folder / "shell_sites.json"
    subprocess.run([sys.executable, str(FLOW / "shell_sites.py"), str(folder / "free"), str(sites),
                    "--image", "test", "--seed", "1"], check=True)
    return folder, netlist, sites


def test_lock_holds_every_shell_cell(placed):
    folder, netlist, sites = placed
    result = nextpnr(folder, netlist, 7, "locked", sites)
    assert result.returncode == 0, result.stderr[-2000:]
    buffers = re.search(r"shell_boundary: (\d+) buffer LUTs", result.stderr)
    assert buffers and int(buffers.group(1)) > 0
    check = site_check(folder / "free" / "routed.json", folder / "locked" / "routed.json")
    assert check.returncode == 0, check.stdout

    free = nextpnr(folder, netlist, 7, "free7")
    assert free.returncode == 0
    assert site_check(folder / "free" / "routed.json", folder / "free7" / "routed.json").returncode == 1


def edited_sites(folder, sites, tag, edit):
    content = json.loads(sites.read_text())
    edit(content["cells"])
    path = folder / f"{tag}.json"
    path.write_text(json.dumps(content))
    return path


@pytest.mark.parametrize("tag, edit, expected", [
    ("extra", lambda cells: cells.update({"u_shell.absent_TRELLIS_FF_Q": "X5/Y5/SLICEA.FF0"}),
     "u_shell.absent_TRELLIS_FF_Q is listed but not in the design"),
    ("unlisted", lambda cells: cells.pop(sorted(cells)[0]), "is not listed"),
    ("no_site", lambda cells: cells.update({sorted(cells)[0]: "X5/Y5/NOSUCHSITE"}), "no site X5/Y5/NOSUCHSITE"),
    ("clash", lambda cells: cells.update({"u_shell.held_TRELLIS_FF_Q": cells["u_shell.held_TRELLIS_FF_Q_1"]}),
     "is taken by"),
])
def test_lock_fails(placed, tag, edit, expected):
    folder, netlist, sites = placed
    result = nextpnr(folder, netlist, 7, tag, edited_sites(folder, sites, tag, edit))
    assert result.returncode != 0
    assert expected in result.stderr


def test_pair_across_the_boundary_fails(placed):
    """Without the boundary buffers the packer pairs shell LUTs with lane
    flip-flops, which the lock must refuse."""
    folder, netlist, sites = placed
    result = nextpnr(folder, netlist, 7, "unbuffered", sites, boundary=False)
    assert result.returncode != 0
    assert "are packed together across the shell boundary" in result.stderr


def test_pair_apart_in_the_sites_file_is_undone(placed):
    """A flip-flop packed with its LUT here but placed apart from it in the
    sites file, as happens when the packer meets the flip-flops in another
    order, takes its input through M and keeps its listed site."""
    folder, netlist, sites = placed
    routed = json.loads((folder / "free" / "routed.json").read_text())["modules"]["top"]["cells"]
    flop = next(name for name, cell in sorted(routed.items())
                if name.startswith("u_shell.") and cell["type"] == "TRELLIS_FF" and cell["connections"].get("DI"))
    used = {cell["attributes"]["NEXTPNR_BEL"] for cell in routed.values()}
    free_site = next(f"X{x}/Y40/SLICEA.FF0" for x in range(10, 100) if f"X{x}/Y40/SLICEA.FF0" not in used)

    def move(cells):
        cells[flop] = free_site
    moved = edited_sites(folder, sites, "moved", move)
    result = nextpnr(folder, netlist, 7, "moved", moved)
    assert result.returncode == 0, result.stderr[-2000:]
    assert f"{flop} from " in result.stderr
    placed_cells = json.loads((folder / "moved" / "routed.json").read_text())["modules"]["top"]["cells"]
    assert placed_cells[flop]["attributes"]["NEXTPNR_BEL"] == free_site
