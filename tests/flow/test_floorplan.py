"""Shell floorplan: reading, region assignment, the regions in nextpnr and the placement check."""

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
import floorplan  # noqa: E402
import shell_cells  # noqa: E402
from test_shell_sites import synthesize  # noqa: E402


def region(name, prefixes, rectangles):
    return {"name": name, "prefixes": prefixes, "rectangles": rectangles}


# Assignment
MAC = region("mac", ["u_shell.u_mac."], [[100, 80, 110, 90]])
SDRAM = region("sdram", ["u_shell.g_sdram[0].", "u_shell.g_sdram[1]."], [[2, 10, 12, 40], [114, 10, 124, 40]])
SHELL = region("shell", ["u_shell."], [[40, 85, 80, 94]])

NAMES = {
    "u_shell.u_mac.state_TRELLIS_FF_Q": "u_shell.u_mac.state_TRELLIS_FF_Q",
    "u_shell.g_sdram[0].u_channel.u_dma.level_TRELLIS_FF_Q": "u_shell.g_sdram[0].u_channel.u_dma.level_TRELLIS_FF_Q",
    "u_shell.g_sdram[1].u_channel.u_dma.level_TRELLIS_FF_Q": "u_shell.g_sdram[1].u_channel.u_dma.level_TRELLIS_FF_Q",
    "u_shell.u_regs.count_CCU2C_S0$CCU2_COMB1": "u_shell.u_regs.count_CCU2C_S0$CCU2_COMB1",
    "$nextpnr_CCU2C_3$CCU2_COMB0": "u_shell.u_regs.count_CCU2C_S0$CCU2_COMB1$carry_after1",
    "g_quad.g_lane[0].u_lane.mask_TRELLIS_FF_Q": "g_quad.g_lane[0].u_lane.mask_TRELLIS_FF_Q",
    "$nextpnr_CCU2C_0$CCU2_COMB0": "g_quad.g_lane[0].u_lane.total_CCU2C_S0$CCU2_COMB0$carry_before1",
    "$PACKER_GND": "$PACKER_GND",
}


def test_every_shell_cell_takes_its_first_matching_region():
    taken, problems = floorplan.assign([MAC, SDRAM, SHELL], NAMES)
    assert problems == []
    assert taken == {
        "u_shell.u_mac.state_TRELLIS_FF_Q": "mac",
        "u_shell.g_sdram[0].u_channel.u_dma.level_TRELLIS_FF_Q": "sdram",
        "u_shell.g_sdram[1].u_channel.u_dma.level_TRELLIS_FF_Q": "sdram",
        "u_shell.u_regs.count_CCU2C_S0$CCU2_COMB1": "shell",
        "$nextpnr_CCU2C_3$CCU2_COMB0": "shell",
    }


def test_region_order_decides():
    taken, _ = floorplan.assign([SHELL, MAC, SDRAM], NAMES)
    assert set(taken.values()) == {"shell"}
    assert len(taken) == 5


def test_shell_cell_in_no_region():
    taken, problems = floorplan.assign([MAC, SDRAM], NAMES)
    assert sorted(problems) == [
        "u_shell.u_regs.count_CCU2C_S0$CCU2_COMB1 is in no region",
        "u_shell.u_regs.count_CCU2C_S0$CCU2_COMB1$carry_after1 is in no region",
    ]
    assert "$nextpnr_CCU2C_3$CCU2_COMB0" not in taken


@pytest.mark.parametrize("prefix", ["u_shell.u_absent.", "g_quad.", "$PACKER"])
def test_prefix_that_takes_no_shell_cell(prefix):
    extra = region("extra", [prefix], [[60, 60, 61, 61]])
    taken, problems = floorplan.assign([MAC, SDRAM, extra, SHELL], NAMES)
    assert problems == [f"prefix {prefix} of region extra takes no cell"]
    assert "extra" not in taken.values()


def test_no_shell_cells_and_no_regions():
    lane_only = {name: stable for name, stable in NAMES.items() if not shell_cells.is_shell(stable)}
    assert floorplan.assign([], lane_only) == ({}, [])


# Reading
def write(folder, name, content):
    path = folder / name
    path.write_text(content if isinstance(content, str) else json.dumps(content))
    return path


@pytest.fixture
def folder(request):
    path = BUILD / "floorplan" / request.node.name
    shutil.rmtree(path, ignore_errors=True)
    path.mkdir(parents=True)
    return path


