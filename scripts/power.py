#!/usr/bin/env python3
"""Power windows, pin activity and the power summary of the idle, one-lane and full-load runs."""

import argparse
import json
import os
import re
import sys

from scan_shift import VT_SUFFIX, CheckError, Parser, write_cells

WINDOW = re.compile(r"^FIGURE window_(start|end)_ns\s+([0-9.]+)\s*$", re.M)
MONITOR = re.compile(r"^POWER WINDOW (.*)$", re.M)
SAIF_TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+")
SAIF_PLAIN = re.compile(r"[A-Za-z0-9_]")
STATES = ("T0", "T1", "TX", "TC")

# Full load first. The first two runs' window is the stream's, from the first
# header to the last point.
RUNS = ("sustained", "one_lane", "idle")
STREAM_RUNS = RUNS[:2]

TARGETS = {"idle": 15.0, "one_lane": 40.0}
GROUPS = ("clock", "sequential", "combinational")


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError("cannot read the %s %s (%s)" % (what, path, error.strerror))


# Files of the gate-level runs

def files(options):
    modules = {}
    for path in options.netlist:
        modules.update(Parser(path).modules())
    if options.top not in modules:
        raise CheckError("no module %s in %s" % (options.top, " ".join(options.netlist)))
    for path in options.model + options.bench:
        if not os.path.isfile(path):
            raise CheckError("cannot read %s" % path)
    os.makedirs(options.out, exist_ok=True)
    cells = os.path.join(options.out, "cells.v")
    masters = {master for module in modules.values() for master, _, _ in module.instances
               if master not in modules and VT_SUFFIX.search(master)}
    write_cells(options.cells, masters, cells)
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        for path in [cells] + options.model + options.netlist + options.bench:
            handle.write(os.path.abspath(path) + "\n")


# Window of a run, from the log of its full gate-level run

def window(options):
    text = read_text(options.log, "simulation log")
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise CheckError("%s does not end with BENCH PASS, so its window is not taken" % options.log)
    figures = {}
    for name, value in WINDOW.findall(text):
        if name in figures:
            raise CheckError("%s prints window_%s_ns twice" % (options.log, name))
        figures[name] = float(value)
    if set(figures) != {"start", "end"}:
        raise CheckError("%s does not print both window_start_ns and window_end_ns" % options.log)
    start = round(figures["start"] * 1000)
    end = round(figures["end"] * 1000)
    if end <= start:
        raise CheckError("%s gives a window from %d ps to %d ps" % (options.log, start, end))
    with open(options.out, "w") as handle:
        handle.write("%d %d\n" % (start, end))


def read_window(path):
    fields = read_text(path, "window").split()
    if len(fields) != 2 or not all(field.isdigit() for field in fields):
        raise CheckError("%s does not hold 'START_PS END_PS'" % path)
    return int(fields[0]), int(fields[1])


# SAIF reading and writing

class Scope:
    def __init__(self):
        self.nets = {}
        self.children = {}


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return "".join(char if SAIF_PLAIN.match(char) else "\\" + char for char in name)


def read_saif(path):
    """The header's duration in picoseconds and the tree of scopes with their nets."""
    tokens = SAIF_TOKEN.findall(read_text(path, "activity file"))
    position = 0
    header = {}
    root = Scope()

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError("%s ends early" % path)
        position += 1
        return tokens[position - 1]

    def skip():
        depth = 1
        while depth:
            token = take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def net_block(scope):
        while take() == "(":
            name = unescape(take())
            values = {}
            while take() == "(":
                state = take()
                values[state] = int(take())
                take()
            scope.nets[name] = tuple(values.get(state, 0) for state in STATES)

    def instance(scope):
        name = unescape(take())
        child = scope.children.setdefault(name, Scope())
        while take() == "(":
            keyword = take()
            if keyword == "INSTANCE":
                instance(child)
            elif keyword in ("NET", "PORT"):
                net_block(child)
            else:
                skip()

    if take() != "(" or take() != "SAIFILE":
        raise CheckError("%s is not a SAIF file" % path)
    while take() == "(":
        keyword = take()
        if keyword == "INSTANCE":
            instance(root)
        elif keyword in ("TIMESCALE", "DURATION"):
            header[keyword] = take()
            if keyword == "TIMESCALE" and not header[keyword][-1].isalpha():
                header[keyword] += " " + take()
            take()
        else:
            skip()
    scale = re.fullmatch(r"(\d+)\s*(fs|ps|ns|us)", header.get("TIMESCALE", ""))
    if not scale or not header.get("DURATION", "").isdigit():
        raise CheckError("%s gives no TIMESCALE or DURATION" % path)
    picoseconds = int(scale.group(1)) * {"fs": 1e-3, "ps": 1, "ns": 1e3, "us": 1e6}[scale.group(2)]
    return int(header["DURATION"]) * picoseconds, root


