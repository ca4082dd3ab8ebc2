#!/usr/bin/env python3
"""Resource totals of a synthesized netlist against the device and the plan's budget."""
import json
import sys

DEVICE = {"LUT4": 83640, "FF": 83640, "EBR": 208, "MULT18": 156}
BUDGET = {"LUT4": 55400, "EBR": 134, "MULT18": 148}


def cell_counts(stat):
    design = stat.get("design")
    if design is None or "num_cells_by_type" not in design:
        sys.exit("utilization: no design section in the yosys stat report")
    return design["num_cells_by_type"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: utilization.py stat.json")
    with open(sys.argv[1]) as handle:
        cells = cell_counts(json.load(handle))

    luts = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 2 * cells.get("TRELLIS_DPR16X4", 0)
    used = {
        "LUT4": luts,
        "FF": cells.get("TRELLIS_FF", 0),
        "EBR": cells.get("DP16KD", 0) + cells.get("PDPW16KD", 0),
        "MULT18": cells.get("MULT18X18D", 0),
    }

    print("| Resource | Used | Plan budget | Device | Device use |")
    print("|---|---|---|---|---|")
    for name, count in used.items():
        budget = BUDGET.get(name)
        budget_text = f"{budget:,}" if budget else "-"
        print(f"| {name} | {count:,} | {budget_text} | {DEVICE[name]:,} | {100.0 * count / DEVICE[name]:.1f} % |")
    print()
    print("LUT4 counts logic LUTs, two per CCU2C carry cell and two per TRELLIS_DPR16X4 RAM.")
    print()
    print("| Cell type | Count |")
    print("|---|---|")
    for name in sorted(cells):
        print(f"| {name} | {cells[name]:,} |")


if __name__ == "__main__":
    main()
