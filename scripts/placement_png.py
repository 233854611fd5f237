#!/usr/bin/env python3
"""Draw a placed design as a small PNG, one colour per unit, with a legend."""
import json
import re
import struct
import sys
import zlib

# Units in legend order, with the instance names that belong to them
UNITS = [
    ("links", (128, 0, 0), {"receiver"}),
    ("decoders", (245, 130, 48), {"decoder"}),
    ("calibration lanes", (60, 180, 75), {"calibration"}),
    ("binners", (230, 25, 75), {"binner"}),
    ("queue", (170, 110, 40), {"queue"}),
    ("Ethernet", (70, 200, 240), {"eth"}),
    ("registers", (145, 30, 180), {"regbus", "sys_regs"}),
    ("drift tracker", (0, 70, 200), {"drift"}),
    ("I/O, clocks, resets", (230, 200, 0), {"capture", "rgmii", "timebase", "clocks", "resets"}),
    ("top level", (150, 150, 150), set()),
]
COLOUR = {name: colour for name, colour, _ in UNITS}
INSTANCE_UNIT = {instance: name for name, _, instances in UNITS for instance in instances}
SCALE = 6
TEXT_SCALE = 2

# 5 by 7 glyphs, one string per row
GLYPHS = {
    "A": (".###.", "#...#", "#...#", "#####", "#...#", "#...#", "#...#"),
    "B": ("####.", "#...#", "#...#", "####.", "#...#", "#...#", "####."),
    "C": (".###.", "#...#", "#....", "#....", "#....", "#...#", ".###."),
    "D": ("####.", "#...#", "#...#", "#...#", "#...#", "#...#", "####."),
    "E": ("#####", "#....", "#....", "####.", "#....", "#....", "#####"),
    "F": ("#####", "#....", "#....", "####.", "#....", "#....", "#...."),
    "G": (".###.", "#...#", "#....", "#.###", "#...#", "#...#", ".###."),
    "H": ("#...#", "#...#", "#...#", "#####", "#...#", "#...#", "#...#"),
    "I": (".###.", "..#..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "J": ("..###", "...#.", "...#.", "...#.", "...#.", "#..#.", ".##.."),
    "K": ("#...#", "#..#.", "#.#..", "##...", "#.#..", "#..#.", "#...#"),
    "L": ("#....", "#....", "#....", "#....", "#....", "#....", "#####"),
    "M": ("#...#", "##.##", "#.#.#", "#.#.#", "#...#", "#...#", "#...#"),
    "N": ("#...#", "##..#", "#.#.#", "#..##", "#...#", "#...#", "#...#"),
    "O": (".###.", "#...#", "#...#", "#...#", "#...#", "#...#", ".###."),
    "P": ("####.", "#...#", "#...#", "####.", "#....", "#....", "#...."),
    "Q": (".###.", "#...#", "#...#", "#...#", "#.#.#", "#..#.", ".##.#"),
    "R": ("####.", "#...#", "#...#", "####.", "#.#..", "#..#.", "#...#"),
    "S": (".####", "#....", "#....", ".###.", "....#", "....#", "####."),
    "T": ("#####", "..#..", "..#..", "..#..", "..#..", "..#..", "..#.."),
    "U": ("#...#", "#...#", "#...#", "#...#", "#...#", "#...#", ".###."),
    "V": ("#...#", "#...#", "#...#", "#...#", "#...#", ".#.#.", "..#.."),
    "W": ("#...#", "#...#", "#...#", "#.#.#", "#.#.#", "#.#.#", ".#.#."),
    "X": ("#...#", "#...#", ".#.#.", "..#..", ".#.#.", "#...#", "#...#"),
    "Y": ("#...#", "#...#", ".#.#.", "..#..", "..#..", "..#..", "..#.."),
    "Z": ("#####", "....#", "...#.", "..#..", ".#...", "#....", "#####"),
    "0": (".###.", "#...#", "#..##", "#.#.#", "##..#", "#...#", ".###."),
    "1": ("..#..", ".##..", "..#..", "..#..", "..#..", "..#..", ".###."),
    "2": (".###.", "#...#", "....#", "...#.", "..#..", ".#...", "#####"),
    "3": ("####.", "....#", "....#", ".###.", "....#", "....#", "####."),
    "4": ("...#.", "..##.", ".#.#.", "#..#.", "#####", "...#.", "...#."),
    "5": ("#####", "#....", "####.", "....#", "....#", "#...#", ".###."),
    "6": (".###.", "#....", "#....", "####.", "#...#", "#...#", ".###."),
    "7": ("#####", "....#", "...#.", "..#..", ".#...", ".#...", ".#..."),
    "8": (".###.", "#...#", "#...#", ".###.", "#...#", "#...#", ".###."),
    "9": (".###.", "#...#", "#...#", ".####", "....#", "....#", ".###."),
    "/": ("....#", "....#", "...#.", "..#..", ".#...", "#....", "#...."),
    ",": (".....", ".....", ".....", ".....", ".....", "..#..", ".#..."),
    ".": (".....", ".....", ".....", ".....", ".....", ".....", "..#.."),
    "-": (".....", ".....", ".....", "#####", ".....", ".....", "....."),
    " ": (".....", ".....", ".....", ".....", ".....", ".....", "....."),
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def fill(self, x0, y0, w, h, colour):
        for y in range(max(y0, 0), min(y0 + h, self.height)):
            start = (y * self.width + max(x0, 0)) * 3
            end = (y * self.width + min(x0 + w, self.width)) * 3
            self.pixels[start:end] = bytes(colour) * ((end - start) // 3)

    def text(self, x, y, string, colour=(0, 0, 0)):
        for char in string.upper():
            glyph = GLYPHS.get(char, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        self.fill(x + column * TEXT_SCALE, y + row * TEXT_SCALE,
                                  TEXT_SCALE, TEXT_SCALE, colour)
            x += 6 * TEXT_SCALE

    def save(self, path):
        row_bytes = self.width * 3
        raw = b"".join(b"\0" + bytes(self.pixels[y * row_bytes:(y + 1) * row_bytes])
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def unit_of(name):
    """Unit of a hierarchical cell or net name, or None if the name has none."""
    name = name.lstrip("\\")
    if "$tr_io" in name or name.startswith("$gbuf"):
        return "I/O, clocks, resets"
    parts = name.split(".")
    if len(parts) < 2:
        return None
    instance = parts[1] if parts[0].startswith("lanes[") else parts[0]
    return INSTANCE_UNIT.get(instance)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED_JSON OUT_PNG")
    design = json.load(open(sys.argv[1]))
    module = next(iter(design["modules"].values()))

    # Name every net bit by the unit of its first named net
    bit_unit = {}
    for name, net in module["netnames"].items():
        unit = None if name.startswith("$") else unit_of(name)
        if unit:
            for bit in net["bits"]:
                bit_unit.setdefault(bit, unit)

    # Give each placed cell its own unit or the commonest unit of its nets
    cells = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        unit = unit_of(name)
        if unit is None:
            votes = {}
            for bits in cell.get("connections", {}).values():
                for bit in bits:
                    if bit in bit_unit:
                        votes[bit_unit[bit]] = votes.get(bit_unit[bit], 0) + 1
            unit = max(votes, key=votes.get) if votes else "top level"
        cells.append((int(match.group(1)), int(match.group(2)), unit))
    if not cells:
        sys.exit("placement_png: no placed cell found")

    # Count cells per tile and unit
    tiles = {}
    totals = {}
    for x, y, unit in cells:
        tiles.setdefault((x, y), {}).setdefault(unit, 0)
        tiles[(x, y)][unit] += 1
        totals[unit] = totals.get(unit, 0) + 1

    # Leave a strip on the right for the legend
    die_width = (max(x for x, _, _ in cells) + 2) * SCALE
    die_height = (max(y for _, y, _ in cells) + 2) * SCALE
    label_width = max(len(f"{name} {totals.get(name, 0)}") for name, _, _ in UNITS) * 6 * TEXT_SCALE
    canvas = Canvas(die_width + 40 + label_width, max(die_height, (len(UNITS) + 1) * 12 * TEXT_SCALE + 20))

    # Paint the dominant unit of every tile
    for (x, y), counts in tiles.items():
        unit = max(counts, key=counts.get)
        canvas.fill(x * SCALE, y * SCALE, SCALE - 1, SCALE - 1, COLOUR[unit])

    # Draw the legend with each unit's cell count
    x0 = die_width + 10
    canvas.text(x0, 10, "placed cells")
    for row, (name, colour, _) in enumerate(UNITS):
        y0 = 10 + (row + 1) * 12 * TEXT_SCALE
        canvas.fill(x0, y0, 7 * TEXT_SCALE, 7 * TEXT_SCALE, colour)
        canvas.text(x0 + 10 * TEXT_SCALE, y0, f"{name} {totals.get(name, 0)}")
    canvas.save(sys.argv[2])

    for name, _, _ in UNITS:
        print(f"[placement] {name}: {totals.get(name, 0)} cells")
    print(f"[placement] {len(cells)} cells in {len(tiles)} tiles, {sys.argv[2]}")


if __name__ == "__main__":
    main()