def find_scope(root, path):
    scope = root
    for name in path.split("/"):
        if name not in scope.children:
            raise CheckError("the activity file has no scope %s (stopped at %s)" % (path, name))
        scope = scope.children[name]
    return scope


class PinWriter:
    """Every pin of every cell below the dumped scope, with the activity of its net."""

    def __init__(self, modules, duration):
        self.modules = modules
        self.duration = duration
        self.counts = {}
        self.missing = {}

    def constant(self, bit):
        return (self.duration, 0, 0, 0) if bit == "'0" else (0, self.duration, 0, 0) if bit == "'1" else None

    def net_activity(self, module, scope, bit):
        if bit.startswith("'"):
            return self.constant(bit)
        return scope.nets.get(module.root(bit).lstrip("\\"))

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            return self.modules[master].bits(pin)
        return ["%s[%d]" % (pin, index) for index in range(count - 1, -1, -1)] if count > 1 else [pin]

    def write(self, lines, module, scope, level):
        """Lines of one module's scope; level names the partition that its cells count for."""
        counts = self.counts.setdefault(level, [0, 0])
        lines.append("(NET")
        for name in sorted(scope.nets):
            lines.append("(%s %s)" % (escape(name), states(scope.nets[name])))
        lines.append(")")
        for master, name, pins in module.instances:
            child = scope.children.get(name, Scope())
            if master in self.modules:
                lines.append("(INSTANCE %s" % escape(name))
                self.write(lines, self.modules[master], child, name)
                lines.append(")")
                continue
            entries = []
            for pin, bits in pins.items():
                for pin_bit, bit in zip(self.pin_bits(master, pin, len(bits)), bits):
                    activity = self.net_activity(module, scope, bit) or child.nets.get(pin_bit)
                    counts[0] += 1
                    if activity is None:
                        self.missing.setdefault(level, []).append("%s/%s" % (name, pin_bit))
                        continue
                    counts[1] += 1
                    entries.append("(%s %s)" % (escape(pin_bit), states(activity)))
            if entries:
                lines.append("(INSTANCE %s\n(NET\n%s\n)\n)" % (escape(name), "\n".join(entries)))


def states(activity):
    return " ".join("(%s %d)" % pair for pair in zip(STATES, activity))


def check_monitor(log, test, start, end):
    """The activity run stopped at the window's end with the bench where the full run had it."""
    found = MONITOR.findall(read_text(log, "simulation log"))
    if len(found) != 1:
        raise CheckError("%s has no line 'POWER WINDOW ...': the run did not reach the window's end" % log)
    if found[0].startswith("ERROR"):
        raise CheckError("%s: %s" % (log, found[0]))
    fields = dict(zip(found[0].split()[0::2], found[0].split()[1::2]))
    if int(fields.get("errors", -1)) != 0:
        raise CheckError("%s: the bench counted %s errors inside the window" % (log, fields.get("errors")))
    if int(fields.get("end_ps", -1)) < end:
        raise CheckError("%s: the run ended at %s ps, before the window's end at %d ps" % (log, fields.get("end_ps"), end))
    if test in STREAM_RUNS:
        first = int(fields.get("first_header_ps", -1))
        last = int(fields.get("last_point_ps", -1))
        if (first, last) != (start, end) or fields.get("points") != fields.get("expected"):
            raise CheckError("%s: the netlist took its first header at %d ps and gave its last point at %d ps "
                             "(%s of %s points), but the full run's window is %d to %d ps"
                             % (log, first, last, fields.get("points"), fields.get("expected"), start, end))


