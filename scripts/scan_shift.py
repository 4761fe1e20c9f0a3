#!/usr/bin/env python3
"""Traces the scan chains of stitched netlists and sets up their shift simulation."""

import argparse
import glob
import os
import random
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bB][01xXzZ_]+)|(\d+)|(\S)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PASSING = re.compile(r"^(BUF|HB|INV|AND\d|NAND\d)")
INVERTING = re.compile(r"^(INV|NAND\d)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")

# Cells that the search from one chain element to the next may pass, and the
# bits compared on each chain once it is full
SEARCH_DEPTH = 64
EXTRA_CYCLES = 128


class CheckError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def root(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


class Parser:
    """Reads the structural Verilog that the layout tool writes."""

    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError("cannot read the netlist %s (%s)" % (path, error.strerror))
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.items = []
        for escaped, word, constant, number, symbol in TOKEN.findall(text):
            if escaped:
                self.items.append(("\\" + escaped, "name"))
            elif word or constant:
                self.items.append((word or constant, "name" if word else "constant"))
            else:
                self.items.append((int(number), "number") if number else (symbol, "symbol"))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def take_item(self):
        if self.position >= len(self.items):
            raise CheckError("%s ends inside a statement" % self.path)
        self.position += 1
        return self.items[self.position - 1]

    def take(self, expected=None):
        value = self.take_item()[0]
        if expected is not None and value != expected:
            raise CheckError("%s: expected '%s', found '%s'" % (self.path, expected, value))
        return value

    def modules(self):
        found = {}
        while self.position < len(self.items):
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take()
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                self.statement(module)
            self.take()
            found[module.name] = module
        return found

    def statement(self, module):
        word = self.take()
        if word in ("input", "output", "inout", "wire"):
            width = None
            if self.peek() == "[":
                self.take("[")
                high = self.take()
                self.take(":")
                width = (high, self.take())
                self.take("]")
            while True:
                name = self.take()
                if width:
                    module.widths[name] = width
                if word != "wire":
                    module.directions[name] = word
                if self.take() == ";":
                    return
        if word == "assign":
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.take(";")
            for target, source in zip(left, right):
                if module.root(target) != module.root(source):
                    module.aliases[module.root(target)] = module.root(source)
            return
        name = self.take().lstrip("\\")
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((word, name, pins))

    def expression(self, module):
        """The bits of a connection, most significant first. Constants start with a quote."""
        value, kind = self.take_item()
        if value == "{":
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        if kind == "constant":
            return ["'" + digit for digit in value.split("'")[1][1:].replace("_", "").lower()]
        if kind != "name":
            raise CheckError("%s: unexpected '%s' in a connection" % (self.path, value))
        if self.peek() != "[":
            return module.bits(value)
        self.take("[")
        high = low = self.take()
        if self.peek() == ":":
            self.take()
            low = self.take()
        self.take("]")
        step = -1 if high >= low else 1
        return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]


def read_directions(paths):
    """Pin directions of each cell and macro, from their LEF views."""
    directions = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError("cannot read the LEF %s (%s)" % (path, error.strerror))
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
            pins = directions.setdefault(macro, {})
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", body, re.S | re.M):
                found = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = found.group(1).lower() if found else "input"
    return directions


def read_chains(path):
    """The stitching report: chain, clock domain, flops, first flop, last flop."""
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise CheckError("cannot read the chain report %s (%s)" % (path, error.strerror))
    chains = {}
    for fields in lines:
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError("%s: '%s' is not 'chain domain flops first last'" % (path, " ".join(fields)))
        chains[int(fields[0])] = (int(fields[2]), fields[3].replace("\\", ""), fields[4].replace("\\", ""),
                                  fields[1])
    if not chains:
        raise CheckError("%s lists no chains" % path)
    return chains


