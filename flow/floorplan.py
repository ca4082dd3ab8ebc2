# Floorplan of the image, run by nextpnr-ecp5 --pre-place.
#
# Units follow the data flow from left to right: ADC capture at the left edge, the channelizers,
# the transform units, the reassembly units and the framers at the right edge, with band 0 above
# band 1. Each unit's multipliers and block RAMs are bound to fixed sites in that order, and the
# static placer pulls the rest of the unit towards them. DSP rows are at y = 10, 34 and 58, EBR
# rows at y = 22, 46, 70 and 82, logic columns run from x = 1 to 125, and sites at x <= 64 are
# 28 per row.
#
# The multipliers are 152 of 156, so the reassembly units of ports 3 and 1 take what the DSP rows
# leave: port 3 on rows 10 and 34, port 1 on row 34 with its block RAMs on row 70. Left to itself
# the placer scatters the multipliers over all three DSP rows (runs/pnr-full-4.md).
#
# The transform units' multipliers and block RAMs are left to the placer. Bound to rows 10, 22
# and 46 (band 0) and 58, 70 and 82 (band 1), their history banks spread over 50 columns and the
# bank outputs met at the edge filter in the most congested tiles of the die. In a trial image at
# 71.7 % of the logic cells router2 left about 850 overused wires with them free and about 5,800
# with them bound (runs/pnr-full-13.md).
#
# Regions for each unit's logic were tried with the region table below (runs/pnr-full-11.md).
# The static placer did not finish strict legalisation in 11 minutes and HeAP found no legal
# site for a carry cell, so the regions are checked and drawn but not handed to the placer.
import re

# unit: cell prefix, hard block ranges (site type, row, first x, last x), region x0, y0, x1, y1
UNITS = [
    ("capture0.", [], (1, 2, 14, 47)),
    ("capture1.", [], (1, 48, 14, 94)),
    ("core.band[0].chan_unit.", [("MULT", 10, 1, 63), ("MULT", 34, 1, 41), ("EBR", 22, 1, 33)],
     (1, 1, 66, 44)),
    ("core.band[1].chan_unit.", [("MULT", 58, 1, 74), ("MULT", 34, 44, 63), ("MULT", 34, 78, 83),
                                 ("EBR", 70, 1, 33)],
     (1, 30, 86, 76)),
    ("core.monitor0.", [("MULT", 34, 69, 70), ("EBR", 46, 71, 80)], (60, 26, 90, 52)),
    ("core.monitor1.", [("MULT", 34, 73, 74), ("EBR", 82, 71, 80)], (60, 30, 90, 90)),
    ("core.band[0].xform_unit.", [], (18, 1, 96, 52)),
    ("core.band[1].xform_unit.", [], (18, 44, 96, 95)),
    ("core.port[2].reasm_unit.", [("MULT", 10, 87, 106), ("EBR", 22, 87, 114)], (84, 1, 125, 30)),
    ("core.port[3].reasm_unit.", [("MULT", 10, 109, 119), ("MULT", 34, 87, 92), ("EBR", 46, 87, 120)],
     (84, 1, 125, 54)),
    ("core.port[0].reasm_unit.", [("MULT", 58, 96, 115), ("EBR", 82, 87, 120)], (84, 50, 125, 95)),
    ("core.port[1].reasm_unit.", [("MULT", 34, 96, 119), ("EBR", 70, 87, 120)], (84, 30, 125, 78)),
    ("core.port[2].framer_unit.", [], (100, 1, 125, 30)),
    ("core.port[3].framer_unit.", [], (100, 20, 125, 54)),
    ("core.port[0].framer_unit.", [], (100, 50, 125, 80)),
    ("core.port[1].framer_unit.", [], (100, 70, 125, 95)),
    ("core.plan_allocator.", [], (84, 30, 125, 70)),
    ("snapshot_unit.", [("EBR", 22, 116, 120)], (96, 1, 125, 30)),
]
FREE = ("core.band[0].xform_unit.", "core.band[1].xform_unit.")
CELL_TYPE = {"MULT": "MULT18X18D", "EBR": "DP16KD"}
LOGIC_TYPES = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}
# a region must offer this many logic sites per logic cell of its unit
MIN_ROOM = 1.5


# The two lanes of a filter tap share the reset of their operand register, so they are put
# side by side. A DSP block takes at most four reset signals.
def site_order(name):
    parts = re.split(r"(\d+)", re.sub(r"lane\[(\d+)\]", "lane", name))
    lane = re.search(r"lane\[(\d+)\]", name)
    return [int(part) if part.isdigit() else part for part in parts] + [int(lane.group(1)) if lane else 0]


def fail(message):
    raise RuntimeError("floorplan: " + message)


sites = {"MULT18X18D": {}, "DP16KD": {}}
logic_sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    loc = ctx.getBelLocation(bel)
    if kind in sites:
        sites[kind][(loc.x, loc.y)] = bel
    elif kind == "TRELLIS_COMB":
        logic_sites[(loc.x, loc.y)] = logic_sites.get((loc.x, loc.y), 0) + 1

cells = {"MULT18X18D": [], "DP16KD": []}
logic = {}
for entry in ctx.cells:
    kind = entry.second.type
    if kind in cells:
        cells[kind].append(entry.first)
    elif kind in LOGIC_TYPES:
        logic[entry.first] = kind

# hard blocks: every multiplier and block RAM belongs to exactly one unit of the table
taken = set()
placed = []
for prefix, ranges, _ in UNITS:
    if prefix in FREE:
        continue
    for kind in ("MULT", "EBR"):
        cell_type = CELL_TYPE[kind]
        members = sorted((name for name in cells[cell_type] if name.startswith(prefix)), key=site_order)
        free = []
        for site_kind, row, first, last in ranges:
            if site_kind == kind:
                free += [sites[cell_type][xy] for xy in sorted(sites[cell_type])
                         if xy[1] == row and first <= xy[0] <= last]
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
    stray = [name for name in names if name not in bound and not name.startswith(FREE)]
    if stray:
        fail(f"{len(stray)} {cell_type} cells outside the table, first {stray[0]}")

# shared clock, enable and reset lines of a DSP block must still be legal
for name, bel in placed:
    if not ctx.isBelLocationValid(bel, True):
        fail(f"{name} is not legal at {bel}")

# Each unit's region must hold its hard blocks and room for its logic. The cells are not
# constrained to it (see the top of this file).
for prefix, ranges, (x0, y0, x1, y1) in UNITS:
    members = [name for name in logic if name.startswith(prefix)]
    if not members:
        fail(f"no logic cells start with {prefix}")
    for name, bel in placed:
        if name.startswith(prefix):
            loc = ctx.getBelLocation(bel)
            if not (x0 <= loc.x <= x1 and y0 <= loc.y <= y1):
                fail(f"{name} at {loc.x}, {loc.y} lies outside its region")
    room = sum(n for (x, y), n in logic_sites.items() if x0 <= x <= x1 and y0 <= y <= y1)
    combs = sum(1 for name in members if logic[name] == "TRELLIS_COMB")
    if room < MIN_ROOM * combs:
        fail(f"{prefix} has {combs} logic cells in a region of {room} sites")
    print(f"floorplan: {prefix} {len(members)} cells, region {x0},{y0} to {x1},{y1} with {room} sites for {combs} logic cells")

print(f"floorplan: {len(placed)} multipliers and block RAMs placed")
