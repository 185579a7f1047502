"""Keep each shell unit inside its floorplan region, before placement (nextpnr --pre-place).

Used only in the run that places the shell freely for a new sites file. A
region is a union of rectangles of the device grid (x0, y0, x1, y1, ends
included, Y 0 at the top) and takes every shell cell whose stable name starts
with one of its prefixes; the first matching region wins. Other cells, the
lanes among them, may still use the sites inside a region. The run fails on a
region without logic sites, a prefix that matches no cell and a shell cell
that no region takes, so that a change of the shell cannot slip past the
floorplan.

nextpnr's detail placer can still move a constrained cell out of its region
when it swaps it with another cell, so the regions are not a guarantee. Run
as a program on a placed or routed netlist, this script counts the shell
cells outside their region and exits with 1 when there is any:

    floorplan.py FLOORPLAN ROUTED_JSON
"""
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import shell_cells  # noqa: E402

# Bel types that hold logic; I/O and clock sites inside a rectangle do not count.
LOGIC_SITES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D"}


class FloorplanError(Exception):
    pass


def read(path):
    try:
        with open(path) as stream:
            regions = json.load(stream)["regions"]
        seen = set()
        for region in regions:
            name = region["name"]
            if name in seen:
                raise ValueError(f"two regions are named {name}")
            seen.add(name)
            if not region["prefixes"] or not region["rectangles"]:
                raise ValueError(f"region {name} has no prefixes or no rectangles")
            for rectangle in region["rectangles"]:
                x0, y0, x1, y1 = rectangle
                if x0 > x1 or y0 > y1:
                    raise ValueError(f"region {name}: rectangle {rectangle} is empty")
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise FloorplanError(f"cannot read the floorplan from {path}: {error}") from error
    return regions


def assign(regions, names):
    """{cell: region name} for the shell cells among names ({cell: stable name}),
    with the list of problems found."""
    problems = []
    taken = {}
    used = set()
    for cell, stable in names.items():
        if not shell_cells.is_shell(stable):
            continue
        for region in regions:
            match = next((prefix for prefix in region["prefixes"] if stable.startswith(prefix)), None)
            if match is not None:
                taken[cell] = region["name"]
                used.add((region["name"], match))
                break
        else:
            problems.append(f"{stable} is in no region")
    for region in regions:
        for prefix in region["prefixes"]:
            if (region["name"], prefix) not in used:
                problems.append(f"prefix {prefix} of region {region['name']} takes no cell")
    return taken, problems


def follow(taken, leader, stable):
    """nextpnr moves a flip-flop fed on DI together with its LUT, and a carry
    chain as one piece, so each such group takes the region of its leader:
    the LUT of a pair, the first cell of a chain. leader maps a cell to the
    cell it moves with. Changes taken in place; returns (moved, problems)."""
    def root(name):
        seen = 0
        while name in leader and seen < 100000:
            name, seen = leader[name], seen + 1
        return name

    moved = []
    problems = []
    for cell in list(taken):
        top = root(cell)
        if top not in taken:
            problems.append(f"{stable[cell]} moves with {stable.get(top, top)}, which is in no region")
        elif taken[top] != taken[cell]:
            moved.append(f"{stable[cell]} from {taken[cell]} to {taken[top]}, with {stable[top]}")
            taken[cell] = taken[top]
    return moved, problems


def inside(x, y, rectangles):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles)


