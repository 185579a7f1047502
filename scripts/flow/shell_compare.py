#!/usr/bin/env python3
"""Compare the shell of two synthesized images cell by cell, name by name and net by net."""
import argparse
import json
import sys


def is_blackbox(module):
    value = module.get("attributes", {}).get("blackbox", "0")
    return int(value, 2) != 0 if isinstance(value, str) else bool(value)


def net_names(module):
    """Name every bit of a module by one of its nets. A visible name is preferred to a
    generated one, then the shorter, then the first in order, so that the same netlist
    always gives the same names."""
    names = {}
    for name, net in module["netnames"].items():
        rank = (net.get("hide_name", 0), len(name), name)
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            if bit not in names or rank < names[bit][0]:
                names[bit] = (rank, label)
    return {bit: label for bit, (_, label) in names.items()}


def flatten_module(module, modules):
    """The comparable content of one module: ports, and per cell its type, parameters
    and connections with every bit given as a net name or a constant."""
    names = net_names(module)

    def signal(bits):
        return tuple(bit if isinstance(bit, str) else names.get(bit, f"<unnamed {bit}>") for bit in bits)

    ports = {name: (port["direction"], signal(port["bits"])) for name, port in module["ports"].items()}
    cells = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "$scopeinfo":
            continue
        kind = cell["type"]
        if kind in modules and is_blackbox(modules[kind]):
            kind = modules[kind].get("attributes", {}).get("hdlname", kind)
        connections = {port: signal(bits) for port, bits in cell["connections"].items()}
        cells[name] = (kind, cell.get("parameters", {}), connections)
    return ports, cells


def shell_modules(netlist, top, instance):
    """Every module from the shell down, keyed by its instance path. The netlist is
    either an image, where the shell is the cell `instance` of `top`, or the shell
    alone, with kbgs_shell as its top module."""
    modules = netlist["modules"]
    if top in modules:
        if instance not in modules[top]["cells"]:
            raise SystemExit(f"shell_compare: {top} has no cell {instance}")
        root = modules[top]["cells"][instance]["type"]
    elif "kbgs_shell" in modules:
        root = "kbgs_shell"
    else:
        raise SystemExit(f"shell_compare: neither {top} nor kbgs_shell is in the netlist")
    if root not in modules or is_blackbox(modules[root]):
        raise SystemExit(f"shell_compare: the shell module {root} is a black box or missing")
    found = {}

    # The shell module itself is named after its instance in an image and
    # plainly when alone, so its name is left out of the comparison.
    def walk(path, name):
        module = modules[name]
        found[path] = (None if name == root else name, module)
        for cell_name, cell in module["cells"].items():
            kind = cell["type"]
            if kind in modules and not is_blackbox(modules[kind]):
                walk(f"{path}.{cell_name}", kind)

    walk(instance, root)
    return found


def compare(first, second):
    differences = []
    for path in sorted(set(first) | set(second)):
        if path not in second:
            differences.append(f"{path}: only in the first netlist")
            continue
        if path not in first:
            differences.append(f"{path}: only in the second netlist")
            continue
        (name_a, module_a), (name_b, module_b) = first[path], second[path]
        if name_a != name_b:
            differences.append(f"{path}: module {name_a} against {name_b}")
        ports_a, cells_a = module_a
        ports_b, cells_b = module_b
        for port in sorted(set(ports_a) | set(ports_b)):
            if ports_a.get(port) != ports_b.get(port):
                differences.append(f"{path}: port {port} {ports_a.get(port)} against {ports_b.get(port)}")
        for cell in sorted(set(cells_a) - set(cells_b)):
            differences.append(f"{path}: cell {cell} ({cells_a[cell][0]}) only in the first netlist")
        for cell in sorted(set(cells_b) - set(cells_a)):
            differences.append(f"{path}: cell {cell} ({cells_b[cell][0]}) only in the second netlist")
        for cell in sorted(set(cells_a) & set(cells_b)):
            kind_a, parameters_a, connections_a = cells_a[cell]
            kind_b, parameters_b, connections_b = cells_b[cell]
            if kind_a != kind_b:
                differences.append(f"{path}: cell {cell} type {kind_a} against {kind_b}")
                continue
            for parameter in sorted(set(parameters_a) | set(parameters_b)):
                if parameters_a.get(parameter) != parameters_b.get(parameter):
                    differences.append(f"{path}: cell {cell} parameter {parameter} "
                                       f"{parameters_a.get(parameter)} against {parameters_b.get(parameter)}")
            for port in sorted(set(connections_a) | set(connections_b)):
                if connections_a.get(port) != connections_b.get(port):
                    differences.append(f"{path}: cell {cell} port {port} "
                                       f"{connections_a.get(port)} against {connections_b.get(port)}")
    return differences


def load(path, top, instance):
    with open(path) as stream:
        netlist = json.load(stream)
    modules = netlist["modules"]
    return {key: (name, flatten_module(module, modules))
            for key, (name, module) in shell_modules(netlist, top, instance).items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", default="kbgs_top")
    parser.add_argument("--instance", default="u_shell")
    parser.add_argument("--show", type=int, default=20, help="differences printed")
    args = parser.parse_args()

    first = load(args.first, args.top, args.instance)
    second = load(args.second, args.top, args.instance)
    differences = compare(first, second)
    cells = sum(len(content[1]) for _, content in first.values())
    connections = sum(len(cell[2]) for _, content in first.values() for cell in content[1].values())
    if differences:
        print(f"shell differs: {len(differences)} differences, the first {min(args.show, len(differences))}:")
        for line in differences[:args.show]:
            print("  " + line)
        return 1
    print(f"shell equal: {len(first)} modules, {cells} cells, {connections} cell ports, "
          f"every name, type, parameter and net the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
