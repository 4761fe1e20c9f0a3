#!/usr/bin/env python3
"""Checks the stuck-at test generator's patterns and fault classes in a netlist simulation."""

import argparse
import json
import os
import random
import re
import sys

from scan_shift import (VT_SUFFIX, CheckError, Parser, Tracer, check_chain, port_index, read_chains,
                        read_directions, write_cells)

CLASSES = ("DC", "DT", "UT", "UU", "UR", "PB", "SR", "MA", "UD", "ND")
DETECTED = ("DC", "DT")
UNDETECTABLE = ("UT", "UU", "UR")
GATE = re.compile(r"^ICG")
MOST_PULSES = 6
PROTOCOL_PINS = ("scan_en", "test_mode", "scan_in", "scan_out")
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)


def is_reset(name):
    return name.endswith("rst_n")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        raise CheckError("cannot read %s (%s)" % (path, error.strerror))


class Patterns:
    """The generator's pattern file, read strictly."""

    def __init__(self, path):
        self.path = path
        self.chains = {}
        self.inputs = None
        self.outputs = None
        self.patterns = []
        self.level = None
        self.shift_cycles = None
        summary = None
        current = None
        for number, line in enumerate(read_lines(path), 1):
            if not line or line.startswith("#"):
                continue
            fields = line.split(" ")
            if "" in fields:
                self.fail(number, "empty field")
            word = fields[0]
            if summary is not None:
                self.fail(number, "text after the summary")
            if current is not None:
                current = self.pattern_line(number, fields, current)
                continue
            if word == "level" and len(fields) == 2 and self.level is None:
                self.level = fields[1]
            elif word == "shift_cycles" and len(fields) == 2 and fields[1].isdigit() and self.shift_cycles is None:
                self.shift_cycles = int(fields[1])
            elif word == "chain" and len(fields) == 6 and fields[1].isdigit() and fields[3].isdigit():
                if self.patterns or int(fields[1]) in self.chains:
                    self.fail(number, "chain line out of place")
                self.chains[int(fields[1])] = {"domain": fields[2], "length": int(fields[3]),
                                               "scan_in": fields[4], "scan_out": fields[5]}
            elif word == "inputs" and self.inputs is None and not self.patterns:
                self.inputs = fields[1:]
            elif word == "outputs" and self.outputs is None and not self.patterns:
                self.outputs = fields[1:]
            elif word == "pattern" and len(fields) == 5 and fields[1].isdigit() and fields[4].isdigit():
                if None in (self.level, self.shift_cycles, self.inputs, self.outputs) or not self.chains:
                    self.fail(number, "pattern before the whole header")
                if int(fields[1]) != len(self.patterns):
                    self.fail(number, "pattern %s out of order" % fields[1])
                current = {"index": int(fields[1]), "kind": fields[2], "domain": fields[3],
                           "pulses": int(fields[4]), "load": {}, "unload": {}, "line": number, "sram_reads": []}
                self.check_kind(current)
            elif word == "summary" and len(fields) == 5 and fields[1] == "patterns" and \
                    fields[3] == "shift_cycles_total" and fields[2].isdigit() and fields[4].isdigit():
                summary = (int(fields[2]), int(fields[4]))
            else:
                self.fail(number, "cannot read '%s'" % line[:60])
        if current is not None:
            raise CheckError("%s: pattern %d has no end" % (path, current["index"]))
        if summary is None:
            raise CheckError("%s has no summary line" % path)
        if not self.patterns:
            raise CheckError("%s holds no patterns" % path)
        total = (len(self.patterns) + 1) * self.shift_cycles
        if summary != (len(self.patterns), total):
            raise CheckError("%s: the summary gives %d patterns and %d shift cycles, the file holds %d and %d"
                             % (path, summary[0], summary[1], len(self.patterns), total))
        if self.patterns[0]["kind"] != "chain":
            raise CheckError("%s: pattern 0 is not the chain test" % path)

    def fail(self, number, what):
        raise CheckError("%s line %d: %s" % (self.path, number, what))

    def check_kind(self, pattern):
        if pattern["kind"] == "chain":
            if pattern["domain"] != "-" or pattern["pulses"] != 0:
                self.fail(pattern["line"], "a chain pattern has domain - and 0 pulses")
        elif pattern["kind"] == "capture":
            if not 1 <= pattern["pulses"] <= MOST_PULSES:
                self.fail(pattern["line"], f"a capture gives 1 to {MOST_PULSES} pulses")
        else:
            self.fail(pattern["line"], "unknown pattern kind %s" % pattern["kind"])

    def pattern_line(self, number, fields, pattern):
        word = fields[0]
        capture = pattern["kind"] == "capture"
        if word == "sram_reads" and number == pattern["line"] + 1:
            if not capture or pattern["pulses"] < 2:
                self.fail(number, "pattern %d of %d pulses cannot read a word that it wrote"
                          % (pattern["index"], pattern["pulses"]))
            if len(fields) < 2 or len(set(fields[1:])) != len(fields) - 1:
                self.fail(number, "sram_reads of pattern %d names no SRAM or one twice" % pattern["index"])
            pattern["sram_reads"] = fields[1:]
        elif word in ("load", "unload") and len(fields) == 3 and fields[1].isdigit():
            chain = int(fields[1])
            if chain not in self.chains or chain in pattern[word]:
                self.fail(number, "%s of chain %d repeated or unknown" % (word, chain))
            if len(fields[2]) != self.chains[chain]["length"]:
                self.fail(number, "%s %d holds %d bits for a chain of %d" % (word, chain, len(fields[2]),
                                                                              self.chains[chain]["length"]))
            allowed = "01" if word == "load" else "01x"
            if fields[2].strip(allowed):
                self.fail(number, "%s bits other than %s" % (word, allowed))
            pattern[word][chain] = fields[2]
        elif word in ("inputs", "outputs") and capture and len(fields) == 2 and word not in pattern:
            header = self.inputs if word == "inputs" else self.outputs
            if len(fields[1]) != len(header) or fields[1].strip("01" if word == "inputs" else "01x"):
                self.fail(number, "%s of pattern %d do not match the header" % (word, pattern["index"]))
            pattern[word] = fields[1]
        elif word in ("inputs", "outputs") and capture and len(fields) == 1 and word not in pattern:
            header = self.inputs if word == "inputs" else self.outputs
            if header:
                self.fail(number, "%s of pattern %d do not match the header" % (word, pattern["index"]))
            pattern[word] = ""
        elif word == "end" and len(fields) == 1:
            for part in ("load", "unload"):
                if len(pattern[part]) != len(self.chains):
                    self.fail(number, "pattern %d lacks a %s line" % (pattern["index"], part))
            if capture and ("inputs" not in pattern or "outputs" not in pattern):
                self.fail(number, "capture pattern %d lacks its inputs or outputs" % pattern["index"])
            pattern.setdefault("inputs", "")
            pattern.setdefault("outputs", "")
            self.patterns.append(pattern)
            return None
        else:
            self.fail(number, "cannot read '%s' in pattern %d" % (" ".join(fields)[:60], pattern["index"]))
        return pattern


