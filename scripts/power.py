#!/usr/bin/env python3
"""Power windows, pin activity, register banks and the power summary of the idle, one-lane and full-load runs."""

import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict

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

# Search for a flop's load enable in the logic ahead of its D pin. Buffers and
# inverters cost no depth. A cone stops growing at these limits, and a truth
# table then has at most 2^CONE_LEAVES entries.
CONE_DEPTH = 4
CONE_LEAVES = 14
FLOP = re.compile(r"^(S?DFF|SDF[HL]|ASYNC_DFF)")
CLOCK_PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")
GATE = re.compile(r"^ICG")
LIBERTY_OPERATORS = {"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError("cannot read the %s %s (%s)" % (what, path, error.strerror))


def write_if_changed(path, text):
    """Leaves a file and its time alone when its content is unchanged, so that make runs nothing after it."""
    try:
        with open(path) as handle:
            if handle.read() == text:
                return
    except OSError:
        pass
    with open(path, "w") as handle:
        handle.write(text)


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
    write_if_changed(os.path.join(options.out, "files.f"),
                     "".join(os.path.abspath(path) + "\n" for path in [cells] + options.model + options.netlist + options.bench))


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


# Register banks of a level: the flops that share a load enable, found in the
# logic ahead of each D pin, with the clock gate above them

def read_liberty(paths):
    """Input and output pins and the output functions of every cell."""
    cells = {}
    header = re.compile(r'\s*(cell|pin|pg_pin|bus)\s*\(\s*"?([^")]+?)"?\s*\)')
    for path in paths:
        try:
            with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise CheckError("cannot read the Liberty file %s (%s)" % (path, error.strerror))
        cell = pin = None
        for line in lines:
            match = header.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, {"inputs": [], "outputs": [], "functions": {}})
                    pin = None
                else:
                    pin = name if kind == "pin" else None
                continue
            if cell is None or pin is None:
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and match.group(1) in ("input", "output"):
                cell[match.group(1) + "s"].append(pin)
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match:
                cell["functions"][pin] = match.group(1)
    if not cells:
        raise CheckError("no cells in the Liberty files %s" % " ".join(paths))
    for cell in cells.values():
        cell["logic"] = {pin: compile_function(text, cell["inputs"]) for pin, text in cell["functions"].items()}
        cell["combinational"] = bool(cell["outputs"]) and all(cell["logic"].get(pin) for pin in cell["outputs"])
    return cells


def compile_function(text, inputs):
    """A function of bit-parallel truth tables, or None for one of a state (a flop's output)."""
    code = []
    for token in re.findall(r"[A-Za-z_]\w*|\S", text):
        if token in LIBERTY_OPERATORS:
            code.append(LIBERTY_OPERATORS[token])
        elif token in inputs:
            code.append("v[%d]" % inputs.index(token))
        elif token in ("0", "1"):
            code.append("0" if token == "0" else "m")
        else:
            return None
    return eval("lambda v, m: (%s) & m" % " ".join(code))


def variable_patterns(count):
    size = 1 << count
    patterns = []
    for index in range(count):
        period = 2 << index
        pattern = ((1 << (1 << index)) - 1) << (1 << index)
        while period < size:
            pattern |= pattern << period
            period *= 2
        patterns.append(pattern)
    return patterns, (1 << size) - 1


