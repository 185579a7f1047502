"""Bind every shell cell to its site in the shell sites file, before placement (nextpnr --pre-place)."""
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import shell_cells  # noqa: E402


class LockError(Exception):
    pass


def report(problems, what):
    if problems:
        print(f"lock_shell: {len(problems)} {what}, the first {min(len(problems), 10)}:", file=sys.stderr)
        for line in problems[:10]:
            print("  " + line, file=sys.stderr)


def lock(context, path):
    try:
        with open(path) as stream:
            sites = json.load(stream)["cells"]
    except (OSError, ValueError, KeyError) as error:
        raise LockError(f"cannot read the shell sites from {path}: {error}") from error

    # carry links by driver, as the name of a feed cell depends on them
    names, carry_in, _ = shell_cells.context_links(context)
    try:
        stable = shell_cells.stable_names(names, carry_in)
    except ValueError as error:
        raise LockError(str(error)) from error
    shell = {name: cell for cell, name in stable.items() if shell_cells.is_shell(name)}

    missing = [f"{name} is listed but not in the design" for name in sorted(set(sites) - set(shell))]
    unlisted = [f"{name} ({shell[name]}) is not listed" for name in sorted(set(shell) - set(sites))]
    report(missing, "listed cells missing")
    report(unlisted, "shell cells not listed")

    # A cell that the packer or the LPF has placed already must be at its
    # listed site, and is left as it is.
    failed = []
    bound = []
    for name in sorted(set(shell) & set(sites)):
        cell = context.cells[shell[name]]
        site = sites[name]
        placed = cell.bel if cell.bel is not None else cell.attrs["BEL"] if "BEL" in cell.attrs else None
        if placed is not None:
            if str(placed) != site:
                failed.append(f"{name} is already at {placed}, not {site}")
            continue
        try:
            fits = context.isValidBelForCellType(cell.type, site)
        except AssertionError:
            failed.append(f"{name}: no site {site} in the device")
            continue
        if not fits:
            failed.append(f"{name}: {cell.type} cannot go to {site}")
            continue
        if not context.checkBelAvail(site):
            failed.append(f"{name}: {site} is taken by {context.getBoundBelCell(site).name}")
            continue
        context.bindBel(site, cell, STRENGTH_USER)  # noqa: F821 (nextpnr global)
        bound.append(site)

    # A flip-flop fed on DI sits in the slice half of the LUT that drives it,
    # and nextpnr keeps the two together as one cluster. Such a pair across
    # the shell boundary cannot be held, and shell_boundary.py splits them
    # before packing.
    listed = {shell[name] for name in sites if name in shell}
    for name, cell in context.cells:
        if cell.type == "TRELLIS_FF" and "DI" in cell.ports:
            net = cell.ports["DI"].net
            if net is not None and net.driver.cell is not None and str(net.driver.port) == "F" \
                    and (name in listed) != (net.driver.cell.name in listed):
                failed.append(f"{net.driver.cell.name} and {name} are packed together across the shell boundary")

    # The packer pairs a LUT with the first of its flip-flops that it meets,
    # and that order differs between the images. A pair that the sites file
    # has apart is undone here: the flip-flop takes its input through M, as
    # an unpaired one does, and stays on its own site.
    unpaired = []
    for name in sorted(listed):
        cell = context.cells[name]
        if cell.type != "TRELLIS_FF" or "DI" not in cell.ports or cell.bel is None:
            continue
        net = cell.ports["DI"].net
        if net is None or net.driver.cell is None or str(net.driver.port) != "F":
            continue
        driver = net.driver.cell
        if driver.name not in listed or str(driver.bel).replace(".K", ".FF") == str(cell.bel):
            continue
        context.disconnectPort(name, "DI")
        if "M" not in cell.ports:
            cell.addInput("M")
        context.connectPort(net.name, name, "M")
        cell.setParam("SD", "0")
        unpaired.append(f"{name} from {driver.name}")

    # slice and tile rules (shared clock, set/reset and RAM mode) over the whole group
    for site in bound:
        if not context.isBelLocationValid(site, False):
            failed.append(f"{site} ({context.getBoundBelCell(site).name}) breaks the rules of its slice or tile")
    report(failed, "binds failed")

    if missing or unlisted or failed:
        raise LockError(f"{len(missing)} missing, {len(unlisted)} not listed, {len(failed)} binds failed")
    print(f"lock_shell: {len(bound)} shell cells bound at user strength from {path}, "
          f"{len(shell) - len(bound)} already in place", file=sys.stderr)
    print(f"lock_shell: {len(unpaired)} flip-flops taken off the LUT they were packed with", file=sys.stderr)
    for line in unpaired:
        print(f"  {line}", file=sys.stderr)


lock(ctx, os.environ["KBGS_SHELL_SITES"])  # noqa: F821 (nextpnr global)
