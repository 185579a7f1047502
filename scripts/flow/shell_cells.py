"""Shell cells of a packed nextpnr-ecp5 design, named alike in both images.

A shell cell keeps its instance path under u_shell, and so do the cells that
the packer splits off it. The carry cells that the packer adds at the ends of
each chain are numbered over the whole design ($nextpnr_CCU2C_<n>), so they
are named here after the nearest ordinary cell of their chain instead.
"""
import json

SHELL_PREFIX = "u_shell."
CARRY_FEED = "$nextpnr_CCU2C_"


def stable_names(cells, carry_in):
    """Map every cell name to its stable name. cells is a collection of cell
    names, carry_in maps a cell to the cell whose FCO drives its FCI."""
    carry_out = {}
    for cell, driver in carry_in.items():
        carry_out[driver] = cell

    names = {}
    for cell in cells:
        if not cell.startswith(CARRY_FEED):
            names[cell] = cell
            continue

        anchor, steps = cell, 0
        while anchor.startswith(CARRY_FEED) and anchor in carry_in:
            anchor, steps = carry_in[anchor], steps + 1
        if not anchor.startswith(CARRY_FEED):
            names[cell] = f"{anchor}$carry_after{steps}"
            continue

        anchor, steps = cell, 0
        while anchor.startswith(CARRY_FEED) and anchor in carry_out:
            anchor, steps = carry_out[anchor], steps + 1
        if anchor.startswith(CARRY_FEED):
            raise ValueError(f"carry cell {cell} has no ordinary cell in its chain")
        names[cell] = f"{anchor}$carry_before{steps}"

    seen = {}
    for cell, name in names.items():
        if name in seen:
            raise ValueError(f"cells {seen[name]} and {cell} both take the name {name}")
        seen[name] = cell
    return names


def is_shell(stable_name):
    return stable_name.startswith(SHELL_PREFIX)


def context_links(context):
    """Cell names, carry links and packed pairs of a packed nextpnr design, as
    (names, carry_in, pair_lut): carry_in maps a cell to the cell whose FCO
    drives its FCI, pair_lut a flip-flop to the LUT whose F drives its DI."""
    names = []
    carry_in = {}
    pair_lut = {}
    for name, cell in context.cells:
        names.append(name)
        if "FCI" in cell.ports:
            net = cell.ports["FCI"].net
            if net is not None and net.driver.cell is not None and str(net.driver.port) == "FCO":
                carry_in[name] = net.driver.cell.name
        if cell.type == "TRELLIS_FF" and "DI" in cell.ports:
            net = cell.ports["DI"].net
            if net is not None and net.driver.cell is not None and str(net.driver.port) == "F":
                pair_lut[name] = net.driver.cell.name
    return names, carry_in, pair_lut


def netlist_links(cells):
    """carry_in and pair_lut, as context_links gives them, from the cells of a
    netlist written by nextpnr --write."""
    drivers = {}
    for name, cell in cells.items():
        for port in ("F", "FCO"):
            for bit in cell.get("connections", {}).get(port, []):
                drivers[bit] = (name, port)
    carry_in = {}
    pair_lut = {}
    for name, cell in cells.items():
        if "type" not in cell:
            raise ValueError(f"cell {name} has no type")
        connections = cell.get("connections", {})
        for bit in connections.get("FCI", []):
            if drivers.get(bit, (None, None))[1] == "FCO":
                carry_in[name] = drivers[bit][0]
        if cell["type"] == "TRELLIS_FF":
            for bit in connections.get("DI", []):
                if drivers.get(bit, (None, None))[1] == "F":
                    pair_lut[name] = drivers[bit][0]
    return carry_in, pair_lut


def top_cells(path):
    """The cells of the one top module of a netlist written by nextpnr --write."""
    try:
        with open(path) as stream:
            design = json.load(stream)
        modules = design["modules"]
        tops = [module for module in modules.values()
                if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        raise ValueError(f"{path}: not a nextpnr netlist ({error})") from error
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top modules, expected one")
    cells = tops[0].get("cells", {})
    if not isinstance(cells, dict):
        raise ValueError(f"{path}: not a nextpnr netlist (cells is not an object)")
    return cells


def read_placed(path):
    """Shell cells of a placed or routed design written by nextpnr --write, as
    {stable name: (cell name, type, site)}. The site is None for an unplaced cell."""
    cells = top_cells(path)
    carry_in, _ = netlist_links(cells)
    shell = {}
    for cell, stable in stable_names(cells, carry_in).items():
        if is_shell(stable):
            shell[stable] = (cell, cells[cell]["type"], cells[cell].get("attributes", {}).get("NEXTPNR_BEL"))
    return shell
