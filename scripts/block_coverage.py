#!/usr/bin/env python3
"""Stuck-at coverage of a whole block from the classes of its levels' runs.

Each level's report counts the faults of the cells that it owns, so a block of
N lanes and a top counts the lane's classes N times and the top's once.
"""
import argparse
import re
import sys

CLASSES = ["DC", "DT", "UT", "UU", "UR", "PB", "SR", "MA", "UD", "ND"]


def read_classes(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"block coverage: cannot read {path}: {error}")
    if "## Classes" not in lines:
        sys.exit(f"block coverage: {path} has no section 'Classes'")
    counts = {}
    for line in lines[lines.index("## Classes") + 1:]:
        if line.startswith("## "):
            break
        match = re.match(r"^(\w+)\s+(\d+)\s+[\d.]+%", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    missing = [name for name in CLASSES + ["all"] if name not in counts]
    if missing:
        sys.exit(f"block coverage: {path} lists no count for {' '.join(missing)}")
    if sum(counts[name] for name in CLASSES) != counts["all"]:
        sys.exit(f"block coverage: the classes of {path} do not add up to its {counts['all']} faults")
    return counts


def coverage(counts):
    detected = counts["DC"] + counts["DT"]
    testable = counts["all"] - counts["UT"] - counts["UU"] - counts["UR"]
    return detected, testable


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, help="name of the block")
    parser.add_argument("--level", action="append", required=True, metavar="COUNT=REPORT",
                        help="a level's report and how many instances of it the block holds")
    options = parser.parse_args()

    total = {name: 0 for name in CLASSES + ["all"]}
    rows = []
    for item in options.level:
        count, _, path = item.partition("=")
        if not count.isdigit() or not path:
            sys.exit(f"block coverage: --level takes COUNT=REPORT, not '{item}'")
        counts = read_classes(path)
        for name in total:
            total[name] += int(count) * counts[name]
        detected, testable = coverage(counts)
        rows.append((path, int(count), detected, testable))

    print(f"Stuck-at test coverage of {options.block}")
    for path, count, detected, testable in rows:
        print(f"  {count} x {path}: {detected} / {testable} = {100.0 * detected / testable:.2f}%")
    detected, testable = coverage(total)
    print("  sum: " + " ".join(f"{name} {total[name]}" for name in CLASSES) + f" all {total['all']}")
    print(f"{options.block}: (DC + DT) / (all - UT - UU - UR) = {detected} / {testable} = "
          f"{100.0 * detected / testable:.2f}%")


if __name__ == "__main__":
    main()
