#!/usr/bin/env python3
"""Checks the lines of a source marked "// count N" against their counts in a Verilator lcov file."""
import argparse
import os
import re
import sys

from coverage_report import read_info


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("source")
    parser.add_argument("--root", default=os.getcwd())
    args = parser.parse_args()

    counts = read_info(args.info, args.root).get(os.path.normpath(args.source), {})
    failed = checked = 0
    with open(args.source) as source:
        for number, line in enumerate(source, 1):
            marker = re.search(r"//\s*count (\d+)\s*$", line)
            if marker:
                checked += 1
                expected = int(marker.group(1))
                got = counts.get(number)
                state = "ok" if got == expected else "FAIL"
                failed += state == "FAIL"
                print(f"{state} {args.source}:{number}: count {got}, expected {expected}: {line.strip()}")
    for number in sorted(counts):
        print(f"{args.source}:{number}: {counts[number]}")
    if not checked:
        sys.exit(f"check_counts: no marked line in {args.source}")
    print(f"{checked} marked lines, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