def apply(context, path):
    regions = read(path)
    names, carry_in, pair_lut = shell_cells.context_links(context)
    leader = {**carry_in, **pair_lut}
    try:
        stable = shell_cells.stable_names(names, carry_in)
    except ValueError as error:
        raise FloorplanError(str(error)) from error
    taken, problems = assign(regions, stable)
    moved, grouped = follow(taken, leader, stable)
    problems += grouped

    # A rectangle off the grid would stop nextpnr itself, so it is caught first.
    bels = []
    for bel in context.getBels():
        bels.append((bel, context.getBelLocation(bel), str(context.getBelType(bel)) in LOGIC_SITES))
    width = max(location.x for _, location, _ in bels) + 1
    height = max(location.y for _, location, _ in bels) + 1
    for region in regions:
        for x0, y0, x1, y1 in region["rectangles"]:
            if x0 < 0 or y0 < 0 or x1 >= width or y1 >= height:
                problems.append(f"region {region['name']}: rectangle {[x0, y0, x1, y1]} leaves the "
                                f"grid of X 0 to {width - 1} and Y 0 to {height - 1}")

    sites = {region["name"]: 0 for region in regions}
    if not problems:
        for region in regions:
            context.createRectangularRegion(region["name"], *region["rectangles"][0])
        for bel, location, logic in bels:
            for region in regions:
                hits = [x0 <= location.x <= x1 and y0 <= location.y <= y1
                        for x0, y0, x1, y1 in region["rectangles"]]
                if any(hits):
                    sites[region["name"]] += logic
                    if not hits[0]:
                        context.addBelToRegion(region["name"], bel)
        problems += [f"region {name} holds no logic site" for name, count in sites.items() if count == 0]

    if problems:
        print(f"floorplan: {len(problems)} problems, the first {min(len(problems), 10)}:", file=sys.stderr)
        for line in problems[:10]:
            print("  " + line, file=sys.stderr)
        raise FloorplanError(f"{len(problems)} problems in {path}")

    counts = {}
    for cell, region in taken.items():
        context.constrainCellToRegion(cell, region)
        counts[region] = counts.get(region, 0) + 1
    print(f"floorplan: {len(taken)} shell cells kept to {len(regions)} regions from {path}", file=sys.stderr)
    for region in regions:
        print(f"  {region['name']}: {counts.get(region['name'], 0)} cells, {sites[region['name']]} logic sites",
              file=sys.stderr)
    print(f"floorplan: {len(moved)} cells follow the LUT or chain they are packed with into another region",
          file=sys.stderr)
    for line in moved[:20]:
        print("  " + line, file=sys.stderr)


def check(floorplan_path, netlist_path):
    """Shell cells of a placed netlist outside the region the floorplan gives them."""
    regions = read(floorplan_path)
    try:
        cells = shell_cells.top_cells(netlist_path)
    except ValueError as error:
        raise FloorplanError(str(error)) from error
    try:
        carry_in, pair_lut = shell_cells.netlist_links(cells)
        stable = shell_cells.stable_names(cells, carry_in)
    except (ValueError, TypeError, AttributeError, KeyError) as error:
        raise FloorplanError(f"{netlist_path}: not a nextpnr netlist ({error})") from error
    leader = {**carry_in, **pair_lut}
    taken, problems = assign(regions, stable)
    _, grouped = follow(taken, leader, stable)
    problems += grouped
    if problems:
        raise FloorplanError(f"{len(problems)} problems, the first: {problems[0]}")

    rectangles = {region["name"]: region["rectangles"] for region in regions}
    outside = []
    for cell, region in sorted(taken.items(), key=lambda item: stable[item[0]]):
        site = cells[cell].get("attributes", {}).get("NEXTPNR_BEL")
        found = re.match(r"X(\d+)/Y(\d+)/", site) if isinstance(site, str) else None
        if not found:
            outside.append(f"{stable[cell]} has no site")
        elif not inside(int(found.group(1)), int(found.group(2)), rectangles[region]):
            outside.append(f"{stable[cell]} at {site}, outside region {region}")
    return len(taken), outside


def main(arguments):
    if len(arguments) != 2:
        print("usage: floorplan.py FLOORPLAN ROUTED_JSON")
        return 2
    try:
        total, outside = check(*arguments)
    except FloorplanError as error:
        print(f"floorplan check: {error}")
        return 1
    print(f"floorplan check: {len(outside)} of {total} shell cells outside their region")
    for line in outside[:20]:
        print("  " + line)
    return 1 if outside else 0


if "ctx" in globals():
    apply(ctx, os.environ["KBGS_SHELL_FLOORPLAN"])  # noqa: F821 (nextpnr global)
elif __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
