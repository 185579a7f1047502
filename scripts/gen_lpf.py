#!/usr/bin/env python3
"""Write constraints/board.lpf from the Trellis package database and the bank plan."""

import argparse
import json
import shutil
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass
from pathlib import Path

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"
ROOT = Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "constraints" / "board.lpf"

BANK_STANDARD = {0: "LVCMOS18", 1: "LVCMOS18"}
DEFAULT_STANDARD = "LVCMOS33"

# Pins that the board's quad SPI flash uses in master SPI configuration
FLASH_FUNCTIONS = {"D0", "D1", "D2", "D3", "CSSPIN"}

# SN is the slave SPI select and DOUT may be driven while the device
# configures, so these two only carry SDRAM address lines, whose far end is
# an input that never drives the pin.
OUTPUT_ONLY_FUNCTIONS = {"SN", "DOUT"}

CLOCK_FREQUENCY_MHZ = {
    "ref_clk": 25.0,
    "cam0_clk": 74.25,
    "cam1_clk": 74.25,
    "cam2_clk": 74.25,
    "cam3_clk": 74.25,
    "rgmii_rxc": 125.0,
}


@dataclass(frozen=True)
class Pin:
    ball: str
    bank: int
    row: int
    col: int
    pio: str
    function: str
    group: str

    def has_function(self, names):
        return bool(names & set(self.function.split("/")))


@dataclass
class Port:
    name: str
    direction: str
    interface: str
    settings: str = ""


def find_database(explicit):
    if explicit:
        candidates = [Path(explicit)]
    else:
        tool = shutil.which("ecppack")
        if tool is None:
            sys.exit("gen_lpf: ecppack is not on PATH, give --database")
        candidates = [Path(tool).parent.parent / "share" / "trellis" / "database",
                      Path(tool).resolve().parent.parent / "share" / "trellis" / "database"]
    for base in candidates:
        iodb = base / "ECP5" / DEVICE / "iodb.json"
        if iodb.is_file():
            return iodb
    sys.exit(f"gen_lpf: no {DEVICE} iodb.json under {candidates[0]}")