class Tracer:
    """Follows a chain through buffers, inverters and the gates at its end."""

    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.maps = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin.split("[")[0])
        if pin not in self.directions.get(master, {}):
            raise CheckError("no view gives the direction of %s/%s" % (master, pin))
        return self.directions[master][pin]

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            return self.modules[master].bits(pin)
        return ["%s[%d]" % (pin, bit) for bit in range(count - 1, -1, -1)] if count > 1 else [pin]

    def load_map(self, module):
        """Input pins on each net, and the nets of the scan outputs."""
        if module.name not in self.maps:
            loads = {}
            for index, (master, name, pins) in enumerate(module.instances):
                for pin, bits in pins.items():
                    for pin_bit, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                        if not net.startswith("'") and self.direction(master, pin_bit) != "output":
                            loads.setdefault(module.root(net), []).append((index, pin_bit))
            ends = {module.root(bit): bit for name in module.ports if name.startswith("scan_out")
                    for bit in module.bits(name)}
            self.maps[module.name] = (loads, ends)
        return self.maps[module.name]

    def output_of(self, module, index):
        master, name, pins = module.instances[index]
        for pin, bits in pins.items():
            if len(bits) == 1 and self.direction(master, pin) == "output":
                return module.root(bits[0])
        raise CheckError("%s has no connected output" % name)

    def next_element(self, module, net):
        """Chain elements that a net reaches, with the inversions on the way."""
        loads, ends = self.load_map(module)
        found = []
        seen = set()
        frontier = [(module.root(net), 0)]
        for _ in range(SEARCH_DEPTH):
            following = []
            for current, inversions in frontier:
                if current in seen:
                    continue
                seen.add(current)
                if current in ends:
                    found.append(("end", ends[current], inversions))
                for index, pin in loads.get(current, []):
                    master = module.instances[index][0]
                    if SCAN_FLOP.match(master) and pin == "SI":
                        found.append(("flop", index, inversions))
                    elif master in self.modules and pin.startswith("scan_in"):
                        found.append(("block", (index, pin), inversions))
                    elif PASSING.match(master):
                        flip = 1 if INVERTING.match(master) else 0
                        following.append((self.output_of(module, index), inversions + flip))
            frontier = following
        return found

    def trace(self, module, start):
        """Flops and partitions of the chain from an input port bit, its inversions and its end."""
        elements = []
        inversions = 0
        net = start
        while True:
            found = self.next_element(module, net)
            if len(found) != 1:
                what = "%d elements" % len(found) if found else "no flop or scan output"
                after = elements[-1]["name"] if elements else start
                raise CheckError("%s: the chain from %s reaches %s after %s" % (module.name, start, what, after))
            kind, target, flips = found[0]
            inversions += flips
            if kind == "end":
                return elements, inversions, target
            if kind == "flop":
                master, name, pins = module.instances[target]
                if not pins.get("QN"):
                    raise CheckError("scan flop %s has no connected QN" % name)
                elements.append({"name": name})
                inversions += 1
                net = pins["QN"][0]
                continue

            # A partition's chain, traced in its own netlist
            index, pin = target
            master, name, pins = module.instances[index]
            inner = self.modules[master]
            inner_elements, inner_inversions, inner_end = self.trace(inner, pin)
            elements.append({"name": name, "block": master, "chain": port_index(pin),
                             "flops": [element["name"] for element in inner_elements]})
            inversions += inner_inversions
            port = inner_end.split("[")[0]
            net = pins[port][inner.bits(port).index(inner_end)]


def port_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else 0


def check_chain(index, elements, reports, level):
    """Compares a traced chain with the stitching report of its level."""
    blocks = [element for element in elements if "block" in element]
    if blocks and len(elements) > 1:
        raise CheckError("chain %d mixes a partition's chain with other flops" % index)
    if blocks:
        level, index, flops = blocks[0]["block"], blocks[0]["chain"], blocks[0]["flops"]
        where = "%s chain %d" % (blocks[0]["name"], index)
    else:
        flops = [element["name"] for element in elements]
        where = "%s chain %d" % (level, index)
    if level not in reports:
        raise CheckError("no chain report for %s" % level)
    if index not in reports[level]:
        raise CheckError("%s is not in its level's chain report" % where)
    length, first, last, domain = reports[level][index]
    if not flops or (len(flops), flops[0], flops[-1]) != (length, first, last):
        raise CheckError("%s holds %d flops from %s to %s, but the report gives %d from %s to %s"
                         % (where, len(flops), flops[0] if flops else "-", flops[-1] if flops else "-",
                            length, first, last))
    return where, length, domain


def write_cells(cell_folder, masters, path):
    """The kit's cell models, renamed for every threshold voltage that the netlists use."""
    primitives = {}
    models = {}
    files = sorted(glob.glob(os.path.join(cell_folder, "*.v")))
    if not files:
        raise CheckError("no cell models in %s" % cell_folder)
    for name in files:
        with open(name) as handle:
            text = handle.read()
        for body in re.findall(r"^primitive\s.*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", body).group(1), body)
        for body in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
            models.setdefault(re.match(r"module\s+(\w+)", body).group(1), body)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns / 10ps\n")
        for body in primitives.values():
            handle.write(body + "\n")
        for master in sorted(masters):
            kit_name = VT_SUFFIX.sub("_ASAP7_75t_R", master)
            if kit_name not in models:
                raise CheckError("the kit has no model of %s" % master)
            handle.write(models[kit_name].replace(kit_name, master, 1) + "\n")


