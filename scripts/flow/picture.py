#!/usr/bin/env python3
"""Placement picture of a routed nextpnr-ecp5 netlist, coloured by top-level unit, written as PNG."""
import json
import re
import struct
import sys
import zlib

# LFE5U-85F tile grid
COLUMNS, ROWS = 126, 95
TILE = 6
MARGIN = 22

UNITS = [
    ("lane 0", r"g_quad\.g_lane\[0\]\.|g_pair\[0\]\.u_pair\.g_side\[0\]\.", (230, 80, 60)),
    ("lane 1", r"g_quad\.g_lane\[1\]\.|g_pair\[0\]\.u_pair\.g_side\[1\]\.", (240, 160, 40)),
    ("lane 2", r"g_quad\.g_lane\[2\]\.|g_pair\[1\]\.u_pair\.g_side\[0\]\.", (60, 150, 220)),
    ("lane 3", r"g_quad\.g_lane\[3\]\.|g_pair\[1\]\.u_pair\.g_side\[1\]\.", (120, 90, 210)),
    ("pair links", r"g_pair\[\d\]\.", (230, 120, 160)),
    ("receivers", r"g_rx\[\d\]\.", (40, 170, 90)),
    ("sdram channels", r"g_sdram\[\d\]\.", (200, 60, 170)),
    ("mac", r"u_mac\.", (20, 120, 120)),
    ("register file", r"u_regs\.", (150, 110, 60)),
    ("other", r"", (150, 150, 150)),
]
BACKGROUND = (255, 255, 255)
EMPTY = (236, 236, 236)
TEXT = (30, 30, 30)

# 5 by 7 glyphs, one string of five bits per row
FONT = {
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000", "/": "00001 00001 00010 00100 01000 10000 10000",
    ".": "00000 00000 00000 00000 00000 01100 01100", "-": "00000 00000 00000 11111 00000 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}
SLICE_CORNER = {"SLICEA": (0, 0), "SLICEB": (1, 0), "SLICEC": (0, 1), "SLICED": (1, 1)}
BEL = re.compile(r"X(\d+)/Y(\d+)/(\w+)")


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(BACKGROUND * (width * height))

    def box(self, x, y, width, height, colour):
        for row in range(max(y, 0), min(y + height, self.height)):
            start = 3 * (row * self.width + max(x, 0))
            end = 3 * (row * self.width + min(x + width, self.width))
            self.pixels[start:end] = bytes(colour) * ((end - start) // 3)

    def text(self, x, y, words, scale=2):
        for character in words.upper():
            glyph = FONT.get(character, FONT[" "]).split()
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * scale, y + row * scale, scale, scale, TEXT)
            x += 6 * scale

    def png(self):
        raw = b"".join(b"\x00" + bytes(self.pixels[3 * row * self.width:3 * (row + 1) * self.width])
                       for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                + chunk(b"IEND", b""))


def unit_of(name):
    for index, (_, pattern, _) in enumerate(UNITS):
        if pattern and re.search(pattern, name):
            return index
    return len(UNITS) - 1


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: picture.py ROUTED.json OUT.png [TITLE]")
    with open(sys.argv[1]) as stream:
        netlist = json.load(stream)
    top = [module for module in netlist["modules"].values()
           if int(str(module.get("attributes", {}).get("top", "0")), 2)]
    if len(top) != 1:
        raise SystemExit("picture: the netlist has no single top module")

    placed = []
    for name, cell in top[0]["cells"].items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), match.group(3), unit_of(name)))
    if not placed:
        raise SystemExit("picture: no placed cells (is this a routed netlist?)")

    legend_height = 30 + 24 * ((len(UNITS) + 2) // 3)
    canvas = Canvas(2 * MARGIN + COLUMNS * TILE, 2 * MARGIN + ROWS * TILE + legend_height)
    canvas.box(MARGIN, MARGIN, COLUMNS * TILE, ROWS * TILE, EMPTY)
    counts = [0] * len(UNITS)
    for x, y, kind, unit in placed:
        counts[unit] += 1
        left, top_edge = MARGIN + x * TILE, MARGIN + y * TILE
        colour = UNITS[unit][2]
        if kind in SLICE_CORNER:
            column, row = SLICE_CORNER[kind]
            canvas.box(left + column * TILE // 2, top_edge + row * TILE // 2, TILE // 2, TILE // 2, colour)
        elif kind.startswith("SLICE") or kind.startswith("PIO") or kind.startswith("IOLOGIC"):
            canvas.box(left + 1, top_edge + 1, TILE - 2, TILE - 2, colour)
        else:
            canvas.box(left, top_edge, TILE, TILE, colour)

    title = sys.argv[3] if len(sys.argv) == 4 else "placement"
    canvas.text(MARGIN, 4, title)
    y = 2 * MARGIN + ROWS * TILE
    for index, (label, _, colour) in enumerate(UNITS):
        x = MARGIN + (index % 3) * (COLUMNS * TILE // 3)
        row = y + 24 * (index // 3)
        canvas.box(x, row, 14, 14, colour)
        canvas.text(x + 20, row, f"{label} {counts[index]}")
    with open(sys.argv[2], "wb") as stream:
        stream.write(canvas.png())
    return 0


if __name__ == "__main__":
    sys.exit(main())