def activity(options):
    start, end = read_window(options.window)
    check_monitor(options.log, options.test, start, end)
    duration, root = read_saif(options.saif)
    if duration < end - start:
        raise CheckError("%s covers %.0f ps, less than the window of %d ps" % (options.saif, duration, end - start))
    modules = {}
    for path in options.netlist:
        modules.update(Parser(path).modules())
    if options.top not in modules:
        raise CheckError("no module %s in %s" % (options.top, " ".join(options.netlist)))

    writer = PinWriter(modules, round(duration))
    lines = []
    writer.write(lines, modules[options.top], find_scope(root, options.scope), "top")
    path = options.scope.split("/")
    header = ['(SAIFILE', '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DIVIDER / )', "(TIMESCALE 1 ps)",
              "(DURATION %d)" % round(duration)]
    body = ["(INSTANCE %s" % escape(name) for name in path] + lines + [")" * len(path), ")"]
    with open(options.out, "w") as handle:
        handle.write("\n".join(header + body) + "\n")

    summary = {}
    for level, (pins, annotated) in sorted(writer.counts.items()):
        summary[level] = {"pins": pins, "annotated": annotated}
        print("%s %s: %d of %d cell pins take their net's activity" % (options.test, level, annotated, pins))
        for pin in writer.missing.get(level, [])[:5]:
            print("  no activity: %s" % pin)
    with open(options.out + ".json", "w") as handle:
        json.dump({"test": options.test, "window_ps": [start, end], "duration_ps": duration, "levels": summary}, handle, indent=1)


# Summary of the power reports

def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise CheckError("cannot read the power report %s (%s)" % (path, error.strerror))
    except ValueError:
        raise CheckError("%s is not the JSON that the power script writes" % path)
    return report


