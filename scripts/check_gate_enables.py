#!/usr/bin/env python3
"""Checks the enables and loads of the clock gates that synthesis inferred in one level."""

import argparse
import gzip
import itertools
import re
import sys

from scan_shift import VT_SUFFIX, CheckError, Parser, read_directions

STOPS = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)")
FLOPS = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
TIES = {"TIEHIx1": ("H", 1), "TIELOx1": ("L", 0)}
CASE_ANALYSIS = re.compile(r"^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]", re.M)

# Instances of the synchronizer wrappers, whose names end in _sync
SYNCHRONIZER = re.compile(r"(^|\.)u_\w+_sync\.")


class Function:
    """A Liberty function, evaluated over 0, 1 and None for unknown."""

    TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*&+|^()'])")

    def __init__(self, text):
        self.tokens = self.TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s", "", text):
            raise CheckError("cannot read the cell function '%s'" % text)
        self.position = 0
        self.tree = self.sum()
        if self.position != len(self.tokens):
            raise CheckError("cannot read the cell function '%s'" % text)
        self.inputs = sorted(self.names(self.tree))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def sum(self):
        node = self.product()
        while self.peek() in ("+", "|", "^"):
            operator = "^" if self.tokens[self.position] == "^" else "+"
            self.position += 1
            node = (operator, node, self.product())
        return node

    def product(self):
        factors = [self.factor()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, "+", "|", "^", ")")):
            if self.peek() in ("*", "&"):
                self.position += 1
            factors.append(self.factor())
        return ("*",) + tuple(factors) if len(factors) > 1 else factors[0]

    def factor(self):
        token = self.peek()
        if token is None:
            raise CheckError("a cell function ends early")
        self.position += 1
        if token == "!":
            node = ("!", self.factor())
        elif token == "(":
            node = self.sum()
            if self.peek() != ")":
                raise CheckError("unbalanced parentheses in a cell function")
            self.position += 1
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while self.peek() == "'":
            self.position += 1
            node = ("!", node)
        return node

    def names(self, node):
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.names(child) for child in node[1:]))

    def value(self, node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return node[1]
        if kind == "!":
            return 1 - self.value(node[1], values)
        if kind == "^":
            return self.value(node[1], values) ^ self.value(node[2], values)
        result = [self.value(child, values) for child in node[1:]]
        return int(all(result)) if kind == "*" else int(any(result))

    def outcomes(self, known):
        """Every value of the function over the unknown inputs, with the known ones fixed."""
        free = [name for name in self.inputs if known.get(name) is None]
        for bits in itertools.product((0, 1), repeat=len(free)):
            values = dict(known)
            values.update(zip(free, bits))
            yield values, self.value(self.tree, values)


def read_functions(paths):
    """Output functions of the kit's combinational cells, by name without the threshold suffix."""
    functions = {}
    for path in paths:
        try:
            with (gzip.open if path.endswith(".gz") else open)(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise CheckError("cannot read the library %s (%s)" % (path, error.strerror))
        headers = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
        for header, following in zip(headers, headers[1:] + [None]):
            body = text[header.end():following.start() if following else len(text)]
            pins = {}
            for pin, function in re.findall(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?^\s*function\s*:\s*\"([^\"]*)\"", body, re.S | re.M):
                pins[pin] = Function(function)
            if pins:
                functions[VT_SUFFIX.sub("", header.group(1))] = pins
    if not functions:
        raise CheckError("no cell functions in %s" % " ".join(paths))
    return functions


def read_case_analysis(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError("cannot read the constraints %s (%s)" % (path, error.strerror))
    constants = {port: int(value) for value, port in CASE_ANALYSIS.findall(text)}
    if not constants:
        raise CheckError("%s holds no set_case_analysis on a port" % path)
    return constants


class Level:
    def __init__(self, module, functions, views, blocks, constants):
        self.module = module
        self.functions = functions
        self.views = views
        self.blocks = blocks
        self.inputs = {name for name, direction in module.directions.items() if direction == "input"}
        if not self.inputs:
            raise CheckError("%s has no input ports" % module.name)
        self.drivers = {}
        self.loads = {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                output = self.is_output(master, name, pin)
                for bit in bits:
                    net = module.root(bit)
                    if output:
                        self.drivers[net] = (master, name, pins, pin)
                    else:
                        self.loads.setdefault(net, []).append((master, name, pins, pin))
        self.constants = {}
        for port, value in constants.items():
            if port not in self.inputs:
                raise CheckError("the case-analysis port %s is no input of %s" % (port, module.name))
            for bit in module.bits(port):
                self.constants[module.root(bit)] = value
        self.propagate()
        self.depends = {}

    def base(self, master):
        return VT_SUFFIX.sub("", master)

    def is_output(self, master, name, pin):
        if master in self.views:
            direction = self.views[master].get(pin)
            if direction is None:
                raise CheckError("the view of %s has no pin %s (instance %s)" % (master, pin, name))
            return direction == "output"
        base = self.base(master)
        if base in self.functions:
            return pin in self.functions[base]
        if base in TIES:
            return pin == TIES[base][0]
        if FLOPS.match(master) or master.startswith("ICG"):
            return pin in ("Q", "QN", "GCLK")
        raise CheckError("no function or view for cell %s (instance %s)" % (master, name))

    def value(self, net):
        if net.startswith("'"):
            return {"0": 0, "1": 1}.get(net[1:])
        return self.constants.get(net)

    def propagate(self):
        """Spreads the constants of case analysis and tie cells through the logic."""
        for master, name, pins in self.module.instances:
            tie = TIES.get(self.base(master))
            if tie and pins.get(tie[0]):
                self.constants[self.module.root(pins[tie[0]][0])] = tie[1]
        pending = set(self.constants)
        while pending:
            following = set()
            for net in pending:
                for master, name, pins, pin in self.loads.get(net, []):
                    cell = self.functions.get(self.base(master))
                    if not cell:
                        continue
                    for output, function in cell.items():
                        if not pins.get(output):
                            continue
                        target = self.module.root(pins[output][0])
                        if target in self.constants:
                            continue
                        known = {input_pin: self.value(self.module.root(pins[input_pin][0]))
                                 for input_pin in function.inputs if pins.get(input_pin)}
                        results = {result for _, result in function.outcomes(known)}
                        if len(results) == 1:
                            self.constants[target] = results.pop()
                            following.add(target)
            pending = following

    def sensitive_inputs(self, master, pins, output):
        """Input pins that can still change the output while the constants hold."""
        function = self.functions[self.base(master)][output]
        known = {}
        groups = {}
        for pin in function.inputs:
            net = self.module.root(pins[pin][0]) if pins.get(pin) else None
            value = self.value(net) if net is not None else None
            if value is not None:
                known[pin] = value
            else:
                groups.setdefault(net if net is not None else "pin " + pin, []).append(pin)
        # Pins on one net take one value, so that a cell that repeats a net in
        # two terms, as a multiplexer with its consensus term does, shows no
        # path through the net that the constants hold off.
        free = sorted(groups.values())
        key = (self.base(master), output, tuple(sorted(known.items())), tuple(tuple(group) for group in free))
        if key not in self.depends:
            found = []
            for bits in itertools.product((0, 1), repeat=len(free)):
                values = dict(known)
                for group, bit in zip(free, bits):
                    values.update((pin, bit) for pin in group)
                result = function.value(function.tree, values)
                for group, bit in zip(free, bits):
                    if bit or group[0] in found:
                        continue
                    flipped = dict(values)
                    flipped.update((pin, 1) for pin in group)
                    if function.value(function.tree, flipped) != result:
                        found.extend(group)
            self.depends[key] = found
        return self.depends[key]

    def sources(self, net):
        """Ports, block pins and sequential cells behind a net, through logic alone."""
        ports, pins, cells = set(), set(), set()
        seen = set()
        stack = [self.module.root(net)]
        while stack:
            net = stack.pop()
            if net in seen or self.value(net) is not None:
                continue
            seen.add(net)
            port = re.sub(r"\[\d+\]$", "", net.lstrip("\\"))
            if port in self.inputs:
                ports.add(port)
                continue
            if net not in self.drivers:
                raise CheckError("%s: net %s has no driver" % (self.module.name, net))
            master, name, cell_pins, output = self.drivers[net]
            if master in self.blocks:
                pins.add("%s/%s" % (name, output))
                continue
            if STOPS.match(master) or master in self.views:
                cells.add((master, name))
                continue
            for pin in self.sensitive_inputs(master, cell_pins, output):
                stack.append(self.module.root(cell_pins[pin][0]))
        return ports, pins, cells

    def clock_root(self, master, name, pins):
        """The clock port and the inferred gates ahead of a sequential cell's clock pin."""
        gates = []
        clock_pin = "CLK" if "CLK" in pins else "clk"
        if not pins.get(clock_pin):
            raise CheckError("%s has no clock pin" % name)
        net = self.module.root(pins[clock_pin][0])
        for _ in range(256):
            port = re.sub(r"\[\d+\]$", "", net.lstrip("\\"))
            if port in self.inputs:
                return port, gates
            if net not in self.drivers:
                raise CheckError("the clock of %s has no driver (net %s)" % (name, net))
            master, driver, driver_pins, output = self.drivers[net]
            if master.startswith("ICG"):
                gates.append(driver)
                net = self.module.root(driver_pins["CLK"][0])
                continue
            inputs = self.sensitive_inputs(master, driver_pins, output) if self.base(master) in self.functions else []
            if len(inputs) != 1:
                raise CheckError("the clock of %s passes %s %s, which is no buffer or inverter" % (name, master, driver))
            net = self.module.root(driver_pins[inputs[0]][0])
        raise CheckError("the clock of %s does not end at a port" % name)


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--inferred", required=True, help="name prefix of the gates that synthesis infers")
    parser.add_argument("--constraints", required=True, help="functional SDC, whose case analysis holds")
    parser.add_argument("--liberty", action="append", required=True, help="library with the cells' functions")
    parser.add_argument("--lef", action="append", default=[], help="view of a macro or block that the level instantiates")
    parser.add_argument("--block", action="append", default=[], help="block whose outputs count like input ports")
    parser.add_argument("--clocks", required=True, help="clock ports, separated by commas")
    options = parser.parse_args(argv)

    modules = Parser(options.netlist).modules()
    if options.level not in modules:
        raise CheckError("no module %s in %s" % (options.level, options.netlist))
    views = {}
    for master, pins in read_directions(options.lef).items():
        views[master] = {re.sub(r"\[\d+\]$", "", pin): direction for pin, direction in pins.items()}
    for block in options.block:
        if block not in views:
            raise CheckError("no view of the block %s" % block)
    level = Level(modules[options.level], read_functions(options.liberty), views, set(options.block),
                  read_case_analysis(options.constraints))
    module = level.module
    clocks = options.clocks.split(",")
    for clock in clocks:
        if clock not in level.inputs:
            raise CheckError("%s has no clock input %s" % (options.level, clock))

    # Clock of every sequential cell
    domains = {}
    gated = {}
    synchronizers = 0
    for master, name, pins in module.instances:
        if not STOPS.match(master):
            continue
        clock, gates = level.clock_root(master, name, pins)
        if clock not in clocks:
            raise CheckError("%s is clocked from %s, which is no clock of %s" % (name, clock, options.level))
        domains[name] = clock
        if FLOPS.match(master):
            if SYNCHRONIZER.search(name):
                synchronizers += 1
            for gate in gates:
                if gate.lstrip("\\").startswith(options.inferred):
                    gated.setdefault(gate, []).append(name)
    if len(clocks) > 1 and not synchronizers:
        raise CheckError("%s has %d clocks but no synchronizer flops (pattern %s)" % (
            options.level, len(clocks), SYNCHRONIZER.pattern))

    gates = [(name, pins) for master, name, pins in module.instances
             if master.startswith("ICG") and name.lstrip("\\").startswith(options.inferred)]
    if not gates:
        raise CheckError("%s holds no inferred clock gates (prefix %s)" % (options.netlist, options.inferred))

    # Each enable walked back through logic to flops, gates, macros, ports and block pins
    failed = []
    bits = 0
    for name, pins in gates:
        label = name.lstrip("\\")
        loads = gated.get(name, [])
        if not loads:
            failed.append("%s: gates no flop" % label)
        bits += len(loads)
        ports, block_pins, cells = level.sources(pins["ENA"][0])
        reasons = []
        if ports:
            reasons.append("enable from input port %s" % ", ".join(sorted(ports)))
        if block_pins:
            reasons.append("enable from block pin %s" % ", ".join(sorted(block_pins)))
        unknown = sorted(cell for _, cell in cells if cell not in domains)
        if unknown:
            raise CheckError("no clock found for %s" % unknown[0])
        crossing = sorted(cell for _, cell in cells if domains[cell] != domains[name])
        if crossing:
            reasons.append("enable from %s flops (%s)" % (domains[crossing[0]], ", ".join(cell.lstrip("\\") for cell in crossing[:3])))
        synchronized = sorted(load.lstrip("\\") for load in loads if SYNCHRONIZER.search(load))
        if synchronized:
            reasons.append("gates synchronizer flops (%s)" % ", ".join(synchronized))
        if reasons:
            failed.append("%s: %s" % (label, "; ".join(reasons)))

    print("Inferred clock gates of %s: %d over %d flops, %d breaking a rule" % (
        options.level, len(gates), bits, len(failed)))
    print("Clocks %s; %d synchronizer flops, none may sit behind an inferred gate" % (", ".join(clocks), synchronizers))
    for line in failed:
        print("  " + line)
    if failed:
        print("FAIL: inferred gates break the enable rules")
        return 1
    print("PASS: every inferred gate's enable comes from the level's own registers of its clock")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CheckError as error:
        sys.exit("check_gate_enables: %s" % error)