def test_read(folder):
    regions = [MAC, SDRAM, SHELL, region("tile", ["u_shell.u_regs."], [[5, 5, 5, 5]])]
    assert floorplan.read(write(folder, "floorplan.json", {"regions": regions})) == regions


def broken(key, value=None):
    """The floorplan with one key of the SDRAM region removed, or set to value."""
    edited = dict(SDRAM)
    if value is None:
        del edited[key]
    else:
        edited[key] = value
    return {"regions": [MAC, edited]}


@pytest.mark.parametrize("content", [
    "",
    '{"regions": [',
    {"floorplan": [MAC]},
    broken("name"),
    broken("prefixes"),
    broken("rectangles"),
    broken("prefixes", []),
    broken("rectangles", []),
    broken("rectangles", [[2, 10, 12, 40], [12, 10, 11, 40]]),
    broken("rectangles", [[2, 41, 12, 40]]),
    broken("rectangles", [[2, 10, 12]]),
    {"regions": [MAC, SDRAM, dict(SHELL, name="mac")]},
], ids=["empty", "truncated", "no_regions", "no_name", "no_prefixes", "no_rectangles", "empty_prefixes",
        "empty_rectangles", "x_reversed", "y_reversed", "three_corners", "name_twice"])
def test_read_refuses(folder, content):
    with pytest.raises(floorplan.FloorplanError):
        floorplan.read(write(folder, "floorplan.json", content))


def test_read_missing_file(folder):
    with pytest.raises(floorplan.FloorplanError):
        floorplan.read(folder / "absent.json")


# Regions through nextpnr, on the two-part design of the lock test
UNION = [[40, 60, 41, 61], [44, 60, 45, 61]]
CHAIN = [[90, 30, 92, 31]]
FOLLOW = [region("chain", ["u_shell.sum_TRELLIS_FF_Q_DI"], CHAIN),
          region("flops", ["u_shell.sum_TRELLIS_FF_Q"], [[100, 40, 101, 41]]),
          region("rest", ["u_shell."], [[96, 30, 99, 33]])]


def tile(site):
    x, y = site.split("/")[:2]
    return int(x[1:]), int(y[1:])


def inside(site, rectangles):
    x, y = tile(site)
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


@pytest.fixture(scope="module")
def netlist():
    if not shutil.which("yosys") or not shutil.which("nextpnr-ecp5"):
        pytest.fail("yosys and nextpnr-ecp5 are needed for the floorplan runs")
    return synthesize(BUILD / "floorplan" / "runs")


def place(netlist, tag, seed=1, regions=None, boundary=True, timeout=120):
    """Place with the floorplan regions given, or freely for None."""
    folder = netlist.parent / tag
    folder.mkdir(exist_ok=True)
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", str(netlist),
               "--seed", str(seed), "--placer", "heap", "--threads", "1", "--no-route",
               "--write", str(folder / "placed.json"), "-l", str(folder / "nextpnr.log")]
    if boundary:
        command += ["--pre-pack", str(FLOW / "shell_boundary.py")]
    environment = dict(os.environ)
    if regions is not None:
        path = write(folder, "floorplan.json", regions if isinstance(regions, str) else {"regions": regions})
        command += ["--pre-place", str(FLOW / "floorplan.py")]
        environment["KBGS_SHELL_FLOORPLAN"] = str(path)
    result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=timeout)
    shell = shell_cells.read_placed(folder / "placed.json") if result.returncode == 0 else None
    return result, shell


@pytest.fixture(scope="module")
def placements(netlist):
    """Placements by tag, each run once and shared between the tests."""
    runs = {}

    def run(tag, seed=1, regions=None):
        if tag not in runs:
            runs[tag] = place(netlist, tag, seed, regions)
        return runs[tag]
    return run


@pytest.fixture(scope="module")
def free(placements):
    result, shell = placements("free")
    assert result.returncode == 0, result.stderr[-2000:]
    return shell


def outside_union(shell):
    return sorted(f"{name} at {site}" for name, (_, _, site) in shell.items() if not inside(site, UNION))


@pytest.mark.parametrize("seed", [1, 2, 3, 4, 5])
def test_union_of_rectangles_holds_the_shell(placements, seed):
    result, shell = placements(f"union{seed}", seed, [region("shell", ["u_shell."], UNION)])
    assert result.returncode == 0, result.stderr[-2000:]
    assert f"floorplan: {len(shell)} shell cells kept to 1 regions from" in result.stderr

    # Eight logic tiles of 8 LUTs, 8 flip-flops and one RAMW site each
    assert re.search(rf"^  shell: {len(shell)} cells, 136 logic sites$", result.stderr, re.MULTILINE)

    # The first rectangle alone is too small for the shell.
    for rectangle in UNION:
        assert any(inside(site, [rectangle]) for _, _, site in shell.values())

    free_result, free_shell = placements(f"free{seed}", seed)
    assert free_result.returncode == 0, free_result.stderr[-2000:]
    assert len(outside_union(shell)) < len(outside_union(free_shell)) / 2


