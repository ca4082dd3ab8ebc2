#!/usr/bin/env python3
"""Longest paths of one clock in a placed design that is not yet routed, from tile distances.

The delays are placement estimates for ranking paths, not sign-off figures.
"""
import argparse
import json
import re
import sys
import threading

sys.setrecursionlimit(1000000)

# ECP5 estimate per tile step at speed grade 8, in ns (120 - 22 x speed index, in ps)
STEP = 0.076
BEL = re.compile(r"X(\d+)/Y(\d+)/")

# cell delays in ns, rounded from the speed 8 timing database
LUT = 0.25
CARRY = 0.08
LUTRAM_READ = 0.45
FF_CLOCK_TO_Q = 0.45
EBR_CLOCK_TO_OUT = 3.5
EBR_REG_CLOCK_TO_OUT = 0.9
MULT_REG_CLOCK_TO_OUT = 1.2
SETUP = 0.15


def net_delay(source, sink, carry=False):
    # the carry chain runs on its own wires
    if carry:
        return 0.0
    dx = abs(source[0] - sink[0])
    dy = abs(source[1] - sink[1])
    return STEP * (3 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5)))


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    for module in design["modules"].values():
        if module.get("attributes", {}).get("top"):
            return module
    sys.exit(f"placed_paths: no top module in {path}")


