#!/usr/bin/env python3
"""Cells per top-level unit of a synthesized ECP5 netlist (yosys JSON with the units kept as modules)."""
import json
import re
import sys

COLUMNS = [("LUT4", "LUT4"), ("CCU2C", "carry"), ("TRELLIS_DPR16X4", "LUTRAM"), ("TRELLIS_FF", "FF"),
           ("DP16KD", "EBR"), ("MULT18X18D", "mult")]
DEVICE = {"LUT": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}
UNITS = [("lane", "lane"), ("lane_pair", "lane pair"), ("bt1120_rx", "receiver"), ("sdram_channel", "SDRAM channel"),
         ("eth_mac", "MAC"), ("spi_regs", "register file"), ("kbgs_shell", "shell glue")]


def unit_name(module, top):
    if module == top:
        return "top (clocks, resets, I/O cells)"
    base, _, path = module.partition("$")
    for prefix, name in UNITS:
        if base == prefix:
            index = re.findall(r"\[(\d+)\]", path)
            if prefix == "lane_pair" and index:
                return f"{name} {index[-1]} (lanes {2 * int(index[-1])}, {2 * int(index[-1]) + 1})"
            return f"{name} {index[-1]}" if index and prefix not in ("kbgs_shell",) else name
    return module


def lut_sites(counts):
    """LUT4 sites before packing, as nextpnr counts them: a carry cell takes two, and a
    16x4 LUT RAM four for its storage and two for its write port."""
    return counts.get("LUT4", 0) + 2 * counts.get("CCU2C", 0) + 6 * counts.get("TRELLIS_DPR16X4", 0)


def is_blackbox(module):
    value = module.get("attributes", {}).get("blackbox", "0")
    return int(value, 2) != 0 if isinstance(value, str) else bool(value)


def count(netlist, top):
    modules = {name: module for name, module in netlist["modules"].items() if not is_blackbox(module)}
    if top not in modules:
        raise SystemExit(f"utilization: no module {top} in the netlist")
    rows = {}
    for name, module in modules.items():
        counts = {}
        for cell in module["cells"].values():
            if cell["type"] in modules or cell["type"] == "$scopeinfo":
                continue
            counts[cell["type"]] = counts.get(cell["type"], 0) + 1
        rows[name] = counts
    return rows


def main(path, top="kbgs_top"):
    with open(path) as stream:
        netlist = json.load(stream)
    rows = count(netlist, top)
    table = sorted(((unit_name(name, top), counts) for name, counts in rows.items()),
                   key=lambda item: (item[0].startswith("top"), item[0]))
    header = f"{'unit':34}" + "".join(f"{label:>9}" for _, label in COLUMNS) + f"{'LUT sites':>10}"
    lines = [header, "-" * len(header)]
    total = {}
    for name, counts in table:
        for key, value in counts.items():
            total[key] = total.get(key, 0) + value
        lut_equivalent = lut_sites(counts)
        lines.append(f"{name:34}" + "".join(f"{counts.get(key, 0):>9}" for key, _ in COLUMNS)
                     + f"{lut_equivalent:>10}")
    lines.append("-" * len(header))
    lut_total = lut_sites(total)
    lines.append(f"{'total':34}" + "".join(f"{total.get(key, 0):>9}" for key, _ in COLUMNS) + f"{lut_total:>10}")
    lines.append("")
    lines.append(f"LUT sites (LUT4, 2 per carry cell, 6 per LUT RAM cell) {lut_total} of {DEVICE['LUT']} "
                 f"({100 * lut_total / DEVICE['LUT']:.1f}%)")
    for key, label in [("TRELLIS_FF", "FF"), ("DP16KD", "EBR"), ("MULT18X18D", "MULT18X18D")]:
        lines.append(f"{label} {total.get(key, 0)} of {DEVICE[key]} ({100 * total.get(key, 0) / DEVICE[key]:.1f}%)")
    others = sorted(key for key in total if key not in dict(COLUMNS))
    if others:
        lines.append("other cells: " + ", ".join(f"{key} {total[key]}" for key in others))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: utilization.py NETLIST.json")
    sys.exit(main(sys.argv[1]))
