#!/usr/bin/env python3
"""Check constraints/board.lpf against the top-level ports and the package database."""

import argparse
import json
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
ROOT = Path(__file__).resolve().parent.parent
EXPECTED_PORT_BITS = 318

VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVCMOS18": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2}
CLOCK_MHZ = {"ref_clk": 25.0, "cam0_clk": 74.25, "cam1_clk": 74.25, "cam2_clk": 74.25,
             "cam3_clk": 74.25, "rgmii_rxc": 125.0}

# master SPI flash pins, never used
FLASH_FUNCTIONS = {"D0", "D1", "D2", "D3", "CSSPIN"}
# slave SPI select and daisy-chain output, only for SDRAM command and address
OUTPUT_ONLY_FUNCTIONS = {"SN", "DOUT"}
OUTPUT_ONLY_PORTS = re.compile(r"sd\d_(a|ba|cke|cs_n|ras_n|cas_n|we_n)$")

# (port pattern, allowed banks)
BANK_PLAN = [
    (r"ref_clk", {0}),
    (r"cam[01]_\w+", {0}),
    (r"cam[23]_\w+", {1}),
    (r"sd[01]_(dq|dqm|clk)", {6, 7}),
    (r"sd[01]_\w+", {6, 7, 8}),
    (r"sd[23]_(dq|dqm|clk)", {2, 3}),
    (r"sd[23]_\w+", {2, 3, 4}),
    (r"rgmii_\w+|mdc|mdio|phy_rst_n", {3}),
    (r"spi_\w+|rst_n", {8}),
]
STANDARD_PLAN = [(r"ref_clk|cam\d_\w+", "LVCMOS18"), (r".*", "LVCMOS33")]

LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+=\w+)+)\s*;')
FREQUENCY = re.compile(r'FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s+MHZ\s*;')


def find_database(explicit):
    if explicit:
        bases = [Path(explicit)]
    else:
        tool = shutil.which("ecppack")
        if tool is None:
            raise SystemExit("check_lpf: ecppack is not on PATH, give --database")
        bases = [Path(tool).parent.parent / "share" / "trellis" / "database",
                 Path(tool).resolve().parent.parent / "share" / "trellis" / "database"]
    for base in bases:
        iodb = base / "ECP5" / DEVICE / "iodb.json"
        if iodb.is_file():
            return iodb
    raise SystemExit(f"check_lpf: no {DEVICE} iodb.json under {bases[0]}")


