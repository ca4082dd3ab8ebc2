#!/usr/bin/env python3
"""Router2 congestion of one iteration (--router2-heatmap) by wire type, by unit, by tile fill and by
the nets that enter a tile."""
import collections
import csv
import json
import re
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")
NET_SUFFIX = re.compile(r"_(TRELLIS|LUT4|CCU2C|DPR|DP16|MULT).*")


def unit_of(name, depth):
    name = NET_SUFFIX.sub("", name)
    parts = re.split(r"\.(?![^\[]*\])", name)
    return re.sub(r"\[\d+\]", "[]", ".".join(parts[:depth]))


def read_rows(path):
    with open(path) as stream:
        return [row for row in csv.reader(stream) if row]


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: heat_by_unit.py heat_prefix iteration placed.json depth")
    prefix, iteration, placed, depth = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

    # wire types: columns are the number of nets bound to a wire, 2 and more is overuse
    types = read_rows(f"{prefix}_congestion_by_wiretype_{iteration}.csv")
    if not types or types[0][0].lower() != "type":
        sys.exit("heat_by_unit: no header in the wire type file")
    print("| Wire type | Used | Overused |")
    print("|---|---|---|")
    rows = []
    for row in types[1:]:
        counts = [int(value) for value in row[1:] if value != ""]
        rows.append((sum(counts[2:]), sum(counts[1:]), row[0]))
    for over, used, name in sorted(rows, reverse=True)[:10]:
        print(f"| {name.replace('WIRE_TYPE_', '')} | {used:,} | {over:,} |")

    # nets: overuse charged to the unit that names the net
    units = collections.Counter()
    total = 0
    for row in read_rows(f"{prefix}_congestion_by_net_{iteration}.csv"):
        if len(row) < 2 or not row[1].strip().isdigit():
            sys.exit(f"heat_by_unit: unreadable net line {row}")
        total += int(row[1])
        units[unit_of(row[0], depth)] += int(row[1])
    if total == 0:
        sys.exit("heat_by_unit: no overuse in the net file")
    print(f"\n| Unit (net names) | Overuse | Share |\n|---|---|---|")
    for name, value in units.most_common(15):
        print(f"| {name} | {value:,} | {100 * value / total:.1f} % |")

    # tiles: overuse against the number of logic cells placed in the tile
    design = json.load(open(placed))
    top = next((m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit("heat_by_unit: no top module in " + placed)
    fill = collections.Counter()
    for cell in top["cells"].values():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            sys.exit("heat_by_unit: unplaced cell in " + placed)
        if cell["type"] == "TRELLIS_COMB":
            match = BEL.match(bel)
            fill[(int(match.group(1)), int(match.group(2)))] += 1
    grid = read_rows(f"{prefix}_congestion_by_coordinate_{iteration}.csv")
    by_fill = collections.defaultdict(lambda: [0, 0])
    for x, row in enumerate(grid):
        for y, value in enumerate(v for v in row if v != ""):
            entry = by_fill[fill.get((x, y), 0)]
            entry[0] += 1
            entry[1] += int(value)
    print("\n| Logic cells in the tile | Tiles | Overuse | Per tile |\n|---|---|---|---|")
    for cells in sorted(by_fill):
        tiles, over = by_fill[cells]
        print(f"| {cells} | {tiles:,} | {over:,} | {over / tiles:.2f} |")

    # tiles: overuse against the number of nets that enter the tile from elsewhere
    location = {}
    for name, cell in top["cells"].items():
        match = BEL.match(cell["attributes"]["NEXTPNR_BEL"])
        if match:
            location[name] = (int(match.group(1)), int(match.group(2)))
    driver = {}
    for name, cell in top["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        driver[bit] = name
    entering = collections.defaultdict(set)
    for name, cell in top["cells"].items():
        tile = location.get(name)
        if tile is None or cell["type"] not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or port in ("CLK", "WCK", "FCI"):
                continue
            for bit in bits:
                if isinstance(bit, int) and location.get(driver.get(bit)) != tile:
                    entering[tile].add(bit)
    overuse = {(x, y): int(value) for x, row in enumerate(grid) for y, value in enumerate(v for v in row if v != "")}
    bands = [(0, 16), (16, 24), (24, 32), (32, 1000)]
    print("\n| Nets entering a logic tile | Tiles | Overuse | Per tile |\n|---|---|---|---|")
    for low, high in bands:
        tiles = [tile for tile in fill if fill[tile] and low <= len(entering[tile]) < high]
        if tiles:
            over = sum(overuse.get(tile, 0) for tile in tiles)
            label = f"{low} and more" if high == 1000 else f"{low} to {high - 1}"
            print(f"| {label} | {len(tiles):,} | {over:,} | {over / len(tiles):.2f} |")


if __name__ == "__main__":
    main()
