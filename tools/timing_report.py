#!/usr/bin/env python3
"""Summary of a nextpnr run: utilization, Fmax per clock, hold result and the worst paths."""
import json
import re
import sys

FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
LPF_LINE = re.compile(r'^\s*FREQUENCY\s+(?:NET|PORT)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ', re.IGNORECASE | re.MULTILINE)


def lpf_target(frequencies, clock):
    """The LPF frequency of a clock as nextpnr names it after global promotion."""
    name = clock.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")
    return frequencies.get(name)
UTIL_KEYS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "TRELLIS_IO",
             "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "ECLKBRIDGECS", "DELAYF", "IDDRX2F", "ODDRX2F", "DCCA"]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: timing_report.py report.json nextpnr.log constraints.lpf")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)
    with open(sys.argv[2]) as handle:
        log = handle.read()

    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            sys.exit(f"timing_report: section '{key}' missing from {sys.argv[1]}")

    # the last report in the log is the one after routing
    final = {}
    for clock, achieved, verdict, target in FMAX_LINE.findall(log):
        final[clock] = (float(achieved), verdict, float(target))
    if not final:
        sys.exit("timing_report: no Fmax lines in the log")
    holds = [int(count) for count in HOLD_LINE.findall(log)]

    # a clock timed at another frequency than its LPF line makes the whole report meaningless
    with open(sys.argv[3]) as handle:
        frequencies = {name: float(mhz) for name, mhz in LPF_LINE.findall(handle.read())}
    wrong = []
    for clock, (achieved, verdict, target) in sorted(final.items()):
        expected = lpf_target(frequencies, clock)
        if expected is None or abs(expected - target) > 0.01:
            wrong.append(f"{clock} timed at {target:.2f} MHz, LPF {expected}")
    if wrong:
        sys.exit("timing_report: " + "; ".join(wrong))

    print("| Clock | Achieved MHz | Target MHz | Result |")
    print("|---|---|---|---|")
    for clock in sorted(final):
        achieved, verdict, target = final[clock]
        print(f"| {clock} | {achieved:.2f} | {target:.2f} | {verdict} |")
    print()
    if holds:
        print(f"Hold: {holds[-1]} violations in the last timing report of the log.")
    else:
        print("Hold: the log reports no hold violation (nextpnr prints the count only when it is non-zero).")
    print()

    print("| Resource | Used | Available |")
    print("|---|---|---|")
    for key in UTIL_KEYS:
        if key in report["utilization"]:
            entry = report["utilization"][key]
            print(f"| {key} | {entry['used']:,} | {entry['available']:,} |")
    print()

    print("| From | To | Delay ns | Logic levels |")
    print("|---|---|---|---|")
    for path in report["critical_paths"]:
        delay = sum(step["delay"] for step in path["path"])
        levels = sum(1 for step in path["path"] if step["type"] == "logic")
        print(f"| {path['from']} | {path['to']} | {delay:.2f} | {levels} |")
        if path["path"]:
            first = path["path"][0]["from"]["cell"]
            last = path["path"][-1]["to"]["cell"]
            print(f"|  start {first} | end {last} | | |")


if __name__ == "__main__":
    main()