def cell_arcs(cell):
    """(input, output, delay) arcs through a cell, start outputs and endpoint inputs."""
    kind = cell["type"]
    params = cell.get("parameters", {})
    arcs, starts, ends = [], {}, set()
    if kind == "TRELLIS_COMB":
        mode = params.get("MODE", "LOGIC")
        if mode == "CCU2":
            for pin in "ABCD":
                arcs += [(pin, "F", LUT), (pin, "FCO", LUT + CARRY)]
            arcs += [("FCI", "FCO", CARRY), ("FCI", "F", LUT)]
        elif mode == "DPRAM":
            for pin in "ABCD":
                arcs.append((pin, "F", LUTRAM_READ))
            ends |= {"WAD0", "WAD1", "WAD2", "WAD3", "WD", "WRE"}
        else:
            for pin in "ABCD":
                arcs.append((pin, "F", LUT))
        arcs += [("M", "OFX", LUT), ("FXA", "OFX", LUT), ("FXB", "OFX", LUT), ("F", "OFX", LUT)]
    elif kind == "TRELLIS_RAMW":
        for pin in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"):
            arcs += [(pin, out, 0.05) for out in ("WADO0", "WADO1", "WADO2", "WADO3",
                                                  "WDO0", "WDO1", "WDO2", "WDO3")]
    elif kind == "TRELLIS_FF":
        starts["Q"] = FF_CLOCK_TO_Q
        ends |= {"M", "DI", "CE", "LSR"}
    elif kind == "DP16KD":
        registered = params.get("REGMODE_A", "NOREG") == "OUTREG"
        for port in cell["connections"]:
            if port.startswith("DO"):
                starts[port] = EBR_REG_CLOCK_TO_OUT if registered else EBR_CLOCK_TO_OUT
            elif not port.startswith("CLK"):
                ends.add(port)
    elif kind == "MULT18X18D":
        for port in cell["connections"]:
            if port.startswith("P"):
                starts[port] = MULT_REG_CLOCK_TO_OUT
            elif port[0] in "AB" and port[1:].isdigit():
                ends.add(port)
    else:
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                starts[port] = 0.0
            else:
                ends.add(port)
    return arcs, starts, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("--clock", default="$glbnet$core_clk")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--exclude", help="cells whose outputs start no path (regular expression)")
    args = parser.parse_args()
    module = load(args.placed)
    cells = module["cells"]
    names = {}
    for name, net in module.get("netnames", {}).items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name)

    location, clocked = {}, set()
    for name, cell in cells.items():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if not match:
            sys.exit(f"placed_paths: cell {name} is not placed")
        location[name] = (int(match.group(1)), int(match.group(2)))
        clock_nets = [(cell["connections"].get(pin) or [None])[0] for pin in ("CLK", "CLKA", "CLKB", "CLK0", "WCK")]
        if any(bit is not None and names.get(bit) == args.clock for bit in clock_nets):
            clocked.add(name)
    if not clocked:
        sys.exit(f"placed_paths: no cell on clock {args.clock}")

    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, port)

    for name, cell in cells.items():
        cell["_arcs"], cell["_starts"], cell["_ends"] = cell_arcs(cell)
    pin_of = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if bits and isinstance(bits[0], int):
                pin_of[(name, port)] = bits[0]

    # longest arrival at each output pin, memoized over the combinational graph
    arrival, came_from = {}, {}

    def source_of(cell_name, port):
        bit = pin_of.get((cell_name, port))
        if bit is None or names.get(bit, "").startswith("$glbnet$"):
            return None
        return drivers.get(bit)

    def arrive(key):
        if key in arrival:
            return arrival[key]
        cell_name, port = key
        cell = cells[cell_name]
        if port in cell["_starts"] and cell["type"] in ("TRELLIS_FF", "DP16KD", "MULT18X18D"):
            excluded = args.exclude and re.search(args.exclude, cell_name)
            arrival[key] = cell["_starts"][port] if cell_name in clocked and not excluded else None
            came_from[key] = None
            return arrival[key]
        arrival[key] = None
        best, best_input = None, None
        for source, target, delay in cell["_arcs"]:
            if target != port:
                continue
            driver = source_of(cell_name, source)
            if driver is None:
                continue
            upstream = arrive(driver)
            if upstream is None:
                continue
            candidate = upstream + net_delay(location[driver[0]], location[cell_name], driver[1] == "FCO") + delay
            if best is None or candidate > best:
                best, best_input = candidate, source
        arrival[key] = best
        came_from[key] = (cell_name, best_input) if best_input else None
        return best

    endpoints = []
    for name in clocked:
        for port in cells[name]["_ends"]:
            driver = source_of(name, port)
            if driver is None:
                continue
            upstream = arrive(driver)
            if upstream is not None:
                total = upstream + net_delay(location[driver[0]], location[name]) + SETUP
                endpoints.append((total, name, port, driver))

    endpoints.sort(reverse=True)
    seen = set()
    shown = 0
    print(f"Clock {args.clock}: {len(clocked)} clocked cells, {len(endpoints)} endpoints")
    for total, name, port, driver in endpoints:
        if name in seen:
            continue
        seen.add(name)
        hops = [((name, port), driver)]
        key = came_from.get(driver)
        while key is not None:
            upstream = source_of(*key)
            hops.append((key, upstream))
            key = came_from.get(upstream)
        hops.reverse()
        outside = sum(1 for hop in hops if hop[1][1] != "FCO")
        print(f"\n{total:.2f} ns ({1000 / total:.1f} MHz), {outside} connections outside carry chains")
        for (sink_cell, sink_port), (source_cell, source_port) in hops:
            if source_port == "FCO" and sink_port == "FCI":
                continue
            sx, sy = location[source_cell]
            tx, ty = location[sink_cell]
            print(f"  {arrival[(source_cell, source_port)]:6.2f}  {source_cell}.{source_port} ({sx},{sy})"
                  f" -> {sink_cell}.{sink_port} ({tx},{ty})")
        shown += 1
        if shown == args.paths:
            break


def run(outcome):
    try:
        main()
    except SystemExit as stop:
        outcome.append(stop.code)
    except BaseException:
        outcome.append(1)
        raise


if __name__ == "__main__":
    # the memoized walk recurses along every carry chain, deeper than the default stack allows
    threading.stack_size(1 << 28)
    outcome = []
    worker = threading.Thread(target=run, args=(outcome,))
    worker.start()
    worker.join()
    sys.exit(outcome[0] if outcome else 0)