def write_design(module, chains, clocks, path, seed):
    """The chains as constants for the bench, and the design in shift mode."""
    cycles = max(length for _, length, _ in chains) + EXTRA_CYCLES
    draw = random.Random(seed)
    patterns = ["%d'h%x" % (cycles, draw.getrandbits(cycles)) for _ in chains]
    width = len(module.bits("scan_in"))
    lines = [
        "`timescale 1ns / 1ps",
        "// Scan chains of %s as traced in its netlist" % module.name,
        "package scan_shift_chains;",
        "  localparam int WIDTH = %d;" % width,
        "  localparam int CYCLES = %d;" % cycles,
        "  localparam int CHAINS = %d;" % len(chains),
        "  localparam int PORT [CHAINS] = '{%s};" % ", ".join(str(port) for port, _, _ in chains),
        "  localparam int LENGTH [CHAINS] = '{%s};" % ", ".join(str(length) for _, length, _ in chains),
        "  localparam bit INVERTED [CHAINS] = '{%s};" % ", ".join(str(flips % 2) for _, _, flips in chains),
        "  localparam logic [CYCLES-1:0] PATTERN [CHAINS] = '{\n    %s\n  };" % ",\n    ".join(patterns),
        "endpackage",
        "",
        "// %s with scan_en and test_mode set, resets released and every clock on one signal" % module.name,
        "module scan_shift_design (",
        "  input  logic clock,",
        "  input  logic [%d:0] scan_in," % (width - 1),
        "  output logic [%d:0] scan_out" % (width - 1),
        ");",
        "  %s dut (" % module.name,
    ]
    connections = []
    for name in module.ports:
        if name in ("scan_in", "scan_out"):
            value = name
        elif name in clocks:
            value = "clock"
        elif module.directions[name] != "input":
            value = ""
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append("    .%s(%s)" % (name, value))
    lines += [",\n".join(connections), "  );", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module whose scan ports are driven")
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist of a level")
    parser.add_argument("--chains", action="append", required=True, metavar="MODULE=REPORT",
                        help="stitching report of a level")
    parser.add_argument("--lef", action="append", default=[], help="view with the pin directions of cells")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--bench", required=True, help="the shift bench")
    parser.add_argument("--out", required=True, help="folder for the generated files and the file list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-chains", type=int, help="number of chains that the top must hold")
    options = parser.parse_args(argv)

    reports = {}
    for entry in options.chains:
        name, _, path = entry.partition("=")
        if not path:
            raise CheckError("--chains takes MODULE=REPORT, not %s" % entry)
        reports[name] = read_chains(path)
    modules = {}
    for path in options.netlist:
        modules.update(Parser(path).modules())
    if options.top not in modules:
        raise CheckError("no module %s in %s" % (options.top, " ".join(options.netlist)))
    top = modules[options.top]
    if top.directions.get("scan_in") != "input":
        raise CheckError("%s has no scan_in port" % top.name)
    width = len(top.bits("scan_in"))
    if options.expect_chains is not None and width != options.expect_chains:
        raise CheckError("%s has %d scan chains, %d expected" % (top.name, width, options.expect_chains))
    for name in reports:
        if name != top.name and name not in {master for master, _, _ in top.instances}:
            raise CheckError("a report of %s was given, but %s holds no instance of it" % (name, top.name))
    for path in options.model + [options.bench]:
        if not os.path.isfile(path):
            raise CheckError("cannot read %s" % path)

    tracer = Tracer(modules, read_directions(options.lef))
    chains = []
    clocks = set()
    print("Scan chains of %s" % top.name)
    print("")
    for bit in sorted(top.bits("scan_in"), key=port_index):
        index = port_index(bit)
        elements, inversions, end = tracer.trace(top, bit)
        if port_index(end) != index:
            raise CheckError("scan_in[%d] comes out at %s" % (index, end))
        where, length, domain = check_chain(index, elements, reports, top.name)
        clocks.add(domain)
        chains.append((index, length, inversions))
        print("chain %d: %s, %d flops on %s, %d inversions" % (index, where, length, domain, inversions))

    for domain in clocks:
        if top.directions.get(domain) != "input":
            raise CheckError("chains run on %s, which is not an input of %s" % (domain, top.name))

    os.makedirs(options.out, exist_ok=True)
    cells = os.path.join(options.out, "cells.v")
    masters = {master for module in modules.values() for master, _, _ in module.instances
               if master not in modules and VT_SUFFIX.search(master)}
    write_cells(options.cells, masters, cells)
    design = os.path.join(options.out, "scan_shift_design.sv")
    write_design(top, chains, clocks, design, options.seed)
    with open(os.path.join(options.out, "files.f"), "w") as handle:
        for path in [cells] + options.model + options.netlist + [design, options.bench]:
            handle.write(os.path.abspath(path) + "\n")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except CheckError as error:
        print("scan shift: %s" % error, file=sys.stderr)
        sys.exit(1)
