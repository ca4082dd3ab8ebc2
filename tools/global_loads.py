#!/usr/bin/env python3
"""Keep the logic inputs of a reset sent on a primary clock line off that line (synthesized JSON, in place)."""
import json
import os
import sys

# nextpnr routes every load of a DCCA output from the global line. A LUT input reached that way
# takes a local wire of its tile, and a neighbouring connection then found no path at all
# (router2 stopped on the first iteration). The DCCA is a buffer with CE tied high, so a load
# moved to the DCCA input sees the same signal, in general routing.
GLOBAL_PORTS = {
    "TRELLIS_FF": {"LSR", "CE", "CLK"},
    "DP16KD": {"RSTA", "RSTB", "CLKA", "CLKB"},
    "MULT18X18D": {"RST0", "RST1", "RST2", "RST3", "CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"RST0", "RST1", "RST2", "RST3", "CLK0", "CLK1", "CLK2", "CLK3"},
    "ODDRX2F": {"RST", "SCLK"},
    "IDDRX2F": {"RST", "SCLK"},
}


def fabric_driven(module, bit):
    for cell in module["cells"].values():
        if cell["type"] in ("TRELLIS_FF", "LUT4"):
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output" and bit in bits:
                    return True
    return False


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: global_loads.py design.json")
    path = sys.argv[1]
    design = json.load(open(path))
    buffers = 0
    moved = 0
    for module in design["modules"].values():
        cells = module.get("cells", {})
        for name, cell in list(cells.items()):
            if cell["type"] != "DCCA":
                continue
            source = cell["connections"].get("CLKI", [None])[0]
            line = cell["connections"].get("CLKO", [None])[0]
            enable = cell["connections"].get("CE", [None])[0]
            if not isinstance(source, int) or not isinstance(line, int):
                sys.exit(f"global_loads: {name} has no single-bit CLKI and CLKO")
            if not fabric_driven(module, source):
                continue
            if enable != "1":
                sys.exit(f"global_loads: {name} drives logic but its CE is not tied high")
            buffers += 1
            for user_name, user in cells.items():
                if user is cell:
                    continue
                keep = GLOBAL_PORTS.get(user["type"], set())
                for port, bits in user["connections"].items():
                    if user["port_directions"].get(port) != "input" or port in keep:
                        continue
                    if line in bits:
                        user["connections"][port] = [source if bit == line else bit for bit in bits]
                        moved += bits.count(line)
    if buffers == 0:
        sys.exit("global_loads: no DCCA driven from the fabric in " + path)
    with open(path + ".part", "w") as stream:
        json.dump(design, stream)
    os.replace(path + ".part", path)
    print(f"global_loads: {moved} logic inputs moved off {buffers} reset lines")


if __name__ == "__main__":
    main()