@pytest.mark.xfail(strict=False, raises=AssertionError,
                   reason="nextpnr's detail placer moves constrained cells out of their region "
                          "(known issue in the README)")
@pytest.mark.parametrize("seed", [1, 2, 3, 4, 5])
def test_shell_kept_to_union_of_rectangles(placements, seed):
    result, shell = placements(f"union{seed}", seed, [region("shell", ["u_shell."], UNION)])
    if result.returncode != 0:
        pytest.fail(result.stderr[-2000:])
    outside = outside_union(shell)
    assert outside == [], f"{len(outside)} shell cells outside the region: " + ", ".join(outside[:10])


def test_io_sites_not_counted(placements):
    """X 0 holds I/O sites on Y 32, X 1 holds no site there and X 2 is logic."""
    regions = [region("held", ["u_shell.held_"], [[0, 32, 2, 33]]), region("rest", ["u_shell."], UNION)]
    result, _ = placements("io_mixed", regions=regions)
    assert result.returncode == 0, result.stderr[-2000:]
    assert re.search(r"^  held: 16 cells, 34 logic sites$", result.stderr, re.MULTILINE)


def test_flip_flops_follow_their_chain(placements):
    result, shell = placements("follow1", 1, FOLLOW)
    assert result.returncode == 0, result.stderr[-2000:]
    flops = [name for name in shell if re.fullmatch(r"u_shell\.sum_TRELLIS_FF_Q(_\d+)?", name)]
    assert len(flops) == 8
    assert f"floorplan: {len(flops)} cells follow the LUT or chain" in result.stderr
    assert re.search(r"^  flops: 0 cells, ", result.stderr, re.MULTILINE)
    assert [name for name in flops if not inside(shell[name][2], CHAIN)] == []


def count_problems(stderr):
    found = re.search(r"^floorplan: (\d+) problems", stderr, re.MULTILINE)
    return int(found.group(1)) if found else None


GRID = "the grid of X 0 to 126 and Y 0 to 95"


@pytest.mark.parametrize("tag, regions, expected", [
    ("prefix", [region("shell", ["u_shell.", "u_shell.u_absent."], UNION)],
     "prefix u_shell.u_absent. of region shell takes no cell"),
    ("io_only", [region("shell", ["u_shell."], [[0, 30, 0, 40]])], "region shell holds no logic site"),
    ("off_grid", [region("shell", ["u_shell."], [[200, 200, 201, 201]])],
     f"region shell: rectangle [200, 200, 201, 201] leaves {GRID}"),
    ("partly_off_grid", [region("shell", ["u_shell."], [[120, 90, 127, 95], UNION[0]])],
     f"region shell: rectangle [120, 90, 127, 95] leaves {GRID}"),
    ("second_off_grid", [region("shell", ["u_shell."], [UNION[0], [-1, 60, 2, 61]])],
     f"region shell: rectangle [-1, 60, 2, 61] leaves {GRID}"),
], ids=["prefix", "io_only", "off_grid", "partly_off_grid", "second_off_grid"])
def test_floorplan_fails(netlist, tag, regions, expected):
    result, _ = place(netlist, tag, regions=regions, timeout=60)
    assert result.returncode > 0, result.stderr[-1000:]
    assert expected in result.stderr, result.stderr[-1000:]
    assert count_problems(result.stderr) == 1
    assert "FloorplanError: 1 problems in" in result.stderr


def test_shell_cells_in_no_region_fail(netlist, free):
    result, _ = place(netlist, "unlisted", regions=[region("sum", ["u_shell.sum_"], UNION)])
    assert result.returncode != 0
    assert count_problems(result.stderr) == len([name for name in free if not name.startswith("u_shell.sum_")])
    assert re.search(r"^  u_shell\.(?!sum_)\S+ is in no region$", result.stderr, re.MULTILINE)