def load_balls(iodb):
    data = json.loads(iodb.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    balls = {}
    for ball, loc in data["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        dqs = m.get("dqs", "")
        balls[ball] = {
            "bank": m["bank"],
            "functions": set(m.get("function", "").split("/")) - {""},
            "group": dqs[0] + dqs.lstrip("LRDQSN") if dqs else "",
        }
    return balls


def parse_ports(path, module="kbgs_top"):
    """Port bits of an ANSI module header: {bit name: direction}."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    start = re.search(rf"\bmodule\s+{module}\b", text)
    if start is None:
        raise SystemExit(f"check_lpf: no module {module} in {path}")
    pos = start.end()
    header = re.match(r"\s*#\s*\(", text[pos:])
    if header:
        pos = skip_parens(text, pos + header.end() - 1)
    open_paren = text.index("(", pos)
    body = text[open_paren + 1:skip_parens(text, open_paren) - 1]

    bits = {}
    direction, width = None, None
    for item in body.split(","):
        words = item.split()
        if not words:
            continue
        m = re.match(r"\s*(input|output|inout)\b\s*(?:wire|logic|reg|var)?\s*(?:logic)?\s*"
                     r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*$", item)
        if m:
            direction = m.group(1)
            width = (int(m.group(3)), int(m.group(4))) if m.group(2) else None
            name = m.group(5)
        elif direction and re.fullmatch(r"\s*\w+\s*", item):
            name = item.strip()
        else:
            raise SystemExit(f"check_lpf: cannot read port declaration '{item.strip()}' in {path}")
        if width is None:
            bits[name] = direction
        else:
            high, low = width
            for i in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{i}]"] = direction
    return bits


def skip_parens(text, open_index):
    depth = 0
    for i in range(open_index, len(text)):
        if text[i] == "(":
            depth += 1
        elif text[i] == ")":
            depth -= 1
            if depth == 0:
                return i + 1
    raise SystemExit("check_lpf: unbalanced parentheses in the module header")


def parse_lpf(path):
    locate, iobuf, frequency, errors = defaultdict(list), defaultdict(list), defaultdict(list), []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if m := LOCATE.fullmatch(line):
            locate[m.group(1)].append(m.group(2))
        elif m := IOBUF.fullmatch(line):
            settings = dict(s.split("=") for s in m.group(2).split())
            iobuf[m.group(1)].append(settings)
        elif m := FREQUENCY.fullmatch(line):
            frequency[m.group(1)].append(float(m.group(2)))
        else:
            errors.append(f"line {number}: cannot parse '{raw.strip()}'")
    return locate, iobuf, frequency, errors


def base_name(bit):
    return bit.split("[")[0]


def is_clock(bit, direction):
    return direction == "input" and (base_name(bit).endswith("clk") or bit == "rgmii_rxc")


def check(ports, locate, iobuf, frequency, balls):
    errors = []

    if len(ports) != EXPECTED_PORT_BITS:
        errors.append(f"top level has {len(ports)} port bits, the interface has {EXPECTED_PORT_BITS}")

    # one legal ball per port bit, no ball twice
    owner = {}
    for bit in ports:
        sites = locate.get(bit, [])
        if len(sites) != 1:
            errors.append(f"{bit}: {len(sites)} LOCATE lines")
            continue
        ball = sites[0]
        if ball not in balls:
            errors.append(f"{bit}: ball {ball} is not in {PACKAGE}")
        elif ball in owner:
            errors.append(f"{bit}: ball {ball} already holds {owner[ball]}")
        else:
            owner[ball] = bit
    for name in set(locate) - set(ports):
        errors.append(f"{name}: LOCATE for a port the top level does not have")

    # I/O standard and drive
    for bit, direction in ports.items():
        buffers = iobuf.get(bit, [])
        if len(buffers) != 1:
            errors.append(f"{bit}: {len(buffers)} IOBUF lines")
            continue
        settings = buffers[0]
        standard = settings.get("IO_TYPE")
        if standard not in VCCIO:
            errors.append(f"{bit}: IO_TYPE {standard} is not a known LVCMOS standard")
        wanted = next(s for pattern, s in STANDARD_PLAN if re.fullmatch(pattern, base_name(bit)))
        if standard != wanted:
            errors.append(f"{bit}: IO_TYPE {standard}, the interface gives {wanted}")
        driven = direction in ("output", "inout")
        for key in ("DRIVE", "SLEWRATE"):
            if driven and key not in settings:
                errors.append(f"{bit}: output without {key}")
            if not driven and key in settings:
                errors.append(f"{bit}: {key} on an input")
    for name in set(iobuf) - set(ports):
        errors.append(f"{name}: IOBUF for a port the top level does not have")

    # one VCCIO per bank
    bank_vccio = defaultdict(set)
    for bit, ball in ((b, locate[b][0]) for b in ports if len(locate.get(b, [])) == 1):
        if ball in balls and len(iobuf.get(bit, [])) == 1 and iobuf[bit][0].get("IO_TYPE") in VCCIO:
            bank_vccio[balls[ball]["bank"]].add(VCCIO[iobuf[bit][0]["IO_TYPE"]])
    for bank, levels in sorted(bank_vccio.items()):
        if len(levels) > 1:
            errors.append(f"bank {bank}: mixed VCCIO {sorted(levels)}")

    # clocks
    for bit, direction in ports.items():
        clock = is_clock(bit, direction)
        if clock and len(frequency.get(bit, [])) != 1:
            errors.append(f"{bit}: clock input without one FREQUENCY")
        if clock and bit in CLOCK_MHZ and frequency.get(bit) and frequency[bit][0] != CLOCK_MHZ[bit]:
            errors.append(f"{bit}: FREQUENCY {frequency[bit][0]} MHz, expected {CLOCK_MHZ[bit]} MHz")
        if not clock and bit in frequency:
            errors.append(f"{bit}: FREQUENCY on a port that is not a clock input")
        if clock and len(locate.get(bit, [])) == 1 and locate[bit][0] in balls:
            functions = balls[locate[bit][0]]["functions"]
            if bit == "ref_clk":
                if not any(re.fullmatch(r"\w+_GPLL\dT_IN", f) for f in functions):
                    errors.append(f"{bit}: ball {locate[bit][0]} is not a PLL reference input")
            elif not any(f.startswith("PCLKT") for f in functions):
                errors.append(f"{bit}: ball {locate[bit][0]} is not a PCLK input")
    for name in set(frequency) - set(ports):
        errors.append(f"{name}: FREQUENCY for a port the top level does not have")

    # bank plan and configuration pins
    for bit, direction in ports.items():
        if len(locate.get(bit, [])) != 1 or locate[bit][0] not in balls:
            continue
        ball = locate[bit][0]
        info = balls[ball]
        allowed = next((b for pattern, b in BANK_PLAN if re.fullmatch(pattern, base_name(bit))), None)
        if allowed is None:
            errors.append(f"{bit}: no bank plan entry")
        elif info["bank"] not in allowed:
            errors.append(f"{bit}: ball {ball} is in bank {info['bank']}, the plan allows {sorted(allowed)}")
        if info["functions"] & FLASH_FUNCTIONS:
            errors.append(f"{bit}: ball {ball} is a configuration flash pin "
                          f"({'/'.join(sorted(info['functions']))})")
        if info["functions"] & OUTPUT_ONLY_FUNCTIONS and not (
                direction == "output" and OUTPUT_ONLY_PORTS.match(base_name(bit))):
            errors.append(f"{bit}: ball {ball} has a configuration role and only takes "
                          "SDRAM command or address outputs")

    # each DQ byte on one DQS group
    for channel in range(4):
        for byte in range(4):
            bits = [f"sd{channel}_dq[{8 * byte + i}]" for i in range(8)]
            groups = {balls[locate[b][0]]["group"] for b in bits
                      if len(locate.get(b, [])) == 1 and locate[b][0] in balls}
            if len(groups) > 1 or "" in groups:
                errors.append(f"sd{channel}_dq byte {byte}: spread over DQS groups {sorted(groups)}")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", type=Path, default=ROOT / "constraints" / "board.lpf")
    parser.add_argument("--top", type=Path, default=ROOT / "rtl" / "top" / "kbgs_top.sv")
    parser.add_argument("--database", help="Trellis database folder (default: next to ecppack)")
    args = parser.parse_args()

    for path in (args.lpf, args.top):
        if not path.is_file():
            raise SystemExit(f"check_lpf: {path} not found")
    balls = load_balls(find_database(args.database))
    ports = parse_ports(args.top)
    locate, iobuf, frequency, errors = parse_lpf(args.lpf)
    errors += check(ports, locate, iobuf, frequency, balls)

    shown = args.lpf.resolve()
    shown = shown.relative_to(ROOT) if shown.is_relative_to(ROOT) else shown
    for error in errors:
        print(f"check_lpf: {error}")
    if errors:
        print(f"check_lpf: {len(errors)} violations in {shown}")
        sys.exit(1)
    print(f"check_lpf: {shown} passes, {len(ports)} port bits on {len(ports)} balls")


if __name__ == "__main__":
    main()
