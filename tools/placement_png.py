#!/usr/bin/env python3
"""Small PNG picture of a nextpnr placement (--placed-svg): the share of used sites per tile."""
import re
import struct
import sys
import zlib

RECT = re.compile(r'<rect x="([0-9.]+)" y="([0-9.]+)" width="([0-9.]+)" height="([0-9.]+)" '
                  r'stroke="[^"]*" fill="([^"]*)"/>')


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: placement_png.py placed.svg out.png width")
    text = open(sys.argv[1]).read()
    box = re.search(r'viewBox="0 0 ([0-9.]+) ([0-9.]+)"', text)
    if not box:
        sys.exit("placement_png: no viewBox in " + sys.argv[1])
    view_w, view_h = float(box.group(1)), float(box.group(2))
    width = int(sys.argv[3])

    # nextpnr draws the sites of one tile inside a square of this pitch
    pitch = 50.0
    tiles_x, tiles_y = int(view_w / pitch) + 1, int(view_h / pitch) + 1
    used = [[0] * tiles_x for _ in range(tiles_y)]
    free = [[0] * tiles_x for _ in range(tiles_y)]
    count = 0
    for x, y, w, h, fill in RECT.findall(text):
        if fill == "#fff":
            continue
        count += 1
        tx, ty = int(float(x) / pitch), int(float(y) / pitch)
        if fill == "none":
            free[ty][tx] += 1
        else:
            used[ty][tx] += 1
    if count == 0:
        sys.exit("placement_png: no cell rectangles in " + sys.argv[1])

    # white outside the fabric, light grey for an empty tile, dark red for a full one
    block = max(1, width // tiles_x)
    width, height = tiles_x * block, tiles_y * block
    rows = []
    for ty in range(tiles_y):
        row = bytearray([0])
        for tx in range(tiles_x):
            u, f = used[ty][tx], free[ty][tx]
            if u + f == 0:
                pixel = bytes((255, 255, 255))
            else:
                share = u / (u + f)
                pixel = bytes((int(225 - 75 * share), int(225 - 215 * share), int(225 - 215 * share)))
            row += pixel * block
        rows += [bytes(row)] * block

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b"")
    open(sys.argv[2], "wb").write(png)
    print(f"placement_png: {count} sites, {width} x {height} pixels")


if __name__ == "__main__":
    main()
