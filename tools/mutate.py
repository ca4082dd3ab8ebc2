#!/usr/bin/env python3
"""Planted faults: draw rows into tests/mutations.tsv, then check that the tests catch each one.

draw  appends rows. Lines are drawn at random (seeded) from the design, constraint and flow
      files, and each row's fault is picked from the fixed operator list below. Rows are never
      removed or rewritten by this script.
run   copies the tracked files into build/mutants/<id>, plants the row's fault at the line that
      matches its anchor (the same text, or the closest line of the same file when it has been
      rewritten), builds the copy with the build step of the row's check, runs the check on it
      and compares the outcome with the row's status.
"""
import argparse
import concurrent.futures
import difflib
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutations.tsv"
COLUMNS = ["id", "file", "anchor", "operator", "occurrence", "check", "status", "reason"]

# Status of a row and the outcome that it expects. A fault that does not build, or that leaves
# the logic unchanged, stays in the table with its reason and does not count as caught.
EXPECTED = {"drawn": "caught", "does-not-build": "does not build", "equivalent": "survived"}

# at least this many rows must be caught by a check that ran, one of them in constraints or flow
MIN_CAUGHT = 3
CONSTRAINT_AREAS = ("constr/", "flow/")

# fixed operator list: name -> (pattern, replacement function)
OPERATORS = {
    "equal-to-unequal": (re.compile(r"(?<![=!<>])==(?!=)"), lambda m: "!="),
    "unequal-to-equal": (re.compile(r"!=(?!=)"), lambda m: "=="),
    "less-to-greater-equal": (re.compile(r"(?<![<=!])<(?![<=])"), lambda m: ">="),
    "greater-to-less-equal": (re.compile(r"(?<![>=-])>(?![>=])"), lambda m: "<="),
    "plus-to-minus": (re.compile(r"(?<=[\w\])] )\+(?= [\w(\[])"), lambda m: "-"),
    "minus-to-plus": (re.compile(r"(?<=[\w\])] )-(?= [\w(\[])"), lambda m: "+"),
    "constant-plus-one": (re.compile(r"(?<![\w'.])(\d+)(?![\w'.])"), lambda m: str(int(m.group(1)) + 1)),
    "bit-flip": (re.compile(r"1'b([01])"), lambda m: "1'b" + ("1" if m.group(1) == "0" else "0")),
    "lpf-io-type": (re.compile(r"IO_TYPE=LVDS\b"), lambda m: "IO_TYPE=LVCMOS25"),
    "lpf-frequency": (re.compile(r"FREQUENCY (PORT|NET) (\S+) ([0-9.]+) (MHZ|MHz)"),
                      lambda m: f"FREQUENCY {m.group(1)} {m.group(2)} {float(m.group(3)) / 2:g} {m.group(4)}"),
}

DESIGN_OPERATORS = ["equal-to-unequal", "unequal-to-equal", "less-to-greater-equal",
                    "greater-to-less-equal", "plus-to-minus", "minus-to-plus",
                    "constant-plus-one", "bit-flip"]
CONSTRAINT_OPERATORS = ["lpf-io-type", "lpf-frequency"]

# the check that must catch a fault in each area
CHECKS = [
    ("rtl/chan/", "test-chan"),
    ("rtl/xfc/", "test-xfs"),
    ("rtl/xfs/", "test-xfs"),
    ("rtl/reasm/", "test-reasm"),
    ("rtl/framer/", "test-framer"),
    ("rtl/timing/", "test-timing"),
    ("rtl/io/", "test-io"),
    ("constr/", "check-lpf"),
]

# Build step of each check, a target of tools/mutate.mk. test-io builds inside its script, so
# it has none and no row may name it.
BUILD_STEPS = {
    "test-chan": "build-test-chan",
    "test-xfs": "build-test-xfs",
    "test-reasm": "build-test-reasm",
    "test-framer": "build-test-framer",
    "test-timing": "build-test-timing",
    "check-lpf": "build-check-lpf",
}


