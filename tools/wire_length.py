#!/usr/bin/env python3
"""Half-perimeter wire length of a placed nextpnr design (--write), summed per driving unit."""
import json
import re
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")
# global clock and reset nets span the die by design and would swamp the sum
SKIP_FANOUT = 2000


def unit_of(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: wire_length.py placed.json depth")
    design = json.load(open(sys.argv[1]))
    depth = int(sys.argv[2])
    top = next((m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit("wire_length: no top module in " + sys.argv[1])

    # driver and sink locations of every net bit
    pins = {}
    unplaced = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            unplaced += 1
            continue
        match = BEL.match(bel)
        if not match:
            sys.exit(f"wire_length: cannot read bel {bel} of {name}")
        xy = (int(match.group(1)), int(match.group(2)))
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    pins.setdefault(bit, []).append((xy, name, directions.get(port) == "output"))
    if unplaced:
        sys.exit(f"wire_length: {unplaced} cells without a placement in {sys.argv[1]}")

    total = 0
    skipped = 0
    units = {}
    by_length = {}
    for bit, ends in pins.items():
        if len(ends) < 2:
            continue
        if len(ends) > SKIP_FANOUT:
            skipped += 1
            continue
        xs = [xy[0] for xy, _, _ in ends]
        ys = [xy[1] for xy, _, _ in ends]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        total += length
        bucket = min(length // 10, 4)
        entry = by_length.setdefault(bucket, [0, 0])
        entry[0] += length
        entry[1] += 1
        drivers = [name for _, name, output in ends if output]
        entry = units.setdefault(unit_of(drivers[0] if drivers else ends[0][1], depth), [0, 0])
        entry[0] += length
        entry[1] += 1

    print(f"total {total} over {sum(n for _, n in units.values())} nets, {skipped} nets above {SKIP_FANOUT} sinks left out")
    print("| Unit | Wire length | Share | Nets | Mean |")
    print("|---|---|---|---|---|")
    for unit, (length, nets) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"| {unit} | {length} | {100.0 * length / total:.1f} % | {nets} | {length / nets:.1f} |")

    print()
    print("| Net length (tiles) | Wire length | Share | Nets |")
    print("|---|---|---|---|")
    for bucket, (length, nets) in sorted(by_length.items()):
        span = f"{10 * bucket} to {10 * bucket + 9}" if bucket < 4 else "40 and more"
        print(f"| {span} | {length} | {100.0 * length / total:.1f} % | {nets} |")


if __name__ == "__main__":
    main()