def read_faults(path, patterns):
    faults = []
    seen = set()
    for number, line in enumerate(read_lines(path), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split(" ")
        where = "%s line %d" % (path, number)
        tagged = fields[-1] == "shadow"
        if tagged:
            fields = fields[:-1]
        if "" in fields or len(fields) not in (3, 4) or fields[0] not in CLASSES:
            raise CheckError("%s: cannot read '%s'" % (where, line[:80]))
        kind, pin, value = fields[:3]
        if value not in ("0", "1") or "/" not in pin:
            raise CheckError("%s: cannot read '%s'" % (where, line[:80]))
        detected = kind in DETECTED
        if detected != (len(fields) == 4):
            raise CheckError("%s: a pattern is given for classes DC and DT alone" % where)
        # Class SR is the shadow by its meaning, tagged or not
        fault = {"class": kind, "pin": pin, "value": int(value), "shadow": tagged or kind == "SR"}
        if detected:
            if not fields[3].isdigit() or int(fields[3]) >= len(patterns.patterns):
                raise CheckError("%s: no pattern %s" % (where, fields[3]))
            fault["pattern"] = int(fields[3])
            if (patterns.patterns[fault["pattern"]]["kind"] == "chain") != (kind == "DC"):
                raise CheckError("%s: class %s with a %s pattern" % (where, kind,
                                                                     patterns.patterns[fault["pattern"]]["kind"]))
        if (pin, value) in seen:
            raise CheckError("%s: %s stuck-at-%s is listed twice" % (where, pin, value))
        seen.add((pin, value))
        faults.append(fault)
    if not faults:
        raise CheckError("%s holds no faults" % path)
    return faults


def draw(items, count, seed, kinds):
    """A seeded sample, shared out between the classes by their sizes."""
    groups = {kind: [item for item in items if item["class"] == kind] for kind in kinds}
    total = sum(len(group) for group in groups.values())
    if total <= count:
        return [item for kind in kinds for item in groups[kind]], total
    generator = random.Random(seed)
    shares = {kind: (count * len(groups[kind])) // total for kind in kinds}
    for kind in kinds:
        if groups[kind] and shares[kind] == 0:
            shares[kind] = 1
    while sum(shares.values()) > count:
        largest = max(kinds, key=lambda kind: shares[kind])
        shares[largest] -= 1
    left = sorted(kinds, key=lambda kind: len(groups[kind]) - shares[kind], reverse=True)
    while sum(shares.values()) < count:
        for kind in left:
            if sum(shares.values()) < count and shares[kind] < len(groups[kind]):
                shares[kind] += 1
    chosen = []
    for kind in kinds:
        chosen += generator.sample(groups[kind], shares[kind])
    return chosen, total


def render(module, bit):
    """A bit of a connection as Verilog text."""
    if bit.startswith("'"):
        return "1'b" + bit[1:]
    found = re.match(r"^(.*)\[(\d+)\]$", bit)
    if found and found.group(1) in module.widths:
        base = found.group(1)
        return "%s%s[%s]" % (base, " " if base.startswith("\\") else "", found.group(2))
    return bit + " " if bit.startswith("\\") else bit


def instance_text(name):
    return "\\%s " % name if not re.match(r"^[A-Za-z_][\w$]*$", name) else name


class Level:
    """The netlists of one level, their chains and the cells that faults name."""

    def __init__(self, options):
        self.modules = {}
        self.owner = {}
        for path in options.netlist:
            found = Parser(path).modules()
            for name in found:
                self.owner[name] = path
            self.modules.update(found)
        if options.top not in self.modules:
            raise CheckError("no module %s in %s" % (options.top, " ".join(options.netlist)))
        self.top = self.modules[options.top]
        self.directions = read_directions(options.lef)
        self.tracer = Tracer(self.modules, self.directions)
        self.instances = {name: (master, pins) for master, name, pins in self.top.instances}
        self.memories = set()
        for path in options.model:
            with open(path) as handle:
                self.memories.update(MODULE_NAME.findall(handle.read()))

    def chains(self, reports):
        traced = {}
        if self.top.directions.get("scan_in") != "input":
            raise CheckError("%s has no scan_in port" % self.top.name)
        for bit in self.top.bits("scan_in"):
            index = port_index(bit)
            elements, _, end = self.tracer.trace(self.top, bit)
            _, length, domain = check_chain(index, elements, reports, self.top.name)
            traced[index] = {"length": length, "domain": domain, "scan_in": bit, "scan_out": end}
        return traced

    def resolve(self, fault):
        """The pin of a fault, and whether the cell drives it."""
        name, _, pin = fault["pin"].rpartition("/")
        if name not in self.instances:
            raise CheckError("fault %s: %s holds no instance %s" % (fault["pin"], self.top.name, name))
        master, pins = self.instances[name]
        base = pin.split("[")[0]
        if master in self.modules:
            width = len(self.modules[master].bits(base))
        else:
            width = len(pins.get(base, [])) or 1
        names = self.tracer.pin_bits(master, base, width)
        if pin not in names:
            raise CheckError("fault %s: %s has no pin %s" % (fault["pin"], master, pin))
        direction = self.tracer.direction(master, pin)
        if direction is None:
            raise CheckError("fault %s: no view gives the direction of %s/%s" % (fault["pin"], master, pin))
        return {"instance": name, "base": base, "position": names.index(pin), "width": width,
                "output": direction == "output"}

    def gate_masters(self):
        return {master for module in self.modules.values() for master, _, _ in module.instances
                if GATE.match(master)}

    def cell_masters(self):
        return {master for module in self.modules.values() for master, _, _ in module.instances
                if master not in self.modules and master not in self.memories and VT_SUFFIX.search(master)
                and not GATE.match(master)}

    def memory_paths(self, module=None, prefix="dut", owner=""):
        """Each SRAM by the generator's name (block/instance) and its path in the simulation."""
        module = module or self.top
        paths = []
        for master, name, _ in module.instances:
            path = "%s.%s" % (prefix, instance_text(name))
            if master in self.memories:
                paths.append((owner + name, path))
            elif master in self.modules:
                paths += self.memory_paths(self.modules[master], path, owner + name + "/")
        return paths


def isolate_pins(level, pins, path):
    """The level's own netlist with each faulted pin on a net of its own.

    The simulator merges a cell's input port with the net outside, so a force
    on the port would move every load of the net. Each input pin here takes a
    new net that a continuous assignment drives from the old one, and the
    fault forces that net alone. An output pin drives a new net that drives
    the old one, so that its force reaches every load. The simulator runs a
    force on a net that a cell drives about fifteen times slower, so the
    output's new net takes the pin through one more assignment.
    """
    source = level.owner[level.top.name]
    with open(source) as handle:
        text = handle.read()
    start = re.search(r"^module\s+%s\b" % re.escape(level.top.name), text, re.M)
    end = text.index("endmodule", start.end())
    header_end = text.index(";", start.end()) + 1
    edits = []
    declarations = []
    assignments = []
    groups = {}
    for number, entry in enumerate(pins):
        entry["target"] = "atpg_pin_%d" % number
        declarations.append(" wire %s;" % entry["target"])
        if entry["output"]:
            entry["connection"] = "atpg_drive_%d" % number
            declarations.append(" wire %s;" % entry["connection"])
            assignments.append(" assign %s = %s;" % (entry["target"], entry["connection"]))
        else:
            entry["connection"] = entry["target"]
        groups.setdefault((entry["instance"], entry["base"]), []).append(entry)
    for (name, base), entries in groups.items():
        master, connections = level.instances[name]
        width = entries[0]["width"]
        bits = connections.get(base, [])
        for entry in entries:
            net = render(level.top, bits[entry["position"]]) if bits else None
            if net and not entry["output"]:
                assignments.append(" assign %s = %s;" % (entry["target"], net))
            elif net and not net.startswith("1'b"):
                assignments.append(" assign %s = %s;" % (net, entry["target"]))
        # A writer may escape a name that needs no escape, such as clockgate$_45
        escaped = re.escape("\\%s " % name).replace(r"\ ", r"\s")
        found = re.compile(r"(^|\s)%s\s+(?:%s|%s)\s*\(" % (re.escape(master), escaped, re.escape(instance_text(name)).replace(
            r"\ ", r"\s"))).search(text, header_end, end)
        if not found:
            raise CheckError("cannot find instance %s in %s" % (name, source))
        open_at = found.end() - 1
        close_at = statement_end(text, open_at)
        pin_at = re.compile(r"\.%s\s*\(" % re.escape(base)).search(text, open_at, close_at)
        if bits and not pin_at:
            raise CheckError("cannot find pin %s of %s in %s" % (base, name, source))
        if bits:
            rendered = [render(level.top, bit) for bit in bits]
        elif entries[0]["output"]:
            rendered = ["atpg_open_%d_%d" % (len(edits), index) for index in range(width)]
            declarations += [" wire %s;" % net for net in rendered]
        else:
            rendered = ["1'bz"] * width
        for entry in entries:
            rendered[entry["position"]] = entry["connection"]
        replacement = rendered[0] if width == 1 else "{%s}" % ", ".join(rendered)
        if pin_at:
            edits.append((pin_at.end(), statement_end(text, pin_at.end() - 1), replacement))
        else:
            edits.append((open_at + 1, open_at + 1, ".%s(%s), " % (base, replacement)))
    pieces = []
    cursor = 0
    edits.sort()
    for begin, finish, replacement in edits:
        if begin < cursor:
            raise CheckError("overlapping pin edits in %s" % source)
        pieces.append(text[cursor:begin])
        pieces.append(replacement)
        cursor = finish
    pieces.append(text[cursor:])
    text = "".join(pieces)
    start = re.search(r"^module\s+%s\b" % re.escape(level.top.name), text, re.M)
    header_end = text.index(";", start.end()) + 1
    end = text.index("endmodule", header_end)
    text = (text[:header_end] + "\n" + "\n".join(declarations) + "\n" + text[header_end:end]
            + "\n".join(assignments) + "\n" + text[end:])
    with open(path, "w") as handle:
        handle.write(text)


def statement_end(text, open_at):
    """The position of the parenthesis that closes the one at open_at."""
    depth = 0
    index = open_at
    while index < len(text):
        character = text[index]
        if character == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise CheckError("unbalanced parentheses in a netlist")


def write_design(level, file, clocks, faults, path, stimulus):
    top = level.top
    width = len(top.bits("scan_in"))
    inputs = file.inputs
    outputs = file.outputs
    shift_values = "".join("1" if is_reset(name.split("[")[0]) else "0" for name in reversed(inputs))
    lines = [
        "`timescale 1ns / 1ps",
        "// %s under the stuck-at test protocol, with its faults and memories" % top.name,
        "package atpg_check_setup;",
        "  localparam int WIDTH = %d;" % width,
        "  localparam int CLOCKS = %d;" % len(clocks),
        "  localparam int INPUT_COUNT = %d;" % len(inputs),
        "  localparam int OUTPUT_COUNT = %d;" % len(outputs),
        "  localparam int INPUTS = %d;" % max(1, len(inputs)),
        "  localparam int OUTPUTS = %d;" % max(1, len(outputs)),
        "  localparam logic [INPUTS-1:0] SHIFT_INPUTS = %d'b%s;" % (max(1, len(inputs)), shift_values or "0"),
        '  localparam string STIMULUS = "%s";' % os.path.abspath(stimulus),
        "endpackage",
        "",
        "module atpg_check_design (",
        "  input  logic [%d:0] clock," % (len(clocks) - 1),
        "  input  logic scan_en,",
        "  input  logic [%d:0] scan_in," % (width - 1),
        "  input  logic [%d:0] inputs," % (max(1, len(inputs)) - 1),
        "  output wire  [%d:0] scan_out," % (width - 1),
        "  output wire  [%d:0] outputs" % (max(1, len(outputs)) - 1),
        ");",
        "",
    ]
    input_index = {name: index for index, name in enumerate(inputs)}
    output_index = {name: index for index, name in enumerate(outputs)}
    connections = []
    body = []
    for name in top.ports:
        direction = top.directions[name]
        if name in clocks:
            connections.append("    .%s(clock[%d])" % (name, clocks.index(name)))
            continue
        if name == "scan_en":
            connections.append("    .scan_en(scan_en)")
            continue
        if name == "test_mode":
            connections.append("    .test_mode(1'b1)")
            continue
        bits = top.bits(name)
        range_text = "[%d:%d] " % top.widths[name] if name in top.widths else ""
        body.append("  wire %sport_%s;" % (range_text, name))
        connections.append("    .%s(port_%s)" % (name, name))
        for bit in bits:
            local = "port_" + bit
            if name == "scan_in":
                body.append("  assign %s = scan_in[%d];" % (local, port_index(bit)))
            elif name == "scan_out":
                body.append("  assign scan_out[%d] = %s;" % (port_index(bit), local))
            elif direction == "input" and bit in input_index:
                body.append("  assign %s = inputs[%d];" % (local, input_index[bit]))
            elif direction == "input":
                body.append("  assign %s = 1'b%d;" % (local, 1 if is_reset(name) else 0))
            elif bit in output_index:
                body.append("  assign outputs[%d] = %s;" % (output_index[bit], local))
    if not outputs:
        body.append("  assign outputs = 1'b0;")
    lines += body
    lines += ["", "  %s dut (" % top.name, ",\n".join(connections), "  );", ""]

    memories = [path for _, path in level.memory_paths()]
    lines.append("  task automatic clear_memories();")
    for memory in memories:
        lines.append("    for (int row = 0; row < $size(%s.mem); row++) begin" % memory)
        lines.append("      %s.mem[row] = 'x;" % memory)
        lines.append("    end")
        lines.append("    %s.rd_out = 'x;" % memory)
    lines += ["  endtask", ""]

    # The generator takes every SRAM's read data as unknown in a shift cycle
    lines.append("  task automatic clear_reads();")
    for memory in memories:
        lines.append("    %s.rd_out = 'x;" % memory)
    lines += ["  endtask", ""]

    # Known bits of each SRAM's read data, before a pulse of a capture
    lines.append("  task automatic show_reads(input int segment, input int pulse);")
    lines.append("    string text;")
    lines.append("    int known;")
    lines.append('    text = "";')
    for memory in memories:
        lines.append("    known = 0;")
        lines.append("    for (int bit_index = 0; bit_index < $bits(%s.rd_out); bit_index++) begin" % memory)
        lines.append("      known += %s.rd_out[bit_index] === 1'b0 || %s.rd_out[bit_index] === 1'b1;" % (memory, memory))
        lines.append("    end")
        lines.append('    text = {text, $sformatf(" %0d", known)};')
    lines.append('    $display("reads %0d %0d%s", segment, pulse, text);')
    lines += ["  endtask", ""]

    lines.append("  task automatic set_fault(input int index, input bit active);")
    lines.append("    case (index)")
    for number, fault in enumerate(faults):
        target = "dut.%s" % fault["force"]["target"]
        lines.append("      %d: if (active) force %s = 1'b%d; else release %s;" % (number, target, fault["value"],
                                                                               target))
    lines += ["      default: $fatal(1, \"no fault %0d\", index);", "    endcase", "  endtask", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def load_bits(pattern, chains, shift_cycles, width):
    """The scan_in words of each load cycle, filler first on the shorter chains."""
    words = []
    for cycle in range(shift_cycles):
        word = ["0"] * width
        for index, chain in chains.items():
            filler = shift_cycles - chain["length"]
            if pattern is not None and cycle >= filler:
                word[port_index(chain["scan_in"])] = pattern["load"][index][cycle - filler]
        words.append("".join(word))
    return words


def prepare(options):
    for name in ("patterns.txt", "faults.txt", "report.txt"):
        path = os.path.join(options.results, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise CheckError("the generator's %s is missing or empty" % path)
    reports = {}
    for entry in options.chains:
        name, _, path = entry.partition("=")
        if not path:
            raise CheckError("--chains takes MODULE=REPORT, not %s" % entry)
        reports[name] = read_chains(path)
    for path in options.model + [options.bench, options.gate]:
        if not os.path.isfile(path):
            raise CheckError("cannot read %s" % path)

    level = Level(options)
    traced = level.chains(reports)
    file = Patterns(os.path.join(options.results, "patterns.txt"))
    if file.level != level.top.name:
        raise CheckError("the patterns are of level %s, not %s" % (file.level, level.top.name))

    # Chains and ports of the file against the netlist
    if sorted(file.chains) != sorted(traced):
        raise CheckError("the patterns list chains %s, the netlist holds %s" % (sorted(file.chains), sorted(traced)))
    for index, chain in traced.items():
        given = file.chains[index]
        for key in ("length", "domain", "scan_in", "scan_out"):
            if given[key] != chain[key]:
                raise CheckError("chain %d: the patterns give %s %s, the netlist %s" % (index, key, given[key],
                                                                                      chain[key]))
    if file.shift_cycles < max(chain["length"] for chain in traced.values()):
        raise CheckError("shift_cycles %d is less than the longest chain" % file.shift_cycles)
    clocks = sorted({chain["domain"] for chain in traced.values()})
    for clock in clocks:
        if level.top.directions.get(clock) != "input":
            raise CheckError("chains run on %s, which is not an input of %s" % (clock, level.top.name))
    input_bits = {bit for name in level.top.ports if level.top.directions[name] == "input"
                  for bit in level.top.bits(name)}
    output_bits = {bit for name in level.top.ports if level.top.directions[name] == "output"
                   for bit in level.top.bits(name)}
    for name in file.inputs:
        base = name.split("[")[0]
        if name not in input_bits or base in PROTOCOL_PINS or base in clocks:
            raise CheckError("the inputs header names %s, which is not a capture input of %s" % (name,
                                                                                               level.top.name))
    for name in file.outputs:
        if name not in output_bits:
            raise CheckError("the outputs header names %s, which is not an output of %s" % (name, level.top.name))
    if len(set(file.inputs)) != len(file.inputs) or len(set(file.outputs)) != len(file.outputs):
        raise CheckError("the inputs or outputs header names a pin twice")
    for pattern in file.patterns:
        if pattern["kind"] == "capture" and pattern["domain"] not in clocks:
            raise CheckError("pattern %d pulses %s, which drives no chain" % (pattern["index"], pattern["domain"]))

    # Every fault must name a pin of the level's own cells
    faults = read_faults(os.path.join(options.results, "faults.txt"), file)
    for fault in faults:
        fault["force"] = level.resolve(fault)

    # Samples
    notes = []
    captures = [pattern["index"] for pattern in file.patterns if pattern["kind"] == "capture"]
    if len(captures) <= options.patterns:
        sampled = captures
        notes.append("patterns: the chain test and all %d capture patterns, fewer than the %d asked for"
                     % (len(captures), options.patterns))
    else:
        sampled = sorted(random.Random(options.seed).sample(captures, options.patterns))
        notes.append("patterns: the chain test and %d of %d capture patterns (seed %d)"
                     % (len(sampled), len(captures), options.seed))
    sampled = [0] + sampled
    detected, total = draw(faults, options.detected, options.seed + 1, DETECTED)
    notes.append(sample_note("detected faults", detected, total, options.detected, options.seed + 1, DETECTED))
    undetectable, total = draw(faults, options.undetectable, options.seed + 2, UNDETECTABLE)
    notes.append(sample_note("undetectable faults", undetectable, total, options.undetectable, options.seed + 2,
                             UNDETECTABLE))

    # SRAM samples: patterns that read a word that they wrote, and faults of
    # the shadow, each with its own count
    memories = level.memory_paths()
    names = [name for name, _ in memories]
    for pattern in file.patterns:
        for name in pattern["sram_reads"]:
            if name not in names:
                raise CheckError("pattern %d reads %s, which is no SRAM of %s" % (pattern["index"], name,
                                                                                 level.top.name))
    shortfalls = []

    def missing(what, pool, asked):
        if pool:
            if not asked:
                shortfalls.append("%s: the results hold %d, but none were sampled" % (what, pool))
            return
        if asked and memories:
            shortfalls.append("%s: the results hold none, although %s holds %d SRAM%s"
                              % (what, level.top.name, len(memories), "s" if len(memories) > 1 else ""))
        else:
            notes.append("%s: the results hold none, and %s" % (
                what, "none were asked for" if memories else "%s has no SRAMs" % level.top.name))

    reading = [pattern["index"] for pattern in file.patterns if pattern["sram_reads"]]
    if len(reading) <= options.sram_patterns:
        sram_sampled = reading
    else:
        sram_sampled = sorted(random.Random(options.seed + 3).sample(reading, options.sram_patterns))
    if sram_sampled and len(reading) <= options.sram_patterns:
        notes.append("SRAM patterns: all %d patterns with a sram_reads line, fewer than the %d asked for"
                     % (len(reading), options.sram_patterns))
    elif sram_sampled:
        notes.append("SRAM patterns: %d of %d patterns with a sram_reads line (seed %d)"
                     % (len(sram_sampled), len(reading), options.seed + 3))
    missing("SRAM patterns", len(reading), options.sram_patterns)
    shadow = [fault for fault in faults if fault["shadow"]]
    shadow_detected, total = draw(shadow, options.shadow_detected, options.seed + 4, DETECTED)
    if shadow_detected:
        notes.append(sample_note("detected shadow faults", shadow_detected, total, options.shadow_detected,
                                 options.seed + 4, DETECTED))
    missing("detected shadow faults", total, options.shadow_detected)
    undetected = tuple(kind for kind in CLASSES if kind not in DETECTED)
    shadow_undetected, total = draw(shadow, options.shadow_undetected, options.seed + 5, undetected)
    if shadow_undetected:
        notes.append(sample_note("undetected shadow faults", shadow_undetected, total, options.shadow_undetected,
                                 options.seed + 5, tuple(kind for kind in undetected
                                                         if any(fault["class"] == kind for fault in shadow))))
    missing("undetected shadow faults", total, options.shadow_undetected)

    # A fault in two samples is simulated once and judged by both
    chosen = []
    for fault in detected + undetectable + shadow_detected + shadow_undetected:
        if fault not in chosen:
            chosen.append(fault)

    os.makedirs(options.out, exist_ok=True)
    shared = {}
    for fault in chosen:
        entry = fault["force"]
        shared.setdefault((entry["instance"], entry["base"], entry["position"]), entry)
    own = os.path.join(options.out, "netlist_%s.v" % level.top.name)
    isolate_pins(level, list(shared.values()), own)
    for fault in chosen:
        entry = fault["force"]
        entry["target"] = shared[(entry["instance"], entry["base"], entry["position"])]["target"]

    # Runs. Each begins with a flush of every chain, so that it does not
    # depend on the run before. The good machine starts from unknown flops.
    # A detected fault is switched on after a flush of unknowns, of zeros and
    # of ones in turn: a flop that the fault stops from shifting then holds an
    # unknown value, and each known one. An undetected fault is on from the
    # start and sees the sampled patterns one after another, each unload
    # overlapped with the next load, so that the whole run is one that the
    # faulty part can be given. A shadow fault sees the SRAM patterns too.
    widened = [0] + sorted(set(sampled[1:]) | set(sram_sampled))
    good = sorted(set(widened) | {fault["pattern"] for fault in chosen if fault["class"] in DETECTED})
    runs = [{"fault": -1, "start": "x", "patterns": [pattern]} for pattern in good]
    for number, fault in enumerate(chosen):
        if fault["class"] in DETECTED:
            for start in ("x", "0", "1"):
                runs.append({"fault": number, "start": start, "patterns": [fault["pattern"]]})
    for number, fault in enumerate(chosen):
        if fault["class"] not in DETECTED:
            runs.append({"fault": number, "start": "0", "patterns": widened if fault["shadow"] else sampled,
                         "early": True})
    segments = []
    width = len(level.top.bits("scan_in"))
    stimulus = os.path.join(options.out, "stimulus.txt")
    with open(stimulus, "w") as handle:
        for number, run in enumerate(runs):
            handle.write("run %d %d\n" % (number, run["fault"]))
            if run.get("early"):
                handle.write("inject -\n")
            handle.write(("load %s\n" % (run["start"] * width)) * file.shift_cycles)
            if run["fault"] >= 0 and not run.get("early"):
                handle.write("inject -\n")
            for place, index in enumerate(run["patterns"]):
                pattern = file.patterns[index]
                if place + 1 < len(run["patterns"]):
                    following = file.patterns[run["patterns"][place + 1]]
                elif index + 1 < len(file.patterns):
                    following = file.patterns[index + 1]
                else:
                    following = None
                domain = clocks.index(pattern["domain"]) if pattern["kind"] == "capture" else 0
                handle.write("segment %d %d %d\n" % (len(segments), pattern["pulses"], domain))
                segments.append({"run": number, "pattern": index, "fault": run["fault"], "start": run["start"]})
                if place == 0:
                    for word in load_bits(pattern, traced, file.shift_cycles, width):
                        handle.write("load %s\n" % word)

                # Every SRAM word is unknown until the capture writes it
                if pattern["kind"] == "capture":
                    handle.write("clear -\n")
                    handle.write("capture %s\n" % (pattern["inputs"] or "-"))
                for word in load_bits(following, traced, file.shift_cycles, width):
                    handle.write("unload %s\n" % word)
            handle.write("end\n")

    # Design, models and the file list
    cells = os.path.join(options.out, "cells.v")
    write_cells(options.cells, level.cell_masters(), cells)
    gates = os.path.join(options.out, "gates.v")
    with open(options.gate) as handle:
        model = handle.read()
    if "module atpg_icg " not in model:
        raise CheckError("%s holds no module atpg_icg" % options.gate)
    shared, _, body = model.partition("module atpg_icg ")
    with open(gates, "w") as handle:
        handle.write(shared)
        for master in sorted(level.gate_masters()):
            handle.write("module %s %s\n" % (master, body))
    design = os.path.join(options.out, "atpg_check_design.sv")
    write_design(level, file, clocks, chosen, design, stimulus)
    netlists = [own if path == level.owner[level.top.name] else path for path in options.netlist]
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        for path in [cells, gates] + options.model + netlists + [design, options.bench]:
            handle.write(os.path.abspath(path) + "\n")

    used = sorted({segment["pattern"] for segment in segments})
    plan = {
        "level": level.top.name,
        "notes": notes,
        "chains": {str(index): {"port": port_index(chain["scan_in"]), "length": chain["length"]}
                   for index, chain in traced.items()},
        "outputs": file.outputs,
        "patterns": {str(index): {key: file.patterns[index][key] for key in
                                  ("kind", "domain", "pulses", "unload", "outputs", "sram_reads")} for index in used},
        "sampled": sampled,
        "sram_sampled": sram_sampled,
        "memories": names,
        "shortfalls": shortfalls,
        "faults": [{key: fault[key] for key in ("class", "pin", "value", "pattern", "shadow") if key in fault}
                   for fault in chosen],
        "runs": len(runs),
        "segments": segments,
    }
    with open(os.path.join(options.out, "plan.json"), "w") as handle:
        json.dump(plan, handle)
    print("%d runs of %d patterns written to %s" % (len(runs), len(segments), stimulus))


def sample_note(what, chosen, total, asked, seed, kinds):
    counts = ", ".join("%s %d" % (kind, sum(1 for fault in chosen if fault["class"] == kind)) for kind in kinds)
    if total <= asked:
        return "%s: all %d of classes %s (%s), fewer than the %d asked for" % (what, total, "/".join(kinds), counts,
                                                                             asked)
    return "%s: %d of %d of classes %s (%s, seed %d)" % (what, len(chosen), total, "/".join(kinds), counts, seed)


def read_responses(path, segments, runs, chains):
    """Unload samples and outputs of each pattern that a run applied, from the simulation log."""
    scans = {}
    outputs = {}
    reads = {}
    done = set()
    ended = False
    for line in read_lines(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "scan" and len(fields) == 4:
            scans.setdefault(int(fields[1]), {})[int(fields[2])] = fields[3]
        elif fields[0] == "outputs" and len(fields) in (2, 3):
            outputs[int(fields[1])] = fields[2] if len(fields) == 3 else ""
        elif fields[0] == "reads" and len(fields) >= 3:
            reads.setdefault(int(fields[1]), {})[int(fields[2])] = [int(count) for count in fields[3:]]
        elif fields[0] == "done" and len(fields) == 2:
            done.add(int(fields[1]))
        elif line.startswith("ATPG BENCH END"):
            ended = True
    if not ended:
        raise CheckError("the simulation log %s does not reach its end" % path)
    missing = sorted(set(range(runs)) - done)
    if missing:
        raise CheckError("%d runs, the first run %d, are missing from the simulation log" % (len(missing), missing[0]))
    responses = []
    for number in range(len(segments)):
        if number not in scans:
            raise CheckError("pattern %d of run %d is missing from the simulation log"
                             % (segments[number]["pattern"], segments[number]["run"]))
        unload = {}
        for index, chain in chains.items():
            samples = []
            for cycle in range(chain["length"]):
                if cycle not in scans[number]:
                    raise CheckError("run %d lacks unload cycle %d" % (segments[number]["run"], cycle))
                samples.append(scans[number][cycle][chain["port"]])
            unload[index] = "".join(samples)
        responses.append({"unload": unload, "outputs": outputs.get(number, ""), "reads": reads.get(number)})
    return responses


def positions(pattern, plan):
    """Every observed bit of a pattern, with the value that the file expects."""
    for index in sorted(plan["chains"], key=int):
        for sample, value in enumerate(pattern["unload"][index]):
            yield ("unload", index, sample), value
    if pattern["kind"] == "capture":
        for number, value in enumerate(pattern["outputs"]):
            yield ("outputs", number, None), value


def value_at(response, where):
    kind, index, sample = where
    return response["unload"][index][sample] if kind == "unload" else response["outputs"][index]


def describe(where, plan):
    kind, index, sample = where
    return "chain %s sample %d" % (index, sample) if kind == "unload" else "output %s" % plan["outputs"][index]


def judge(options):
    try:
        with open(os.path.join(options.out, "plan.json")) as handle:
            plan = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read the check's plan in %s (%s)" % (options.out, error))
    for note in plan["notes"]:
        print(note)
    runs = plan["segments"]
    responses = read_responses(options.log, runs, plan["runs"], plan["chains"])
    for number, run in enumerate(runs):
        pattern = plan["patterns"][str(run["pattern"])]
        if pattern["kind"] == "capture" and len(responses[number]["outputs"]) != len(plan["outputs"]):
            raise CheckError("run %d gives %d outputs, the header names %d" % (run["run"],
                             len(responses[number]["outputs"]), len(plan["outputs"])))
    good = {}
    failed = 0
    items = 0

    # Good machine against the file
    for number, run in enumerate(runs):
        if run["fault"] >= 0:
            continue
        pattern = plan["patterns"][str(run["pattern"])]
        response = responses[number]
        good[run["pattern"]] = response
        compared = {"unload": 0, "outputs": 0}
        wrong = []
        for where, expected in positions(pattern, plan):
            if expected == "x":
                continue
            compared[where[0]] += 1
            simulated = value_at(response, where)
            if simulated != expected:
                wrong.append((where, expected, simulated))
        items += 1
        title = "pattern %d %s" % (run["pattern"], pattern["kind"])
        if pattern["kind"] == "capture":
            title += " %s %d" % (pattern["domain"], pattern["pulses"])
        if run["pattern"] in plan["sram_sampled"]:
            title += " (reads %s)" % " ".join(pattern["sram_reads"])
        elif run["pattern"] not in plan["sampled"]:
            title += " (detects a sampled fault)"

        # Each SRAM that the pattern reads must give known data before one of
        # its pulses after the first, as the generator lists it
        unread = []
        known = []
        for name in pattern["sram_reads"]:
            frames = response["reads"] or {}
            for pulse in range(1, pattern["pulses"]):
                if len(frames.get(pulse, [])) != len(plan["memories"]):
                    raise CheckError("run %d gives no read data of the SRAMs before pulse %d" % (run["run"], pulse))
            count = max(frames[pulse][plan["memories"].index(name)] for pulse in range(1, pattern["pulses"]))
            known.append(count)
            if count == 0:
                unread.append(name)
        reads = ", SRAM read data known on up to %s bits" % " and ".join(str(count) for count in known) if known else ""
        if wrong:
            failed += 1
            where, expected, simulated = wrong[0]
            print("%s: FAIL, %d of %d compared bits differ, first %s: file %s, simulated %s"
                  % (title, len(wrong), compared["unload"] + compared["outputs"], describe(where, plan), expected,
                     simulated))
        elif unread:
            failed += 1
            print("%s: FAIL, the read data of %s is unknown before every pulse after the first"
                  % (title, " and ".join(unread)))
        else:
            print("%s: agrees on %d unload bits and %d outputs%s" % (title, compared["unload"], compared["outputs"],
                                                                    reads))

    # A detected fault must flip a compared bit of its pattern, and an
    # undetectable one must flip no bit of any pattern
    effects = {}
    for number, run in enumerate(runs):
        if run["fault"] < 0:
            continue
        pattern = plan["patterns"][str(run["pattern"])]
        flips = []
        unknown = 0
        for where, expected in positions(pattern, plan):
            before = value_at(good[run["pattern"]], where)
            after = value_at(responses[number], where)
            if before in "01" and after in "01" and before != after:
                flips.append((where, expected != "x", before, after))
            elif before in "01" and after == "x":
                unknown += 1
        entry = effects.setdefault(run["fault"], [])
        entry.append((run["pattern"], flips, unknown))

    for number, fault in enumerate(plan["faults"]):
        items += 1
        title = "fault %s %s stuck-at-%d" % (fault["class"], fault["pin"], fault["value"])
        if fault.get("shadow"):
            title += " shadow"
        results = effects.get(number, [])
        if fault["class"] in DETECTED:
            # A shadow fault must reach the unloaded chains
            pattern = results[0][0]
            kind = "unload" if fault.get("shadow") else "compared"
            counted = [[flip for flip in flips if flip[1] and (kind == "compared" or flip[0][0] == "unload")]
                       for _, flips, _ in results]
            counts = [len(flips) for flips in counted]
            first = [flip for flips in counted for flip in flips][:1]
            if len(results) != 3 or min(counts[1:]) == 0:
                failed += 1
                print("%s, pattern %d: FAIL, %s %s bits flip after flushes of x, 0 and 1 (%s become unknown)"
                      % (title, pattern, ", ".join(str(count) for count in counts), kind,
                         ", ".join(str(result[2]) for result in results)))
            elif counts[0]:
                print("%s, pattern %d: detected from unknown flops, %d %s bits flip, first %s"
                      % (title, pattern, counts[0], kind, describe(first[0][0], plan)))
            else:
                print("%s, pattern %d: detected after flushes of 0 and 1 alone, %d and %d %s bits flip, first %s"
                      % (title, pattern, counts[1], counts[2], kind, describe(first[0][0], plan)))
        else:
            flipped = [(pattern, flips) for pattern, flips, _ in results if flips]
            unknown = sum(result[2] for result in results)
            if flipped:
                failed += 1
                pattern, flips = flipped[0]
                where, _, before, after = flips[0]
                print("%s, %d patterns: FAIL, pattern %d %s goes from %s to %s (%d patterns changed)"
                      % (title, len(results), pattern, describe(where, plan), before, after, len(flipped)))
            else:
                print("%s, %d patterns: no bit flips%s" % (title, len(results),
                                                          ", %d become unknown" % unknown if unknown else ""))

    for shortfall in plan["shortfalls"]:
        print("%s: FAIL" % shortfall)
    patterns = sum(1 for run in runs if run["fault"] < 0)
    detected = sum(1 for fault in plan["faults"] if fault["class"] in DETECTED)
    if failed or plan["shortfalls"]:
        verdict = "%d of %d items disagree with the simulation of %s" % (failed, items, plan["level"])
        if plan["shortfalls"]:
            count = len(plan["shortfalls"])
            verdict += ", and %d SRAM sample%s empty" % (count, "s are" if count > 1 else " is")
        print("ATPG CHECK FAIL: %s" % verdict)
        return 1
    shadow = [fault for fault in plan["faults"] if fault.get("shadow")]
    if plan["sram_sampled"] or shadow:
        shadow_detected = sum(1 for fault in shadow if fault["class"] in DETECTED)
        print("ATPG CHECK PASS: %d patterns (%d reading SRAMs), %d detected (%d shadow) and %d undetected "
              "(%d shadow) faults of %s agree with the simulation"
              % (patterns, len(plan["sram_sampled"]), detected, shadow_detected, len(plan["faults"]) - detected,
                 len(shadow) - shadow_detected, plan["level"]))
        return 0
    print("ATPG CHECK PASS: %d patterns, %d detected and %d undetectable faults of %s agree with the simulation"
          % (patterns, detected, len(plan["faults"]) - detected, plan["level"]))
    return 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="sample the results and write the simulation's inputs")
    setup.add_argument("--top", required=True, help="module of the level")
    setup.add_argument("--netlist", action="append", required=True, help="final netlist of a level")
    setup.add_argument("--chains", action="append", required=True, metavar="MODULE=REPORT",
                       help="stitching report of a level")
    setup.add_argument("--lef", action="append", default=[], help="view with the pin directions of cells")
    setup.add_argument("--cells", required=True, help="folder of the kit's cell models")
    setup.add_argument("--model", action="append", default=[], help="model of a macro")
    setup.add_argument("--gate", required=True, help="model of the clock gate cell")
    setup.add_argument("--bench", required=True, help="the testbench")
    setup.add_argument("--results", required=True, help="folder of patterns.txt, faults.txt and report.txt")
    setup.add_argument("--out", required=True, help="folder for the simulation's inputs")
    setup.add_argument("--patterns", type=int, required=True, help="capture patterns to simulate")
    setup.add_argument("--detected", type=int, required=True, help="faults of classes DC and DT to inject")
    setup.add_argument("--undetectable", type=int, required=True, help="faults of classes UT, UU and UR to inject")
    setup.add_argument("--sram-patterns", type=int, required=True, help="patterns with a sram_reads line to simulate")
    setup.add_argument("--shadow-detected", type=int, required=True,
                       help="detected faults of the SRAM shadow to inject")
    setup.add_argument("--shadow-undetected", type=int, required=True,
                       help="undetected faults of the SRAM shadow to inject")
    setup.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("judge", help="compare the simulation with the results")
    verdict.add_argument("--out", required=True, help="folder of the check's inputs")
    verdict.add_argument("--log", required=True, help="log of the simulation")
    options = parser.parse_args(argv)
    if options.command == "prepare":
        prepare(options)
        return 0
    return judge(options)


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CheckError as error:
        print("ATPG CHECK FAIL: %s" % error)
        sys.exit(1)
