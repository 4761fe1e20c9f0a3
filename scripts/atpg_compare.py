#!/usr/bin/env python3
"""Compares two runs of the stuck-at test generator by the digests of their results."""

import argparse
import hashlib
import os
import sys

RUN_TIME = "## Run time"
FILES = ("report.txt", "patterns.txt", "faults.txt")


class CompareError(Exception):
    pass


def content(folder, name):
    """The lines that must repeat: all of patterns.txt and faults.txt, and
    report.txt without its run time section."""
    path = os.path.join(folder, name)
    try:
        with open(path, "rb") as handle:
            lines = handle.read().split(b"\n")
    except OSError as error:
        raise CompareError("cannot read %s (%s)" % (path, error.strerror))
    if lines == [b""]:
        raise CompareError("%s is empty" % path)
    if name != "report.txt":
        return lines
    starts = [number for number, line in enumerate(lines) if line == RUN_TIME.encode()]
    if len(starts) != 1:
        raise CompareError("%s holds %d '%s' sections, not one" % (path, len(starts), RUN_TIME))
    start = starts[0]
    end = next((number for number in range(start + 1, len(lines)) if lines[number].startswith(b"## ")), len(lines))
    return lines[:start] + lines[end:]


def compare(first, second):
    differing = 0
    for name in FILES:
        left = content(first, name)
        right = content(second, name)
        label = name + (" without its run time" if name == "report.txt" else "")
        digests = [hashlib.sha256(b"\n".join(lines)).hexdigest() for lines in (left, right)]
        for digest, folder in zip(digests, (first, second)):
            print("%s  %s/%s" % (digest, folder, label))
        if digests[0] == digests[1]:
            print("%s: same" % label)
            continue
        differing += 1
        number = next((index for index, (one, other) in enumerate(zip(left, right)) if one != other),
                      min(len(left), len(right)))
        shown = [lines[number].decode(errors="replace")[:80] if number < len(lines) else "(end of file)"
                 for lines in (left, right)]
        print("%s: differs, first at line %d of what is compared: '%s' against '%s'"
              % (label, number + 1, shown[0], shown[1]))
    if differing:
        print("ATPG REPEAT FAIL: %d of %d results differ between %s and %s" % (differing, len(FILES), first, second))
        return 1
    print("ATPG REPEAT PASS: %s and %s hold the same results" % (first, second))
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="folder of one run's report.txt, patterns.txt and faults.txt")
    parser.add_argument("second", help="folder of the other run")
    options = parser.parse_args(argv)
    return compare(options.first.rstrip("/"), options.second.rstrip("/"))


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CompareError as error:
        print("ATPG REPEAT FAIL: %s" % error)
        sys.exit(1)
