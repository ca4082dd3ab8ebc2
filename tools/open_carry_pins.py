#!/usr/bin/env python3
"""Leave open the carry cell pins that nothing needs (synthesized JSON, in place)."""
import json
import os
import sys

# A constant input would be routed from the single LUT that drives nextpnr's constant net, and
# the hand-built adders tie about 8,000 ignored inputs to 0 (runs/pnr-full-5.md). An input that
# the 16-bit function ignores is also ignored by the carry logic, which reads INIT[3:0] with A
# and B, so the cell computes the same with the pin open.
PINS = "ABCD"

# nextpnr ends every chain whose last carry out is connected with a feed-out cell, even when the
# net has no load, and about 960 chains of the image end that way. The feed-out takes a slice of
# its own, so an unread carry out is left open as well.


def ignores(init, pin):
    return all(init[index] == init[index ^ (1 << pin)] for index in range(16))


def init_bits(value, name):
    if isinstance(value, int):
        value = format(value, "016b")
    if len(value) != 16 or set(value) - set("01"):
        sys.exit(f"open_carry_pins: cannot read INIT {value!r} of {name}")
    return [int(bit) for bit in reversed(value)]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: open_carry_pins.py design.json")
    path = sys.argv[1]
    design = json.load(open(path))
    opened = 0
    cells = 0
    carry_outs = 0
    for module in design["modules"].values():
        read = set()
        for port in module.get("ports", {}).values():
            if port["direction"] != "input":
                read.update(port["bits"])
        for cell in module.get("cells", {}).values():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port, "input") != "output":
                    read.update(bits)
        for name, cell in module.get("cells", {}).items():
            if cell["type"] != "CCU2C":
                continue
            cells += 1
            for half in "01":
                init = init_bits(cell["parameters"]["INIT" + half], name)
                for pin, letter in enumerate(PINS):
                    port = letter + half
                    bits = cell["connections"].get(port)
                    if bits is None or len(bits) != 1:
                        sys.exit(f"open_carry_pins: {name} has no single-bit port {port}")
                    if bits[0] in ("0", "1") and ignores(init, pin):
                        cell["connections"][port] = ["x"]
                        opened += 1
            carry_out = cell["connections"].get("COUT")
            if carry_out is None or len(carry_out) != 1:
                sys.exit(f"open_carry_pins: {name} has no single-bit port COUT")
            if isinstance(carry_out[0], int) and carry_out[0] not in read:
                cell["connections"]["COUT"] = ["x"]
                carry_outs += 1
    if cells == 0:
        sys.exit("open_carry_pins: no CCU2C cell in " + path)
    with open(path + ".part", "w") as stream:
        json.dump(design, stream)
    os.replace(path + ".part", path)
    print(f"open_carry_pins: {opened} constant inputs and {carry_outs} unread carry outputs opened "
          f"on {cells} carry cells")


if __name__ == "__main__":
    main()