def test_flip_flop_packed_with_lane_lut_fails(netlist):
    """Without the boundary buffers each shell flip-flop of held is packed
    with the lane LUT that feeds it, which has no region."""
    result, _ = place(netlist, "unbuffered", regions=[region("shell", ["u_shell."], UNION)], boundary=False)
    assert result.returncode != 0
    assert count_problems(result.stderr) == 8
    assert re.search(r"u_shell\.held_TRELLIS_FF_Q\S* moves with u_lane\.to_other_LUT4_Z\S*, which is in no region",
                     result.stderr)


def test_unreadable_floorplan_fails(netlist):
    result, _ = place(netlist, "unreadable", regions='{"regions": [')
    assert result.returncode != 0
    assert "FloorplanError" in result.stderr
    assert "shell cells kept" not in result.stderr


# Placement check as a program
def check(floorplan_path, netlist_path):
    return subprocess.run([sys.executable, str(FLOW / "floorplan.py"), str(floorplan_path), str(netlist_path)],
                          capture_output=True, text=True, timeout=60)


def report(result):
    """(cells outside, shell cells, listed lines) from the check's output,
    failing on any line that is not part of a report."""
    lines = result.stdout.splitlines() or [""]
    found = re.fullmatch(r"floorplan check: (\d+) of (\d+) shell cells outside their region", lines[0])
    assert found, result.stdout + result.stderr
    for line in lines[1:]:
        assert re.fullmatch(r"  \S+ (at \S+, outside region \S+|has no site)", line), result.stdout
    return int(found.group(1)), int(found.group(2)), [line[2:] for line in lines[1:]]


def top_cells(path):
    modules = json.loads(Path(path).read_text())["modules"]
    return next(module["cells"] for module in modules.values() if int(module["attributes"].get("top", "0"), 2))


def outside_regions(path, regions, follow=True):
    """Shell cells of a placed netlist outside their region, worked out here:
    each cell takes the region of its own stable name, then every carry chain
    takes the region of its first cell and every flip-flop fed on DI that of
    its LUT, unless follow is off."""
    cells = top_cells(path)
    source = {}
    for name, cell in cells.items():
        for port in ("F", "FCO"):
            for bit in cell["connections"].get(port, []):
                source[bit] = (name, port)
    carry_in = {}
    for name, cell in cells.items():
        for bit in cell["connections"].get("FCI", []):
            if source.get(bit, (None, None))[1] == "FCO":
                carry_in[name] = source[bit][0]
    stable = shell_cells.stable_names(cells, carry_in)

    region_of = {}
    for name in cells:
        if shell_cells.is_shell(stable[name]):
            region_of[name] = next(entry["name"] for entry in regions
                                   if any(stable[name].startswith(prefix) for prefix in entry["prefixes"]))

    if follow:
        carry_out = {driver: name for name, driver in carry_in.items()}
        for first in [name for name in carry_out if name not in carry_in and name in region_of]:
            name = first
            while name in carry_out:
                name = carry_out[name]
                region_of[name] = region_of[first]
        for name in region_of:
            if cells[name]["type"] == "TRELLIS_FF":
                for bit in cells[name]["connections"].get("DI", []):
                    if source.get(bit, (None, None))[1] == "F":
                        region_of[name] = region_of[source[bit][0]]

    rectangles = {entry["name"]: entry["rectangles"] for entry in regions}
    outside = []
    for name, area in region_of.items():
        site = cells[name]["attributes"]["NEXTPNR_BEL"]
        if not inside(site, rectangles[area]):
            outside.append(f"{stable[name]} at {site}, outside region {area}")
    return len(region_of), sorted(outside)


@pytest.mark.parametrize("tag, seed, regions", [
    ("follow1", 1, FOLLOW), ("follow2", 2, FOLLOW), ("follow3", 3, FOLLOW),
    ("union1", 1, [region("shell", ["u_shell."], UNION)]),
    ("union5", 5, [region("shell", ["u_shell."], UNION)]),
])
def test_check_of_placed_netlist(placements, tag, seed, regions):
    result, _ = placements(tag, seed, regions)
    assert result.returncode == 0, result.stderr[-2000:]
    folder = BUILD / "floorplan" / "runs" / tag
    total, expected = outside_regions(folder / "placed.json", regions)
    if regions is FOLLOW:
        assert outside_regions(folder / "placed.json", regions, follow=False)[1] != expected

    checked = check(folder / "floorplan.json", folder / "placed.json")
    count, shell_count, listed = report(checked)
    assert (count, shell_count) == (len(expected), total)
    if len(expected) <= 20:
        assert sorted(listed) == expected
    else:
        assert len(listed) == 20 and set(listed) < set(expected)
    assert checked.returncode == (1 if expected else 0)