class Banks:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.flops = []
        self.gates = []
        for master, name, pins in module.instances:
            cell = cells.get(master, {"outputs": [], "inputs": []})
            for pin, bits in pins.items():
                for bit in bits:
                    net = self.net(bit)
                    if pin in cell["outputs"]:
                        self.drivers[net] = (master, name, pins, pin)
                    elif not net.startswith("'"):
                        self.sinks[net].append((master, name, pin))
            if FLOP.match(master):
                self.flops.append((master, name, pins))
            elif GATE.match(master):
                self.gates.append((master, name, pins))
        if not self.flops:
            raise CheckError("%s holds no flops" % module.name)

    def net(self, bit):
        return bit if bit.startswith("'") else self.module.root(bit).lstrip("\\")

    def pin_net(self, pins, pin):
        bits = pins.get(pin, [])
        return self.net(bits[0]) if bits else None

    def clock_source(self, net):
        """The gate or clock port above a clock net, through the tree's buffers."""
        while net in self.drivers:
            master, name, pins, pin = self.drivers[net]
            if GATE.match(master):
                return name
            if not CLOCK_PASSING.match(master):
                raise CheckError("the clock net %s is driven by %s (%s), not by a buffer or a gate" % (net, name, master))
            net = self.pin_net(pins, "A")
        return net

    def root(self, net):
        """The net that a buffer chain starts from, and whether inverters turned it over."""
        inverted = False
        while net in self.drivers and re.match(r"^(BUF|HB|INV)", self.drivers[net][0]):
            master, name, pins, pin = self.drivers[net]
            inverted ^= master.startswith("INV")
            net = self.pin_net(pins, "A")
        return net, inverted

    def cone(self, start):
        """Leaves and cells of the logic ahead of a net, within the limits."""
        inside = {}
        leaves = []
        queue = [(start, 0)]
        while queue:
            net, depth = queue.pop(0)
            if net in inside or net in leaves:
                continue
            driver = self.drivers.get(net)
            cell = self.cells.get(driver[0]) if driver else None
            passing = bool(driver) and CLOCK_PASSING.match(driver[0])
            if net.startswith("'") or not cell or not cell["combinational"] or (depth >= CONE_DEPTH and not passing):
                leaves.append(net)
                continue
            inputs = [self.pin_net(driver[2], pin) for pin in cell["inputs"]]
            fresh = {net for net in inputs if net not in inside and net not in leaves}
            if len(leaves) + len(queue) + len(fresh) > CONE_LEAVES:
                leaves.append(net)
                continue
            inside[net] = (cell, inputs, driver[3])
            queue.extend((net, depth + (0 if passing else 1)) for net in inputs)
        return inside, leaves

    def enable(self, pins):
        """Load enable of one flop: (net, active low, kind, reset net), or None when it loads on every edge."""
        state = self.pin_net(pins, "QN")
        inverted = True
        if state is None:
            state, inverted = self.pin_net(pins, "Q"), False
        inside, leaves = self.cone(self.pin_net(pins, "D"))
        if state not in leaves:
            return None
        patterns, full = variable_patterns(len(leaves))
        tables = {}
        for net, pattern in zip(leaves, patterns):
            tables[net] = 0 if net == "'0" else full if net == "'1" else pattern

        def table(net):
            if net not in tables:
                cell, inputs, pin = inside[net]
                tables[net] = cell["logic"][pin]([table(net) for net in inputs], full)
            return tables[net]

        data = table(self.pin_net(pins, "D"))
        for net in inside:
            table(net)
        state_table = tables[state]
        shift = 1 << leaves.index(state)
        value = full ^ state_table if inverted else state_table
        same = full ^ (data ^ value)
        low = (same & ~state_table) & full
        hold = low & ((same & state_table) >> shift)
        hold |= hold << shift
        if hold == full:
            raise CheckError("the D pin of a flop holds its own value in every state (%s)" % self.pin_net(pins, "D"))
        if hold == 0:
            return None

        # Candidates must not depend on the flop's own value
        candidates = []
        for net, candidate in tables.items():
            if net in (state, "'0", "'1") or net == self.pin_net(pins, "D"):
                continue
            if ((candidate & state_table) >> shift) != (candidate & ~state_table & full):
                continue
            candidates.append((net, candidate))
        resets = [(net, candidate) for net, candidate in candidates
                  if candidate not in (0, full) and (data & candidate) in (0, candidate)]

        def best(care):
            exact = []
            bounds = []
            for net, candidate in candidates:
                for active_low in (False, True):
                    active = (full ^ candidate) if active_low else candidate
                    if (~active & ~hold & care) & full:
                        continue
                    if (active & care) == (~hold & care & full):
                        exact.append((net, active_low))
                    else:
                        bounds.append((bin(active & care).count("1"), net, active_low))
            if exact:
                return exact, "exact"
            return ([min(bounds)[1:]], "bound") if bounds else ([], None)

        found, kind = best(full)
        reset = None
        if kind != "exact":
            for net, candidate in resets:
                trial, trial_kind = best(full ^ candidate)
                if trial_kind == "exact":
                    found, kind, reset = trial, "exact", net
                    break
        if not found:
            return None

        # The same enable through different buffers of one tree is one bank
        choices = []
        for net, active_low in found:
            root, inverted_root = self.root(net)
            choices.append((-len(self.sinks.get(root, [])), root, active_low ^ inverted_root))
        _, root, active_low = min(choices)
        return root, active_low, kind, (self.root(reset)[0] if reset else "")

    def report(self):
        """Lines of the banks file: gates, clock cells, banks and flops."""
        lines = []
        for master, name, pins in sorted(self.gates, key=lambda item: item[1]):
            lines.append("gate\t%s\t%s\t%s" % (name, self.clock_source(self.pin_net(pins, "CLK")),
                                                 self.pin_net(pins, "ENA")))
        clock_cells = {}
        banks = {}
        flops = []
        for master, name, pins in sorted(self.flops, key=lambda item: item[1]):
            clock = self.pin_net(pins, "CLK")
            gate = self.clock_source(clock)
            net = clock
            while net in self.drivers and not GATE.match(self.drivers[net][0]):
                clock_cells[self.drivers[net][1]] = gate
                net = self.pin_net(self.drivers[net][2], "A")
            enable = self.enable(pins)
            if enable is None:
                bank = "every edge of %s" % gate
                banks.setdefault(bank, (gate, "", "", "none", ""))
            else:
                net, active_low, kind, reset = enable
                bank = "%s%s%s" % ("!" if active_low else "", net, " or " + reset if reset else "")
                banks.setdefault(bank, (gate, net, "low" if active_low else "high", kind, reset))
                if banks[bank][0] != gate:
                    bank += " below " + gate
                    banks.setdefault(bank, (gate, net, "low" if active_low else "high", kind, reset))
            leaf = self.drivers.get(clock)
            flops.append("flop\t%s\t%s\t%s\t%d" % (name, bank, leaf[1] if leaf else "", len(self.sinks[clock])))
        for gate_master, gate_name, pins in self.gates:
            net = self.pin_net(pins, "CLK")
            while net in self.drivers and not GATE.match(self.drivers[net][0]):
                clock_cells.setdefault(self.drivers[net][1], self.clock_source(net))
                net = self.pin_net(self.drivers[net][2], "A")
        for name in sorted(clock_cells):
            lines.append("clock\t%s\t%s" % (name, clock_cells[name]))
        for bank in sorted(banks):
            lines.append("bank\t%s\t%s" % (bank, "\t".join(banks[bank])))
        return lines + flops


