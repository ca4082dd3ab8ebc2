#!/usr/bin/env python3
"""Fails unless every unit of the core clock takes its reset from a flip-flop of its own."""
import json
import sys

# instance and reset port of every unit that takes a copy of the core or datapath reset
UNITS = [("host", "rst"), ("links", "rst"), ("capture0", "core_rst"), ("capture1", "core_rst"),
         ("core.timer", "rst")]
UNITS += [(f"core.band[{b}].{unit}", "rst") for b in range(2) for unit in ("chan_unit", "xform_unit")]
UNITS += [(f"core.port[{p}].{unit}", "rst") for p in range(4) for unit in ("reasm_unit", "framer_unit")]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_reset_tree.py das_top.json")
    with open(sys.argv[1]) as handle:
        module = json.load(handle)["modules"]["das_top"]

    drivers = {}
    loads = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if directions.get(port) == "output":
                    drivers[bit] = (name, cell, port)
                else:
                    loads.setdefault(bit, []).append(name)

    faults = []
    owner = {}
    for instance, port in UNITS:
        net = module["netnames"].get(f"{instance}.{port}")
        if net is None:
            faults.append(f"{instance}: no net {port} in the netlist")
            continue
        bit = net["bits"][0]
        name, cell, pin = drivers.get(bit, ("nothing", {}, ""))
        parameters = cell.get("parameters", {})
        if cell.get("type") != "TRELLIS_FF" or pin != "Q" or parameters.get("SRMODE") != "ASYNC":
            faults.append(f"{instance}: {port} is driven by {name}, not by an asynchronously preset flop")
            continue
        if name in owner:
            faults.append(f"{instance}: shares its reset flop {name} with {owner[name]}")
        owner[name] = instance
        print(f"{instance:28s} {name:40s} {len(loads.get(bit, [])):6,d} loads")

    for fault in faults:
        print(fault)
    if faults:
        sys.exit(1)
    print(f"every unit has its own reset flop ({len(UNITS)} units checked)")


if __name__ == "__main__":
    main()
