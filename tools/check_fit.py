#!/usr/bin/env python3
"""Fails when the packed design needs more of any resource than the device has."""
import re
import sys

LINE = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_fit.py nextpnr.log")
    with open(sys.argv[1]) as handle:
        rows = [LINE.match(line) for line in handle]
    rows = [row for row in rows if row]
    if not rows:
        sys.exit(f"check_fit: no utilization lines in {sys.argv[1]}")

    # the last report of each resource is the packed one
    usage = {}
    for row in rows:
        usage[row.group(1)] = (int(row.group(2)), int(row.group(3)))
    over = [(name, used, available) for name, (used, available) in sorted(usage.items())
            if used > available]
    for name, used, available in over:
        print(f"{name}: {used:,} of {available:,} ({100.0 * used / available:.0f} %)")
    if over:
        sys.exit(1)
    print(f"every resource fits ({len(usage)} types checked)")


if __name__ == "__main__":
    main()