def summary(options):
    reports = {}
    for path in options.report:
        report = read_report(path)
        reports[(report["test"], report["instance"])] = report
    windows = {}
    for path in options.activity:
        record = read_report(path)
        windows[record["test"]] = record
        for level in record["levels"]:
            if (record["test"], level) not in reports:
                raise CheckError("no power report of %s in the %s run" % (level, record["test"]))
    tests = [test for test in RUNS if test in {test for test, _ in reports}]
    if "sustained" not in tests:
        raise CheckError("no report of the sustained run, which gives full load")
    instances = sorted({instance for _, instance in reports}, key=lambda name: (name != "top", name))
    parasitics = sorted({report["parasitics"] for report in reports.values()})

    lines = ["Standard-cell power of %s at TT, parasitics %s" % (options.level, " and ".join(parasitics)), ""]
    for test in tests:
        if test in windows:
            start, end = windows[test]["window_ps"]
            lines.append("%-10s window %.3f to %.3f us (%.3f us)" % (test, start / 1e6, end / 1e6, (end - start) / 1e6))
    lines.append("")
    lines.append("%-10s %-17s %9s %11s %11s %9s %9s %9s %10s" % (
        "run", "level", "clock", "sequential", "combinat.", "leakage", "total", "SRAM", "annotated"))
    lines.append("%-10s %-17s %9s %11s %11s %9s %9s %9s %10s" % ("", "", "mW", "mW", "mW", "mW", "mW", "mW", "pins"))
    totals = {}
    short = []
    for test in tests:
        block = dict.fromkeys(GROUPS + ("leakage", "macro"), 0.0)
        for instance in instances:
            if (test, instance) not in reports:
                raise CheckError("no power report of %s in the %s run" % (instance, test))
            report = reports[(test, instance)]
            groups = report["groups"]
            row = {group: groups[group]["total"] * 1e3 for group in GROUPS}
            row["leakage"] = sum(groups[group]["leakage"] for group in GROUPS) * 1e3
            row["macro"] = groups["macro"]["total"] * 1e3
            for key in block:
                block[key] += row[key]
            share = 100.0 * report["annotated_pins"] / report["pins"] if report["pins"] else 0.0
            if share < options.min_annotated:
                short.append("%s %s: %d of %d pins (%.1f%%)" % (test, instance, report["annotated_pins"],
                                                              report["pins"], share))
            lines.append("%-10s %-17s %9.3f %11.3f %11.3f %9.3f %9.3f %9.3f %9.1f%%" % (
                test, instance, row["clock"], row["sequential"], row["combinational"], row["leakage"],
                sum(row[group] for group in GROUPS), row["macro"], share))
        totals[test] = sum(block[group] for group in GROUPS)
        lines.append("%-10s %-17s %9.3f %11.3f %11.3f %9.3f %9.3f %9.3f" % (
            test, "block", block["clock"], block["sequential"], block["combinational"], block["leakage"],
            totals[test], block["macro"]))
        lines.append("")
    # The top by unit, since its share decides the one-lane ratio, and the
    # first lane by unit, since it is busy in every run but idle
    first_lane = next((instance for instance in instances if instance != "top"), None)
    for instance, title in (("top", "Top"), (first_lane, first_lane)):
        units = sorted({unit for (test, name), report in reports.items() if name == instance
                        for unit in report.get("units", {})})
        if not units:
            continue
        lines.append("%s by unit (mW)" % title)
        lines.append("%-18s" % "unit" + "".join("%11s" % test for test in tests))
        for unit in units:
            lines.append("%-18s" % unit + "".join("%11.3f" % (reports[(test, instance)].get("units", {}).get(unit, 0.0) * 1e3)
                                                  for test in tests))
        lines.append("")
    lines.append("The total is clock, sequential and combinational cells, whose leakage is shown apart as well.")
    lines.append("SRAM power is the macros' own Liberty figure and is not part of the total.")
    lines.append("")

    misses = []
    for test in tests:
        line = "%-10s %9.3f mW" % (test, totals[test])
        if test == "sustained" and options.full_load_max is not None:
            met = totals[test] <= options.full_load_max
            line += "  full load, target at most %.2f mW, %s" % (options.full_load_max, "met" if met else "MISSED")
            if not met:
                misses.append("full load %.3f mW" % totals[test])
        if test in TARGETS:
            ratio = 100.0 * totals[test] / totals["sustained"]
            met = ratio <= TARGETS[test]
            line += "  %5.1f%% of full load, target at most %.0f%%, %s" % (ratio, TARGETS[test], "met" if met else "MISSED")
            if not met:
                misses.append("%s %.1f%% of full load" % (test, ratio))
        lines.append(line)
    for test in TARGETS:
        if test not in tests:
            misses.append("%s not measured" % test)
    lines.append("")
    lines.append("POWER TARGETS %s" % ("MET" if not misses else "MISSED (%s)" % ", ".join(misses)))

    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    if short:
        raise CheckError("activity annotated on fewer than %.0f%% of the pins:\n  %s"
                         % (options.min_annotated, "\n  ".join(short)))
    if misses:
        raise CheckError("targets missed: %s" % ", ".join(misses))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("files", help="cell models and file list of the gate-level runs")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--cells", required=True, help="folder of the kit's cell models")
    command.add_argument("--model", action="append", default=[], help="model of a macro")
    command.add_argument("--bench", action="append", required=True, help="bench file, in compile order")
    command.add_argument("--out", required=True)

    command = commands.add_parser("window", help="the power window that the full run prints")
    command.add_argument("--log", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("activity", help="pin activity of a gate-level run")
    command.add_argument("--test", required=True)
    command.add_argument("--window", required=True, help="window file of the full run")
    command.add_argument("--log", required=True, help="log of the gate-level run")
    command.add_argument("--saif", required=True, help="net activity that the simulator wrote")
    command.add_argument("--scope", required=True, help="scope of the design in the SAIF, such as gdec_tb/dut")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", action="append", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("summary", help="the three runs against full load")
    command.add_argument("--level", required=True, help="the level whose runs these are")
    command.add_argument("--report", action="append", required=True, help="power report of a level in a run")
    command.add_argument("--activity", action="append", default=[], help="activity record of a run")
    command.add_argument("--min-annotated", type=float, required=True)
    command.add_argument("--full-load-max", type=float, help="most full-load power in mW")
    command.add_argument("--out", required=True)

    options = parser.parse_args(argv)
    {"files": files, "window": window, "activity": activity, "summary": summary}[options.command](options)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except CheckError as error:
        print("power: %s" % error, file=sys.stderr)
        sys.exit(1)