# A made-up placed netlist: a carry chain behind a feed cell with a flip-flop
# on its first LUT, a MAC flip-flop fed on M and its LUT, and lane cells.
FEED = "$nextpnr_CCU2C_4$CCU2_COMB0"
COUNT = "u_shell.u_regs.count_CCU2C_S0"
CELLS = {
    FEED: ("TRELLIS_COMB", "X10/Y10/SLICEA.K0", {"FCO": [10]}),
    f"{COUNT}$CCU2_COMB0": ("TRELLIS_COMB", "X10/Y10/SLICEA.K1", {"FCI": [10], "FCO": [11], "F": [20]}),
    f"{COUNT}$CCU2_COMB1": ("TRELLIS_COMB", "X20/Y12/SLICEB.K0", {"FCI": [11], "F": [21]}),
    "u_shell.u_regs.count_TRELLIS_FF_Q": ("TRELLIS_FF", "X20/Y12/SLICEA.FF0", {"DI": [20], "Q": [22]}),
    "u_shell.u_mac.state_LUT4_Z": ("TRELLIS_COMB", "X42/Y42/SLICED.K1", {"F": [30]}),
    "u_shell.u_mac.state_TRELLIS_FF_Q": ("TRELLIS_FF", "X40/Y40/SLICEA.FF0", {"M": [30], "Q": [31]}),
    "g_quad.g_lane[0].u_lane.mask_LUT4_Z": ("TRELLIS_COMB", "X41/Y41/SLICEA.K0", {"F": [40]}),
    "g_quad.g_lane[0].u_lane.mask_TRELLIS_FF_Q": ("TRELLIS_FF", "X100/Y90/SLICEA.FF0", {"DI": [40]}),
    "$PACKER_GND": ("TRELLIS_COMB", "X60/Y60/SLICEA.K0", {"F": [50]}),
}
REGIONS = [region("registers", ["u_shell.u_regs.count_CCU2C"], [[10, 10, 11, 11], [20, 10, 20, 12]]),
           region("flops", ["u_shell.u_regs.count_TRELLIS_FF_Q"], [[60, 60, 61, 61]]),
           region("mac", ["u_shell.u_mac."], [[40, 40, 42, 42]])]


