#!/usr/bin/env python3
"""Flip-flops, logic cells and input nets of the one-cycle fan-in of named registers in a yosys netlist."""
import argparse
import collections
import json
import re
import sys

# input ports through which a cell's output follows in the same cycle
COMBINATIONAL = {
    "LUT4": ["A", "B", "C", "D"],
    "CCU2C": ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
    "PFUMX": ["ALUT", "BLUT", "C0"],
    "L6MUX21": ["D0", "D1", "SD"],
}
# a LUT RAM reads asynchronously, so only its read address is in the cone
RAM_READ = {"TRELLIS_DPR16X4": ["RAD"]}
FF_INPUTS = ["DI", "CE", "LSR"]
RAM_WRITE = ["DI", "WAD", "WRE"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="yosys JSON netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--registers", required=True,
                        help="regular expression on the net names of the flip-flop outputs")
    parser.add_argument("--rams", default="",
                        help="regular expression on the names of LUT RAM cells whose write side is counted")
    args = parser.parse_args()

    with open(args.netlist) as stream:
        module = json.load(stream)["modules"].get(args.top)
    if module is None:
        sys.exit(f"register_cone: no module {args.top} in {args.netlist}")
    cells = module["cells"]

    names = collections.defaultdict(list)
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names[bit].append(name)

    driver = {}
    for name, cell in cells.items():
        for port, direction in cell["port_directions"].items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    driver[bit] = (name, port)

    register = re.compile(args.registers)
    ram = re.compile(args.rams) if args.rams else None
    flops = [n for n, c in cells.items() if c["type"] == "TRELLIS_FF"
             and any(register.match(x) for b in c["connections"]["Q"] for x in names[b])]
    rams = [n for n, c in cells.items() if ram and c["type"] == "TRELLIS_DPR16X4" and ram.match(n)]
    if not flops and not rams:
        sys.exit("register_cone: no flip-flop or LUT RAM matches")

    # walk back from every register input through the logic of the same cycle
    cone, boundary, pins = set(), set(), 0
    todo = [b for f in flops for p in FF_INPUTS for b in cells[f]["connections"].get(p, [])]
    todo += [b for r in rams for p in RAM_WRITE for b in cells[r]["connections"].get(p, [])]
    seen = set()
    while todo:
        bit = todo.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        source = driver.get(bit)
        kind = cells[source[0]]["type"] if source else None
        inputs = COMBINATIONAL.get(kind) or (RAM_READ.get(kind) if source and source[1] == "DO" else None)
        if not inputs:
            boundary.add(bit)
            continue
        cone.add(source[0])
        for port in inputs:
            todo.extend(cells[source[0]]["connections"].get(port, []))

    for name in cone:
        cell = cells[name]
        ports = COMBINATIONAL.get(cell["type"]) or RAM_READ[cell["type"]]
        pins += sum(1 for p in ports for b in cell["connections"].get(p, []) if not isinstance(b, str))

    kinds = collections.Counter(cells[n]["type"] for n in cone | set(rams))
    print(f"flip-flops {len(flops)}")
    for kind, count in sorted(kinds.items()):
        print(f"{kind} {count}")
    print(f"input nets from outside the cone {len(boundary)}")
    print(f"input pins of the cone's logic {pins}")


if __name__ == "__main__":
    main()
