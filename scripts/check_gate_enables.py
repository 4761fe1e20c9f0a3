#!/usr/bin/env python3
"""No clock gate that synthesis inferred takes its enable from an input port through logic alone."""

import argparse
import re
import sys

from scan_shift import CheckError, Parser

# Kit cell outputs; every other pin of a cell is an input
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
STOPS = re.compile(r"(DFF|SDF|ICG|DHL|DLL|fakeram)")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--inferred", default="clockgate", help="name prefix of the inferred gates")
    options = parser.parse_args(argv)

    modules = Parser(options.netlist).modules()
    if options.level not in modules:
        raise CheckError("no module %s in %s" % (options.level, options.netlist))
    module = modules[options.level]
    inputs = {name for name, direction in module.directions.items() if direction == "input"}
    if not inputs:
        raise CheckError("%s has no input ports" % options.level)

    drivers = {}
    gates = []
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            if pin in OUTPUTS:
                for bit in bits:
                    drivers[module.root(bit)] = (master, pins)
        if master.startswith("ICG") and name.lstrip("\\").startswith(options.inferred):
            gates.append((name, module.root(pins["ENA"][0])))
    if not gates:
        raise CheckError("%s holds no inferred clock gates (prefix %s)" % (options.netlist, options.inferred))

    # Walk each enable back through logic to the flops, gates, macros and ports
    def ports_behind(net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.sub(r"\[\d+\]$", "", net.lstrip("\\"))
            if port in inputs:
                found.add(port)
                continue
            if net not in drivers:
                continue
            master, pins = drivers[net]
            if STOPS.match(master):
                continue
            for pin, bits in pins.items():
                if pin not in OUTPUTS:
                    stack.extend(module.root(bit) for bit in bits)
        return found

    failed = []
    for name, enable in gates:
        ports = ports_behind(enable)
        if ports:
            failed.append("%s: enable from %s" % (name.lstrip("\\"), ", ".join(sorted(ports))))
    print("Inferred clock gates of %s: %d, %d with an enable from an input port" % (
        options.level, len(gates), len(failed)))
    for line in failed:
        print("  " + line)
    if failed:
        print("FAIL: inferred gates take their enable from input ports")
        return 1
    print("PASS: every inferred gate's enable comes from the level's own registers")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except CheckError as error:
        sys.exit("check_gate_enables: %s" % error)