def read_banks(path):
    """The banks file of a level: gates, clock cells, banks and flops."""
    found = {"gate": {}, "clock": {}, "bank": {}, "flop": {}}
    widths = {"gate": 4, "clock": 3, "bank": 7, "flop": 5}
    for number, line in enumerate(read_text(path, "banks file").splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in widths or len(fields) != widths[fields[0]]:
            raise CheckError("%s:%d: unparsed line '%s'" % (path, number, line))
        found[fields[0]][fields[1]] = fields[2:]
    if not found["flop"] or not found["bank"]:
        raise CheckError("%s lists no flops or no banks" % path)
    for name, (bank, leaf, sinks) in found["flop"].items():
        if bank not in found["bank"]:
            raise CheckError("%s: flop %s is in bank %s, which is not listed" % (path, name, bank))
    return found


def banks(options):
    modules = Parser(options.netlist).modules()
    if options.top not in modules:
        raise CheckError("no module %s in %s" % (options.top, options.netlist))
    finder = Banks(modules[options.top], read_liberty(options.liberty))
    lines = finder.report()
    write_if_changed(options.out, "\n".join(lines) + "\n")
    found = read_banks(options.out)
    kinds = defaultdict(int)
    for gate, net, polarity, kind, reset in found["bank"].values():
        kinds[kind] += 1
    print("%s: %d flops in %d banks (%s) below %d gates" % (
        options.top, len(found["flop"]), len(found["bank"]),
        ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds.items())), len(found["gate"])))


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


