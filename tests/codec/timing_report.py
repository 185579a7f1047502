#!/usr/bin/env python3
"""Area and Fmax of the codec units from the synthesis statistics and nextpnr reports."""

import json
import pathlib
import re
import sys

UNITS = ("state_decoder", "state_encoder", "coded_length")

# LUT4 equivalents allowed per unit: a CCU2C and a DPR16X4 count as two each
AREA_LIMIT = {"state_decoder": 3500, "state_encoder": 2500, "coded_length": 700}


def cells(path):
    counts = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s+(\d+)\s+(\w+)$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))
    return counts


def main():
    out, target, seeds = pathlib.Path(sys.argv[1]), float(sys.argv[2]), sys.argv[3:]
    failed = False
    print(f"{'unit':14s} {'LUT4':>5s} {'CCU2C':>5s} {'DPR':>4s} {'FF':>5s} {'EBR':>3s} {'LUT4 eq':>7s} "
          f"{'COMB':>5s}  Fmax MHz by seed " + " ".join(seeds))
    for unit in UNITS:
        stat = out / f"{unit}.stat"
        if not stat.exists():
            print(f"FAIL {unit}: no synthesis statistics")
            failed = True
            continue
        count = cells(stat)
        lut4, ccu2c, dpr = count.get("LUT4", 0), count.get("CCU2C", 0), count.get("TRELLIS_DPR16X4", 0)
        equivalent = lut4 + 2 * ccu2c + 2 * dpr

        fmax, comb = [], None
        for seed in seeds:
            report = out / f"{unit}.{seed}.report.json"
            if not report.exists():
                fmax.append(None)
                continue
            data = json.loads(report.read_text())
            fmax.append(data["fmax"]["clk"]["achieved"])
            comb = data["utilization"]["TRELLIS_COMB"]["used"]
        shown = " ".join("  none" if value is None else f"{value:6.1f}" for value in fmax)
        print(f"{unit:14s} {lut4:5d} {ccu2c:5d} {dpr:4d} {count.get('TRELLIS_FF', 0):5d} "
              f"{count.get('DP16KD', 0):3d} {equivalent:7d} {comb if comb is not None else 0:5d}  {shown}")

        met = [value for value in fmax if value is not None and value >= target]
        if not met:
            print(f"FAIL {unit}: no seed reaches {target:.0f} MHz")
            failed = True
        if equivalent > AREA_LIMIT[unit]:
            print(f"FAIL {unit}: {equivalent} LUT4 equivalents, limit {AREA_LIMIT[unit]}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
