# nextpnr --pre-route script: put the LPF clock constraints back on the global clock nets
#
# The placement run promotes each clock to a global net named $glbnet$<net> and moves the LPF
# constraint with it. A run that loads the written placement reads the LPF again, but the
# constraint then lands on the DCCA input only, so the global net would be timed at nextpnr's
# default of 12 MHz. Every DCCA that drives a clock pin must get its frequency here.

import re

LPF = "constr/das.lpf"
FREQUENCY = re.compile(r'^\s*FREQUENCY\s+(NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.IGNORECASE)
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "WCK", "SCLK", "ECLK", "CLKI"}

frequency = {}
with open(LPF) as stream:
    for line in stream:
        match = FREQUENCY.match(line)
        if match:
            frequency[match.group(2)] = float(match.group(3))
if not frequency:
    raise SystemExit(f"route_clocks: no FREQUENCY line in {LPF}")


def lookup(name):
    if name in frequency:
        return frequency[name]
    port = name.split("$")[0]
    if name.endswith("$TRELLIS_IO_IN") and port in frequency:
        return frequency[port]
    return None


constrained = 0
for name, cell in ctx.cells:
    if cell.type != "DCCA":
        continue
    source = cell.ports["CLKI"].net
    target = cell.ports["CLKO"].net
    if source is None or target is None:
        continue
    users = target.users
    loads = {str(users[index].port) for index in range(len(users))}
    if not loads & CLOCK_PINS:
        continue
    mhz = lookup(source.name)
    if mhz is None:
        raise SystemExit(f"route_clocks: global clock {target.name} has no FREQUENCY for {source.name} in {LPF}")
    ctx.addClock(target.name, mhz)
    constrained += 1
print(f"route_clocks: {constrained} global clock nets constrained")
