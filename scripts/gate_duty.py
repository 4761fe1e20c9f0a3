#!/usr/bin/env python3
"""Load duty of each clock gate of a level in one power run."""

import argparse
import re
import sys
from collections import defaultdict

from power import CheckError, Parser, find_scope, read_report, read_saif, unescape

REGISTER = re.compile(r"(\[\d+\])*(\$.*)?$")


def register_of(name):
    return REGISTER.sub("", unescape(name))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--saif", required=True, help="pin activity that the power flow wrote")
    parser.add_argument("--scope", required=True, help="the level's instance in the activity file")
    parser.add_argument("--report", required=True, help="the level's power report of the same run")
    parser.add_argument("--out", required=True)
    options = parser.parse_args(argv)

    modules = Parser(options.netlist).modules()
    if options.level not in modules:
        raise CheckError("no module %s in %s" % (options.level, options.netlist))
    module = modules[options.level]
    duration, root = read_saif(options.saif)
    scope = find_scope(root, options.scope)
    report = read_report(options.report)
    if "registers" not in report:
        raise CheckError("%s gives no power by register" % options.report)
    register_power = report["registers"]

    # Gates, and the flops that each clocks through the tree's buffers
    gates = {}
    loads = defaultdict(list)
    for master, name, pins in module.instances:
        if master.startswith("ICG"):
            gates[name] = {pin: module.root(bits[0]) for pin, bits in pins.items()}
        for pin, bits in pins.items():
            if pin in ("A", "CLK"):
                loads[module.root(bits[0])].append((master, name, pins))

    def flops_behind(net):
        found = []
        for master, name, pins in loads.get(net, []):
            if re.match(r"(DFF|SDF)", master):
                found.append(name)
            elif re.match(r"(BUF|INV|HB)", master):
                outputs = pins.get("Y", [])
                if outputs:
                    found.extend(flops_behind(module.root(outputs[0])))
        return found

    rows = []
    for name, pins in gates.items():
        activity = scope.children.get(name)
        if activity is None or "ENA" not in activity.nets:
            raise CheckError("no activity of %s/ENA in %s" % (name, options.saif))
        low, high = activity.nets["ENA"][0:2]
        behind = flops_behind(pins["GCLK"])
        registers = defaultdict(int)
        for flop in behind:
            registers[register_of(flop)] += 1
        watts = 0.0
        for register in registers:
            if register in register_power:
                count, power = register_power[register]
                watts += power * registers[register] / count
        rows.append((100.0 * high / duration, name, len(behind), watts, dict(registers)))
    if not rows:
        raise CheckError("%s holds no clock gates" % options.netlist)

    lines = ["Load duty of the clock gates of %s (%s), with the power of the flops behind them" % (
        options.level, options.scope), "",
        "%8s %6s %9s  %-22s %s" % ("duty", "flops", "flops mW", "gate", "registers")]
    for duty, name, count, watts, registers in sorted(rows, key=lambda row: -row[3]):
        names = ", ".join("%s (%d)" % (register, bits) if bits > 1 else register
                          for register, bits in sorted(registers.items(), key=lambda item: -item[1]))
        lines.append("%7.2f%% %6d %9.4f  %-22s %s" % (duty, count, watts * 1e3, unescape(name), names))
    total = sum(row[2] for row in rows)
    lines += ["", "%d gates, %d flops behind them" % (len(rows), total)]
    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except CheckError as error:
        sys.exit("gate_duty: %s" % error)
