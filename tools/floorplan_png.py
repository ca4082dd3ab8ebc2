#!/usr/bin/env python3
"""Small PNG picture of a placed or routed nextpnr design (--write), one colour per unit."""
import json
import re
import struct
import sys
import zlib

# first matching prefix of the cell name wins
UNITS = [
    ("core.band[0].xform_unit", (200, 40, 40), "transform, band 0"),
    ("core.band[1].xform_unit", (240, 140, 40), "transform, band 1"),
    ("core.band[0].chan_unit", (40, 80, 200), "channelizer, band 0"),
    ("core.band[1].chan_unit", (40, 170, 220), "channelizer, band 1"),
    ("core.port[", (40, 160, 60), "reassembly and framers"),
    ("capture", (150, 60, 180), "ADC capture"),
    ("", (120, 120, 120), "other"),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_of(name):
    for index, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return index
    return len(UNITS) - 1


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: floorplan_png.py routed.json out.png scale")
    design = json.load(open(sys.argv[1]))
    scale = int(sys.argv[3])
    top = next((m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit("floorplan_png: no top module in " + sys.argv[1])

    tiles = {}
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"floorplan_png: cannot read bel {bel} of {name}")
        placed += 1
        key = (int(match.group(1)), int(match.group(2)))
        counts = tiles.setdefault(key, [0] * len(UNITS))
        counts[unit_of(name)] += 1
    if placed == 0:
        sys.exit("floorplan_png: no placed cell in " + sys.argv[1])

    # each tile takes the colour of the unit with most cells in it, white where nothing is placed
    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    rows = []
    for y in range(height):
        row = bytearray([0])
        for x in range(width):
            counts = tiles.get((x, y))
            pixel = bytes((255, 255, 255)) if counts is None else bytes(UNITS[counts.index(max(counts))][1])
            row += pixel * scale
        rows += [bytes(row)] * scale

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b"")
    open(sys.argv[2], "wb").write(png)
    print(f"floorplan_png: {placed} cells in {len(tiles)} tiles")
    for _, colour, label in UNITS:
        print(f"  rgb{colour}: {label}")


if __name__ == "__main__":
    main()