def bank_table(reports, tests):
    """The top's banks by the power of their flops and of their share of the leaf clock cells."""
    for test in tests:
        if not reports[(test, "top")].get("banks"):
            raise CheckError("the top's power report of the %s run gives no power by bank" % test)
    runs = [test for test in STREAM_RUNS if test in tests]
    full = reports[("sustained", "top")]["banks"]

    def figure(test, bank):
        entry = reports[(test, "top")]["banks"].get(bank)
        return (entry["flop_watts"] + entry["clock_watts"]) * 1e3 if entry else 0.0

    lines = ["Top by register bank: flops and their share of the leaf clock cells (mW), most first.",
             "A bank is the flops that share a load enable below one gate, and those of fewer than 8 flops",
             "or without an enable stand in the last lines.", "",
             "%-30s %6s" % ("enable", "flops") + "".join("%11s" % test for test in runs) + "  %-30s %s" % ("gate", "registers")]
    rest = {}
    for bank in sorted(full, key=lambda bank: (-figure("sustained", bank), bank)):
        entry = full[bank]
        if entry["flops"] < 8 or bank.startswith("every edge"):
            key = "without an enable" if bank.startswith("every edge") else "fewer than 8 flops"
            counts = rest.setdefault(key, [0, 0] + [0.0] * len(runs))
            counts[0] += 1
            counts[1] += entry["flops"]
            for index, test in enumerate(runs):
                counts[2 + index] += figure(test, bank)
            continue
        lines.append("%-30s %6d" % (bank, entry["flops"]) + "".join("%11.3f" % figure(test, bank) for test in runs)
                     + "  %-30s %s" % (entry["gate"].replace(".u_icg", ""), entry["registers"]))
    for key in sorted(rest):
        counts = rest[key]
        lines.append("%-30s %6d" % ("%d banks %s" % (counts[0], key), counts[1])
                     + "".join("%11.3f" % value for value in counts[2:]))
    lines.append("")
    return lines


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
        width = max(18, max(len(unit) for unit in units) + 1)
        lines.append("%s by unit (mW)" % title)
        lines.append("%-*s" % (width, "unit") + "".join("%11s" % test for test in tests))
        for unit in units:
            lines.append("%-*s" % (width, unit) + "".join(
                "%11.3f" % (reports[(test, instance)].get("units", {}).get(unit, 0.0) * 1e3) for test in tests))
        lines.append("")
    lines += bank_table(reports, tests)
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

    command = commands.add_parser("banks", help="register banks, clock gates and clock cells of a level")
    command.add_argument("--top", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--liberty", action="append", required=True, help="Liberty file whose functions the search uses")
    command.add_argument("--out", required=True)

    command = commands.add_parser("summary", help="the three runs against full load")
    command.add_argument("--level", required=True, help="the level whose runs these are")
    command.add_argument("--report", action="append", required=True, help="power report of a level in a run")
    command.add_argument("--activity", action="append", default=[], help="activity record of a run")
    command.add_argument("--min-annotated", type=float, required=True)
    command.add_argument("--full-load-max", type=float, help="most full-load power in mW")
    command.add_argument("--out", required=True)

    options = parser.parse_args(argv)
    {"files": files, "window": window, "activity": activity, "banks": banks, "summary": summary}[options.command](options)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except CheckError as error:
        print("power: %s" % error, file=sys.stderr)
        sys.exit(1)
