#!/usr/bin/env python3
"""Line coverage per RTL file from a Verilator lcov file, against a target."""
import argparse
import os
import re
import sys


def read_info(path, root):
    files = {}
    current = None
    with open(path) as info:
        for number, line in enumerate(info, 1):
            line = line.strip()
            if line.startswith("SF:"):
                name = os.path.normpath(line[3:])
                if os.path.isabs(name):
                    name = os.path.relpath(name, root)
                current = files.setdefault(name, {})
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                if current is None or len(fields) < 2:
                    sys.exit(f"{path}:{number}: DA line outside a file record")
                lineno, count = int(fields[0]), int(fields[1])
                current[lineno] = current.get(lineno, 0) + count
            elif line in ("end_of_record", "TN:verilator_coverage") or line.startswith(("BRDA:", "BRF:", "BRH:", "TN:")):
                pass
            elif line:
                sys.exit(f"{path}:{number}: unexpected line: {line}")
    return files


def has_statements(path):
    """Packages and modules of continuous assignments and instances carry no line points. Verilator
    5.046 also gives none to the functions of some packages (chan_math), although they run."""
    with open(path) as source:
        text = re.sub(r"//.*", "", source.read())
    return re.search(r"\b(always|always_ff|always_comb|always_latch|initial|final)\b", text) is not None


def excluded_regions(path):
    """Regions between verilator coverage_off and coverage_on, with the lines in them that hold code."""
    regions = []
    start = None
    code = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if "verilator coverage_off" in text:
                if start is not None:
                    sys.exit(f"{path}:{number}: coverage_off inside an excluded region")
                start, code = number, 0
            elif "verilator coverage_on" in text:
                if start is None:
                    sys.exit(f"{path}:{number}: coverage_on without coverage_off")
                regions.append((start, number, code))
                start = None
            elif start is not None and text and not text.startswith(("//", "/*")):
                code += 1
    if start is not None:
        sys.exit(f"{path}:{start}: coverage_off without coverage_on")
    return regions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("--root", default=os.getcwd())
    args = parser.parse_args()

    files = read_info(args.info, args.root)
    if not files:
        sys.exit(f"{args.info}: no coverage data")
    with open(args.sources) as listing:
        sources = [line.strip() for line in listing if line.strip()]

    rows = []
    missing = []
    skipped = []
    total_lines = total_hit = 0
    for source in sources:
        counts = files.get(os.path.normpath(source))
        if not counts:
            if has_statements(source):
                missing.append(source)
            else:
                skipped.append(source)
            continue
        hit = sum(1 for count in counts.values() if count > 0)
        rows.append((source, hit, len(counts)))
        total_lines += len(counts)
        total_hit += hit

    print("| File | Lines hit | Lines | Coverage |")
    print("|---|---:|---:|---:|")
    for source, hit, lines in rows:
        print(f"| {source} | {hit} | {lines} | {100.0 * hit / lines:.1f} % |")
    for source in missing:
        print(f"| {source} | not run | | |")
    total = 100.0 * total_hit / total_lines if total_lines else 0.0
    print(f"| total of the files run | {total_hit} | {total_lines} | {total:.1f} % |")
    print()

    # Excluded regions carry no line points at all, so the figure above cannot show them. They
    # are listed with their lines of code, and the figure is repeated with those lines as not hit.
    excluded = [(source, region) for source in sources for region in excluded_regions(source)]
    excluded_lines = sum(region[2] for _, region in excluded)
    for source, (first, last, code) in excluded:
        print(f"excluded in {source}: {first}-{last}, {code} lines of code")
    if excluded:
        counted = 100.0 * total_hit / (total_lines + excluded_lines)
        print(f"excluded from the figure: {excluded_lines} lines of code in {len(excluded)} regions; "
              f"counted as not hit they would give {counted:.1f} % ({total_hit} of {total_lines + excluded_lines})")
        print()

    # lines without a count, joined where no line point lies between them
    for source, hit, lines in rows:
        if hit == lines:
            continue
        counts = files[os.path.normpath(source)]
        runs = []
        for line in sorted(counts):
            if counts[line]:
                continue
            if runs and all(between not in counts for between in range(runs[-1][1] + 1, line)):
                runs[-1][1] = line
            else:
                runs.append([line, line])
        text = ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in runs)
        print(f"not hit in {source}: {text}")
    print()
    print(f"target {args.target:.0f} %, figure {total:.1f} % ({total_hit} of {total_lines} lines) with {excluded_lines} "
          f"lines excluded, {len(missing)} of {len(rows) + len(missing)} RTL files not run")
    print(f"no line points and no always or initial block, so not counted: {', '.join(skipped)}")

    if missing or total < args.target:
        print("coverage below target")
        return 1
    print("coverage target met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