def placed_netlist(cells=CELLS, sites=None):
    """The cells in the form nextpnr writes, with some sites replaced (None for no site)."""
    sites = sites or {}
    written = {}
    for name, (kind, site, connections) in cells.items():
        site = sites.get(name, site)
        written[name] = {"type": kind, "attributes": {} if site is None else {"NEXTPNR_BEL": site},
                         "connections": connections}
    return {"creator": "test", "modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                                   "cells": written}}}


def check_of(folder, design, regions=REGIONS):
    return check(write(folder, "floorplan.json", {"regions": regions}), write(folder, "placed.json", design))


def test_check_passes_when_every_cell_is_inside(folder):
    result = check_of(folder, placed_netlist())
    assert report(result) == (0, 6, [])
    assert result.returncode == 0
    assert outside_regions(folder / "placed.json", REGIONS) == (6, [])


@pytest.mark.parametrize("cell, site, region_name, listed", [
    ("u_shell.u_mac.state_LUT4_Z", "X42/Y43/SLICED.K1", "mac", None),
    ("u_shell.u_mac.state_TRELLIS_FF_Q", "X39/Y40/SLICEA.FF0", "mac", None),
    ("u_shell.u_mac.state_TRELLIS_FF_Q", "X10/Y11/SLICEA.FF0", "mac", None),
    (f"{COUNT}$CCU2_COMB1", "X20/Y13/SLICEB.K0", "registers", None),
    (FEED, "X12/Y10/SLICEA.K0", "registers", f"{COUNT}$CCU2_COMB0$carry_before1"),
    ("u_shell.u_regs.count_TRELLIS_FF_Q", "X60/Y60/SLICEA.FF0", "registers", None),
], ids=["beyond_y1", "before_x0", "other_region", "second_rectangle", "feed", "own_prefix_region"])
def test_check_names_a_cell_outside(folder, cell, site, region_name, listed):
    result = check_of(folder, placed_netlist(sites={cell: site}))
    assert report(result) == (1, 6, [f"{listed or cell} at {site}, outside region {region_name}"])
    assert result.returncode == 1


def test_check_ignores_lane_cells(folder):
    result = check_of(folder, placed_netlist(sites={"g_quad.g_lane[0].u_lane.mask_LUT4_Z": "X60/Y60/SLICEA.K0",
                                                    "$PACKER_GND": "X11/Y11/SLICEA.K0"}))
    assert report(result) == (0, 6, [])
    assert result.returncode == 0


@pytest.mark.parametrize("site", [None, ""])
def test_check_fails_on_a_cell_without_site(folder, site):
    result = check_of(folder, placed_netlist(sites={f"{COUNT}$CCU2_COMB1": site}))
    assert report(result) == (1, 6, [f"{COUNT}$CCU2_COMB1 has no site"])
    assert result.returncode == 1


def test_check_lists_the_first_twenty(folder):
    cells = dict(CELLS)
    for index in range(25):
        cells[f"u_shell.u_mac.next_LUT4_Z_{index}"] = ("TRELLIS_COMB", f"X{50 + index}/Y50/SLICEA.K0", {})
    result = check_of(folder, placed_netlist(cells))
    count, total, listed = report(result)
    assert (count, total, len(listed)) == (25, 31, 20)
    assert result.returncode == 1


def without(name):
    return {key: value for key, value in CELLS.items() if key != name}


TWO_TOPS = placed_netlist()
TWO_TOPS["modules"]["other"] = TWO_TOPS["modules"]["top"]


@pytest.mark.parametrize("floorplan_content, design, expected", [
    ({"regions": REGIONS}, "", "not a nextpnr netlist"),
    ({"regions": REGIONS}, '{"modules": {"top": {', "not a nextpnr netlist"),
    ({"regions": REGIONS}, None, "not a nextpnr netlist"),
    ({"regions": REGIONS}, {"creator": "test"}, "not a nextpnr netlist"),
    ({"regions": REGIONS}, [], "not a nextpnr netlist"),
    ({"regions": REGIONS}, {"modules": {"top": {"attributes": {"top": "0"}, "cells": {}}}},
     "0 top modules, expected one"),
    ({"regions": REGIONS}, TWO_TOPS, "2 top modules, expected one"),
    ('{"regions": [', placed_netlist(), "cannot read the floorplan"),
    (None, placed_netlist(), "cannot read the floorplan"),
    ({"regions": REGIONS[:2]}, placed_netlist(), "u_shell.u_mac.state_LUT4_Z is in no region"),
    ({"regions": REGIONS + [region("spare", ["u_shell.u_spare."], [[0, 0, 1, 1]])]}, placed_netlist(),
     "prefix u_shell.u_spare. of region spare takes no cell"),
    ({"regions": REGIONS}, placed_netlist(dict(CELLS, **{"u_shell.u_mac.state_TRELLIS_FF_Q": (
        "TRELLIS_FF", "X40/Y40/SLICEA.FF0", {"DI": [40]})})),
     "u_shell.u_mac.state_TRELLIS_FF_Q moves with g_quad.g_lane[0].u_lane.mask_LUT4_Z, which is in no region"),
    ({"regions": REGIONS}, placed_netlist(dict(without(f"{COUNT}$CCU2_COMB0"), **{
        "$nextpnr_CCU2C_5$CCU2_COMB0": ("TRELLIS_COMB", "X10/Y10/SLICEA.K1", {"FCI": [10], "F": [20]})})),
     "has no ordinary cell in its chain"),
], ids=["empty", "truncated", "missing", "no_modules", "not_an_object", "no_top", "two_tops",
        "floorplan_truncated", "floorplan_missing", "cell_in_no_region", "unused_prefix", "follows_lane_cell",
        "chain_of_feeds"])
def test_check_fails_on_bad_input(folder, floorplan_content, design, expected):
    floorplan_path = folder / "absent_floorplan.json"
    if floorplan_content is not None:
        floorplan_path = write(folder, "floorplan.json", floorplan_content)
    netlist_path = folder / "absent_placed.json"
    if design is not None:
        netlist_path = write(folder, "placed.json", design)
    result = check(floorplan_path, netlist_path)
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout.startswith("floorplan check: "), result.stdout + result.stderr
    assert expected in result.stdout
    assert "shell cells outside" not in result.stdout


@pytest.mark.parametrize("arguments", [[], ["floorplan.json"], ["floorplan.json", "placed.json", "extra"]],
                         ids=["none", "one", "three"])
def test_check_usage(folder, arguments):
    result = subprocess.run([sys.executable, str(FLOW / "floorplan.py")] + arguments, cwd=folder,
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 2
    assert result.stdout.startswith("usage: floorplan.py FLOORPLAN")
