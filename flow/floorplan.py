# Floorplan of the image, run by nextpnr-ecp5 --pre-place.
#
# The multipliers and block RAMs of each unit are placed on fixed sites, and the static placer
# pulls the logic of the unit towards them. Left to itself the placer scatters the 148
# multipliers over all three DSP rows, so every channelizer ends up spread across the die (see
# runs/pnr-full-4.md). DSP rows are at y = 10, 34 and 58, EBR rows at y = 22, 46, 70 and 82.
# The ADCs enter on the left between y = 26 and 65, ports 2, 3, 0 and 1 leave on the right from
# top to bottom.

import re

# unit: cell prefix, then (site type, row, first x, last x[, step]) ranges in order of use
#
# Routing was left with its last overused wires beside full block RAM rows, where the band 1
# history banks and the port 1 reassembly RAMs sat on every site (runs/pnr-full-9.md). Band 1
# therefore leaves x = 44 to 62 of row 70 free and takes more of row 82, and port 1 takes every
# other site from x = 62.
UNITS = [
    ("core.band[0].chan_unit.", [("MULT", 10, 0, 59), ("MULT", 34, 0, 45), ("EBR", 22, 0, 33)]),
    ("core.band[1].chan_unit.", [("MULT", 58, 0, 59), ("MULT", 34, 49, 92), ("EBR", 46, 0, 33)]),
    ("core.band[0].xform_unit.", [("MULT", 10, 62, 79), ("EBR", 22, 35, 84), ("EBR", 46, 35, 84)]),
    ("core.band[1].xform_unit.", [("MULT", 58, 62, 79), ("EBR", 70, 0, 43), ("EBR", 70, 63, 84), ("EBR", 82, 0, 61)]),
    ("core.port[2].", [("MULT", 10, 100, 119), ("EBR", 22, 87, 120)]),
    ("core.port[3].", [("MULT", 10, 82, 97), ("MULT", 34, 96, 97), ("EBR", 46, 87, 120)]),
    ("core.port[0].", [("MULT", 58, 100, 119), ("EBR", 70, 87, 120)]),
    ("core.port[1].", [("MULT", 58, 82, 97), ("MULT", 34, 100, 101), ("EBR", 82, 62, 121, 2)]),
]
CELL_TYPE = {"MULT": "MULT18X18D", "EBR": "DP16KD"}


# The two lanes of a filter tap share the reset of their operand register, so they are put
# side by side. A DSP block takes at most four reset signals.
def site_order(name):
    parts = re.split(r"(\d+)", re.sub(r"lane\[(\d+)\]", "lane", name))
    lane = re.search(r"lane\[(\d+)\]", name)
    return [int(part) if part.isdigit() else part for part in parts] + [int(lane.group(1)) if lane else 0]


def fail(message):
    raise RuntimeError("floorplan: " + message)


sites = {"MULT18X18D": {}, "DP16KD": {}}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in sites:
        loc = ctx.getBelLocation(bel)
        sites[kind][(loc.x, loc.y)] = bel

cells = {"MULT18X18D": [], "DP16KD": []}
for entry in ctx.cells:
    if entry.second.type in cells:
        cells[entry.second.type].append(entry.first)

# every multiplier and block RAM belongs to exactly one unit of the table
taken = set()
placed = []
for prefix, ranges in UNITS:
    for kind in ("MULT", "EBR"):
        cell_type = CELL_TYPE[kind]
        members = sorted((name for name in cells[cell_type] if name.startswith(prefix)), key=site_order)
        free = []
        for site_kind, row, first, last, *stride in ranges:
            if site_kind == kind:
                row_sites = [sites[cell_type][xy] for xy in sorted(sites[cell_type])
                             if xy[1] == row and first <= xy[0] <= last]
                free += row_sites[::stride[0] if stride else 1]
        if len(members) > len(free):
            fail(f"{prefix} has {len(members)} {cell_type} cells for {len(free)} sites")
        for name, bel in zip(members, free):
            if bel in taken:
                fail(f"site {bel} given to two units")
            taken.add(bel)
            ctx.bindBel(bel, ctx.cells[name], STRENGTH_USER)
            placed.append((name, bel))

for cell_type, names in cells.items():
    bound = {name for name, _ in placed}
    stray = [name for name in names if name not in bound]
    if stray:
        fail(f"{len(stray)} {cell_type} cells outside the table, first {stray[0]}")

# shared clock, enable and reset lines of a DSP block must still be legal
for name, bel in placed:
    if not ctx.isBelLocationValid(bel, True):
        fail(f"{name} is not legal at {bel}")

print(f"floorplan: {len(placed)} multipliers and block RAMs placed")