def read_table(path):
    if not os.path.exists(path):
        return []
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            sys.exit(f"mutate: unexpected header in {path}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"mutate: {path}:{number} has {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            if row["status"] not in EXPECTED:
                sys.exit(f"mutate: {path}:{number}: unknown status {row['status']}")
            if row["status"] != "drawn" and row["reason"] in ("", "-"):
                sys.exit(f"mutate: {path}:{number}: a row marked {row['status']} needs its reason")
            rows.append(row)
    return rows


def write_rows(path, rows):
    exists = os.path.exists(path)
    with open(path, "a") as handle:
        if not exists:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")


def check_for(path):
    for prefix, check in CHECKS:
        if path.startswith(prefix):
            return check
    return None


def is_code(line):
    text = line.strip()
    return bool(text) and not text.startswith("//") and not text.startswith("#")


def candidates(path, operators):
    found = []
    with open(path) as handle:
        for line in handle:
            if not is_code(line):
                continue
            code = line.split("//")[0]
            for name in operators:
                count = len(OPERATORS[name][0].findall(code))
                for occurrence in range(count):
                    found.append((line.rstrip("\n"), name, occurrence))
    return found


def draw(args):
    rows = read_table(args.table)
    taken = {(row["file"], row["anchor"], row["operator"], row["occurrence"]) for row in rows}
    generator = random.Random(args.seed)
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    new_rows = []

    pools = []
    for prefix, check in CHECKS:
        operators = CONSTRAINT_OPERATORS if prefix == "constr/" else DESIGN_OPERATORS
        files = sorted(path for path in tracked_files() if path.startswith(prefix)
                       and path.endswith((".sv", ".lpf")))
        for path in files:
            for line, name, occurrence in candidates(path, operators):
                pools.append((prefix, path, line, name, occurrence, check))

    areas = args.areas.split(",")
    for area in areas:
        check = check_for(area)
        if check not in BUILD_STEPS:
            sys.exit(f"mutate: {area} has no check with a build step of its own")
        pool = [entry for entry in pools if entry[0] == area
                and (entry[1], entry[2], entry[3], str(entry[4])) not in taken]
        if not pool:
            sys.exit(f"mutate: nothing to draw in {area}")
        prefix, path, line, name, occurrence, check = generator.choice(pool)
        new_rows.append({"id": str(next_id), "file": path, "anchor": line, "operator": name,
                         "occurrence": str(occurrence), "check": check, "status": "drawn",
                         "reason": "-"})
        taken.add((path, line, name, str(occurrence)))
        next_id += 1

    write_rows(args.table, new_rows)
    for row in new_rows:
        print(f"drew {row['id']}: {row['file']}: {row['operator']} in '{row['anchor'].strip()}'")


def tracked_files():
    result = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True)
    return result.stdout.split()


def locate(lines, anchor):
    for index, line in enumerate(lines):
        if line.rstrip("\n") == anchor:
            return index
    stripped = anchor.strip()
    scored = [(difflib.SequenceMatcher(None, line.strip(), stripped).ratio(), index)
              for index, line in enumerate(lines) if is_code(line)]
    if not scored:
        return None
    ratio, index = max(scored)
    return index if ratio >= 0.6 else None


def plant(root, row):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return f"file {row['file']} no longer exists"
    with open(path) as handle:
        lines = handle.readlines()
    index = locate(lines, row["anchor"])
    if index is None:
        return "anchor line not found"
    pattern, replace = OPERATORS[row["operator"]]
    code, sep, comment = lines[index].partition("//")
    matches = list(pattern.finditer(code))
    occurrence = int(row["occurrence"])
    if not matches:
        return "operator does not apply to the located line"
    match = matches[min(occurrence, len(matches) - 1)]
    code = code[:match.start()] + replace(match) + code[match.end():]
    lines[index] = code + sep + comment
    with open(path, "w") as handle:
        handle.writelines(lines)
    return None


def make_step(root, target, log_path, timeout, extra):
    command = ["make", "-C", root, target, "BUILD=build"] + extra
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def first_error(log_path):
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line.startswith(("%Warning", "%Error", "ERROR", "Error")) or ": error" in line:
            return line.strip()[:160]
    return lines[-1].strip()[:160] if lines else "empty log"


def run_one(row, build, timeout):
    """Plant the row's fault in a copy, build it, run its check; return the outcome and a note."""
    root = os.path.join(build, "mutants", row["id"])
    shutil.rmtree(root, ignore_errors=True)
    for path in tracked_files():
        if os.path.islink(path):
            continue
        target = os.path.join(root, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    problem = plant(root, row)
    if problem:
        return "cannot plant", problem

    # the LPF of a copy is checked against the main netlist, since the port list does not
    # depend on the LPF
    extra = []
    if row["check"] == "check-lpf":
        extra.append("NETLIST=" + os.path.abspath(os.path.join(build, "synth", "das_top.json")))

    build_step = BUILD_STEPS[row["check"]]
    build_log = os.path.join(root, "build.log")
    status = make_step(root, build_step, build_log, timeout, extra)
    if status is None:
        return "time-out", f"{build_step} ran past {timeout} s"
    if status != 0:
        with open(build_log, errors="replace") as handle:
            if "No rule to make target" in handle.read():
                return "cannot run", f"{build_step}: {first_error(build_log)}"
        return "does not build", f"{build_step}: {first_error(build_log)}"

    check_log = os.path.join(root, "check.log")
    status = make_step(root, row["check"], check_log, timeout, extra)
    if status is None:
        return "time-out", f"{row['check']} ran past {timeout} s"
    if status != 0:
        return "caught", f"by {row['check']}"
    return "survived", f"{row['check']} passed"


def run(args):
    rows = read_table(args.table)
    if not rows:
        sys.exit(f"mutate: {args.table} has no rows")
    selected = [row for row in rows if not args.only or row["id"] in args.only.split(",")]
    for row in selected:
        if row["check"] not in BUILD_STEPS:
            sys.exit(f"mutate: row {row['id']}: {row['check']} has no build step, so a copy that "
                     "does not build cannot be told from a caught one")
    if any(row["check"] == "check-lpf" for row in selected):
        netlist = os.path.join(args.build, "synth", "das_top.json")
        if not os.path.exists(netlist):
            sys.exit(f"mutate: {netlist} is missing, run make synth first")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda row: run_one(row, args.build, args.timeout), selected))

    # a row passes only when its outcome is the one that its status expects, and only rows
    # caught as expected count towards the minimum
    tally = {}
    caught = 0
    caught_constraints = 0
    failed = 0
    for row, (outcome, note) in zip(selected, outcomes):
        tally[outcome] = tally.get(outcome, 0) + 1
        if outcome == EXPECTED[row["status"]]:
            verdict = "ok"
            if outcome == "caught":
                caught += 1
                caught_constraints += row["file"].startswith(CONSTRAINT_AREAS)
        else:
            verdict = f"FAIL, listed as {row['status']}"
            failed += 1
        listed = f", {row['reason']}" if row["status"] != "drawn" else ""
        print(f"mutant {row['id']}: {outcome} ({note}); {verdict} "
              f"({row['file']}, {row['operator']}{listed})")

    labels = {"caught": "caught", "does not build": "do not build", "survived": "survived"}
    summary = ", ".join(f"{count} {labels.get(outcome, outcome)}" for outcome, count in sorted(tally.items()))
    print(f"mutants: {len(selected)} rows ({summary}), {caught} caught as listed "
          f"({caught_constraints} in constraints or flow settings), {failed} failed")
    if args.only:
        print(f"mutants: only rows {args.only} ran, so the count of caught rows is not judged")
    else:
        if caught < MIN_CAUGHT:
            print(f"mutants: FAIL, fewer than {MIN_CAUGHT} rows caught by a check that ran")
            failed += 1
        if caught_constraints == 0:
            print("mutants: FAIL, no row in constraints or flow settings caught")
            failed += 1
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--areas", required=True,
                             help="comma-separated area prefixes, one row each, for example rtl/framer/,constr/")
    draw_parser.add_argument("--table", default=TABLE)
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--table", default=TABLE)
    run_parser.add_argument("--build", default="build")
    run_parser.add_argument("--only", default="")
    run_parser.add_argument("--timeout", type=int, default=1800)
    run_parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