def load_pins(iodb):
    data = json.loads(iodb.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = []
    for ball, loc in data["packages"][PACKAGE].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        dqs = m.get("dqs", "")
        group = dqs[0] + dqs.lstrip("LRDQSN") if dqs else ""
        pins.append(Pin(ball, m["bank"], loc["row"], loc["col"], loc["pio"],
                        m.get("function", ""), group))
    return sorted(pins, key=lambda p: (p.bank, p.row, p.col, p.pio))


class Plan:
    def __init__(self, pins):
        self.pins = pins
        self.by_ball = {p.ball: p for p in pins}
        self.free = {p.ball for p in pins}
        self.site = {}
        self.ports = []

    def add(self, port, pin):
        if pin.ball not in self.free:
            sys.exit(f"gen_lpf: ball {pin.ball} for {port.name} is already taken")
        self.free.discard(pin.ball)
        self.site[port.name] = pin
        self.ports.append(port)

    def reserve(self, pin):
        self.free.discard(pin.ball)

    def by_function(self, function):
        found = [p for p in self.pins if p.function == function]
        if len(found) != 1:
            sys.exit(f"gen_lpf: no single pin with function {function}")
        return found[0]

    def free_pins(self, test):
        return [p for p in self.pins if p.ball in self.free and test(p)]

    def group_free(self, group):
        return self.free_pins(lambda p: p.group == group)


def row_of(pins):
    return sum(p.row for p in pins) / len(pins)


def sdram_ports(channel):
    c = f"sd{channel}"
    interface = f"sdram {channel}"
    fast = "DRIVE=8 SLEWRATE=FAST"
    dq = [Port(f"{c}_dq[{i}]", "inout", interface, fast) for i in range(32)]
    dqm = [Port(f"{c}_dqm[{i}]", "output", interface, fast) for i in range(4)]
    clock = Port(f"{c}_clk", "output", interface, fast)
    command = [Port(f"{c}_{n}", "output", interface, fast)
               for n in ("cs_n", "ras_n", "cas_n", "we_n", "cke")]
    command += [Port(f"{c}_ba[{i}]", "output", interface, fast) for i in range(2)]
    command += [Port(f"{c}_a[{i}]", "output", interface, fast) for i in range(13)]
    return dq, dqm, clock, command


def place_side(plan, banks, channels, bottom_bank):
    """DQ bytes on whole DQS groups, masks and clock next to them, command
    and address on what is left of the side, the rest on the bottom bank."""
    groups = []
    for p in plan.pins:
        if p.bank in banks and p.group and p.group not in groups:
            groups.append(p.group)
    groups.sort(key=lambda g: row_of([p for p in plan.pins if p.group == g]))
    byte_group = {}
    ports = {ch: sdram_ports(ch) for ch in channels}

    # data bytes
    for ch in channels:
        dq = ports[ch][0]
        for byte in range(4):
            untouched = [g for g in groups if len(plan.group_free(g)) == 16]
            if untouched:
                group = untouched[0]
            else:
                placed = [plan.site[p.name] for p in dq[:8 * byte]] or plan.pins
                shared = [g for g in groups if len(plan.group_free(g)) >= 8]
                group = min(shared, key=lambda g: abs(row_of([p for p in plan.pins if p.group == g])
                                                      - row_of(placed)))
            byte_group[ch, byte] = group
            for port, pin in zip(dq[8 * byte:8 * byte + 8], plan.group_free(group)):
                plan.add(port, pin)

    # byte masks, in the byte's group or the nearest one in its bank
    for ch in channels:
        for byte, port in enumerate(ports[ch][1]):
            home = [p for p in plan.pins if p.group == byte_group[ch, byte]]
            candidates = plan.group_free(byte_group[ch, byte])
            if not candidates:
                candidates = plan.free_pins(lambda p: p.bank == home[0].bank and p.group)
                candidates.sort(key=lambda p: abs(p.row - row_of(home)))
            plan.add(port, candidates[0])

    # clock, then command and address, nearest to the channel's data
    for ch in channels:
        dq_pins = [plan.site[p.name] for p in ports[ch][0]]
        centre = row_of(dq_pins)
        side = plan.free_pins(lambda p: p.bank in banks)
        side.sort(key=lambda p: (abs(p.row - centre), p.row, p.pio))
        plan.add(ports[ch][2], side[0])
        command = ports[ch][3]
        side = plan.free_pins(lambda p: p.bank in banks)
        group_order = {g: abs(row_of([p for p in plan.pins if p.group == g]) - centre)
                       for g in groups}
        side.sort(key=lambda p: (group_order[p.group], p.row, p.pio))
        taken = min(len(side), len(command))
        for port, pin in zip(command[:taken], side[:taken]):
            plan.add(port, pin)
        overflow = command[taken:]
        bottom = plan.free_pins(lambda p: p.bank == bottom_bank)
        bottom.sort(key=lambda p: (not p.has_function(OUTPUT_ONLY_FUNCTIONS), p.col, p.pio))
        if len(bottom) < len(overflow):
            sys.exit(f"gen_lpf: bank {bottom_bank} has no room for the overflow of sdram {ch}")
        for port, pin in zip(overflow, bottom):
            plan.add(port, pin)


def place_cameras(plan, clock_functions):
    clock_pins = [plan.by_function(f) for f in clock_functions]
    for camera, pin in enumerate(clock_pins):
        plan.add(Port(f"cam{camera}_clk", "input", f"camera {camera}"), pin)
    for camera, clock_pin in enumerate(clock_pins):
        near = plan.free_pins(lambda p: p.bank == clock_pin.bank)
        near.sort(key=lambda p: (abs(p.col - clock_pin.col), p.col, p.pio))
        for bit, pin in enumerate(near[:16]):
            plan.add(Port(f"cam{camera}_data[{bit}]", "input", f"camera {camera}"), pin)


def make_plan(pins):
    plan = Plan(pins)
    slow = "DRIVE=4 SLEWRATE=SLOW"

    # reference clock on a PLL input, its complement left unused
    reference = next(p for p in pins if p.bank == 0 and p.function.endswith("T_IN"))
    plan.add(Port("ref_clk", "input", "reference"), reference)
    plan.reserve(plan.by_function(reference.function.replace("T_IN", "C_IN")))

    # cameras on the top banks
    place_cameras(plan, ("PCLKT0_0", "PCLKT0_1", "PCLKT1_0", "PCLKT1_1"))

    # host port and board reset in bank 8, away from the flash pins
    for p in plan.free_pins(lambda p: p.bank == 8 and p.has_function(FLASH_FUNCTIONS)):
        plan.reserve(p)
    host = [
        Port("spi_sck", "input", "spi"),
        Port("spi_cs_n", "input", "spi", "PULLMODE=UP"),
        Port("spi_mosi", "input", "spi"),
        Port("spi_miso", "output", "spi", slow),
        Port("spi_irq_n", "output", "spi", slow + " PULLMODE=UP"),
        Port("rst_n", "input", "reset", "PULLMODE=UP"),
    ]
    general = plan.free_pins(lambda p: p.bank == 8 and not p.has_function(OUTPUT_ONLY_FUNCTIONS))
    general.sort(key=lambda p: (p.col, p.pio))
    if len(general) < len(host):
        sys.exit("gen_lpf: bank 8 has too few configuration-safe pins for SPI and reset")
    for port, pin in zip(host, general):
        plan.add(port, pin)

    # RGMII on the DQS group of bank 3 that holds a PCLK input
    rxc = plan.by_function("PCLKT3_0")
    fast = "DRIVE=8 SLEWRATE=FAST"
    rgmii = [Port("rgmii_rxc", "input", "rgmii")]
    rgmii += [Port("rgmii_rx_ctl", "input", "rgmii")]
    rgmii += [Port(f"rgmii_rxd[{i}]", "input", "rgmii") for i in range(4)]
    rgmii += [Port("rgmii_txc", "output", "rgmii", fast), Port("rgmii_tx_ctl", "output", "rgmii", fast)]
    rgmii += [Port(f"rgmii_txd[{i}]", "output", "rgmii", fast) for i in range(4)]
    rgmii += [Port("mdc", "output", "phy management", slow),
              Port("mdio", "inout", "phy management", slow + " PULLMODE=UP"),
              Port("phy_rst_n", "output", "phy management", slow)]
    plan.add(rgmii[0], rxc)
    near = plan.group_free(rxc.group)
    near.sort(key=lambda p: (abs(p.row - rxc.row), p.row, p.pio))
    if len(near) < len(rgmii) - 1:
        sys.exit("gen_lpf: the RXC clock group of bank 3 cannot hold RGMII")
    for port, pin in zip(rgmii[1:], near):
        plan.add(port, pin)

    # SDRAMs on the sides
    place_side(plan, (7, 6), (0, 1), 8)
    place_side(plan, (2, 3), (2, 3), 4)
    return plan


def standard(pin):
    return BANK_STANDARD.get(pin.bank, DEFAULT_STANDARD)


def write_lpf(plan, path):
    lines = [f"# Generated by scripts/gen_lpf.py from the Trellis {DEVICE} {PACKAGE} "
             "package database, do not edit"]
    order = ["reference", "reset"] + [f"camera {k}" for k in range(4)]
    order += [f"sdram {c}" for c in range(4)] + ["rgmii", "phy management", "spi"]
    interface = None
    for port in sorted(plan.ports, key=lambda p: order.index(p.interface)):
        if port.interface != interface:
            interface = port.interface
            lines += ["", f"# {interface}"]
        base = port.name.split("[")[0]
        if base in CLOCK_FREQUENCY_MHZ:
            lines.append(f'FREQUENCY PORT "{port.name}" {CLOCK_FREQUENCY_MHZ[base]:g} MHZ;')
        pin = plan.site[port.name]
        settings = f"IO_TYPE={standard(pin)} {port.settings}".strip()
        lines.append(f'LOCATE COMP "{port.name}" SITE "{pin.ball}";')
        lines.append(f'IOBUF PORT "{port.name}" {settings};')
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def summary(plan):
    per_bank = defaultdict(Counter)
    for port in plan.ports:
        per_bank[plan.site[port.name].bank][port.interface] += 1
    total = Counter(p.bank for p in plan.pins)
    for bank in sorted(total):
        used = sum(per_bank[bank].values())
        parts = ", ".join(f"{k} ({v})" for k, v in per_bank[bank].items())
        print(f"bank {bank}: {used}/{total[bank]} {parts}")
    print(f"ports placed: {len(plan.ports)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", help="Trellis database folder (default: next to ecppack)")
    parser.add_argument("--output", type=Path, default=OUTPUT)
    parser.add_argument("--summary", action="store_true", help="print the use of each bank")
    args = parser.parse_args()
    plan = make_plan(load_pins(find_database(args.database)))
    write_lpf(plan, args.output)
    if args.summary:
        summary(plan)


if __name__ == "__main__":
    main()
