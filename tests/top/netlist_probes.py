#!/usr/bin/env python3
"""Write the testbench's line table reader for a synthesized kbgs_top netlist."""
import argparse
import json
import pathlib
import sys

LANES = 4
TABLE = "u_line_table"
TABLE_WIDTH = 14


def lane_module(netlist, k):
    for cell, body in netlist["modules"]["kbgs_top"]["cells"].items():
        if cell == f"g_quad.g_lane[{k}].u_lane":
            return cell, netlist["modules"][body["type"]]
    raise SystemExit(f"netlist_probes: kbgs_top has no lane {k}")


def drivers(module):
    """Net bit to the cell and output pin that drive it."""
    found = {}
    for cell, body in module["cells"].items():
        for pin, bits in body["connections"].items():
            if body["port_directions"].get(pin) == "output" and isinstance(bits[0], int):
                found[bits[0]] = (cell, pin)
    return found


def ram_source(module, driven_by, bit):
    """The block RAM output pin that a read data bit shows, through the LUTs of
    the collision bypass that synthesis puts after the RAM."""
    sources, frontier = set(), [bit]
    for _ in range(3):
        after = []
        for net in frontier:
            if net not in driven_by:
                continue
            cell, pin = driven_by[net]
            body = module["cells"][cell]
            if body["type"] == "DP16KD" and cell.startswith(f"{TABLE}."):
                wide = int(str(body["parameters"]["DATA_WIDTH_B"]), 2) == 36
                sources.add((cell, int(pin[3:]) + (18 if wide and pin.startswith("DOB") else 0)))
            elif body["type"] == "LUT4":
                after += [body["connections"][name][0] for name in "ABCD"
                          if isinstance(body["connections"][name][0], int)]
        frontier = after
    return sources


def table_reader(netlist):
    """Each table bit of every lane as a bit of one block RAM's peek."""
    lines = []
    for k in range(LANES):
        instance, module = lane_module(netlist, k)
        name = f"{TABLE}.read_data"
        if name not in module["netnames"]:
            raise SystemExit(f"netlist_probes: lane {k} keeps no net {name}")
        bits = module["netnames"][name]["bits"]
        if len(bits) != TABLE_WIDTH:
            raise SystemExit(f"netlist_probes: {name} of lane {k} has {len(bits)} bits, not {TABLE_WIDTH}")
        driven_by = drivers(module)
        cells = {}
        for position, bit in enumerate(bits):
            sources = ram_source(module, driven_by, bit)
            if len(sources) != 1:
                raise SystemExit(f"netlist_probes: bit {position} of {name} in lane {k} comes from "
                                 f"{len(sources)} block RAM outputs of {TABLE}, not one")
            cell, index = sources.pop()
            cells.setdefault(cell, []).append((position, index))
        lines.append(f"            {k}: begin")
        for cell, places in sorted(cells.items()):
            lines.append(f"                word = dut.\\{instance} .\\{cell} .peek(line);")
            lines += [f"                entry[{position}] = word[{index}];" for position, index in places]
        lines.append("            end")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()
    netlist = json.loads(args.netlist.read_text())
    body = [
        "    // line table entry of a lane, read from the block RAMs of the netlist",
        "    function automatic logic [13:0] line_table_entry(input int lane, input int line);",
        "        logic [13:0] entry;",
        "        logic [35:0] word;",
        "        entry = 'x;",
        "        case (lane)",
        *table_reader(netlist),
        "            default: $fatal(1, \"tb_top: no lane %0d\", lane);",
        "        endcase",
        "        return entry;",
        "    endfunction",
    ]
    args.out.write_text("\n".join(body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
