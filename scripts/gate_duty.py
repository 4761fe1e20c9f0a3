#!/usr/bin/env python3
"""Load duty of each clock gate of a level in one power run, and of each register bank of a top."""

import argparse
import re
import sys
from collections import defaultdict

from power import CheckError, Parser, find_scope, read_banks, read_report, read_saif, unescape

REGISTER = re.compile(r"(\[\d+\])*(\$.*)?$")

# Least bank that the top's synthesis gates, in flops
GATED_BANK = 8


def register_of(name):
    return REGISTER.sub("", unescape(name))


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--level", required=True)
    parser.add_argument("--saif", required=True, help="pin activity that the power flow wrote")
    parser.add_argument("--scope", required=True, help="the level's instance in the activity file")
    parser.add_argument("--report", required=True, help="the level's power report of the same run")
    parser.add_argument("--banks", help="the top's banks file, whose load enables are then reported too")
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
    if options.banks:
        duties = {name: duty for duty, name, _, _, _ in rows}
        lines += [""] + bank_lines(read_banks(options.banks), report, scope, duration, duties)
    text = "\n".join(lines) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


def share(scope, net, active_low, duration):
    """Share of the run in which a net is at its active level."""
    if net not in scope.nets:
        raise CheckError("no activity of the net %s in the activity file" % net)
    low, high, unknown = scope.nets[net][0:3]
    if unknown:
        raise CheckError("the net %s is unknown for %d ps of the run" % (net, unknown))
    return 100.0 * (low if active_low else high) / duration


def bank_lines(found, report, scope, duration, duties):
    """Each bank's load duty against its gate's, and what a gate of its own would save."""
    if "banks" not in report or not report["banks"]:
        raise CheckError("the power report gives no power by bank")
    if set(report["banks"]) != set(found["bank"]):
        missing = sorted(set(found["bank"]) ^ set(report["banks"]))
        raise CheckError("the power report and the banks file list different banks (%s)" % ", ".join(missing[:5]))
    rows = []
    for bank, (gate, net, polarity, kind, reset) in found["bank"].items():
        figures = report["banks"][bank]
        if gate in duties:
            gate_duty = duties[gate]
        elif gate in scope.nets or gate in scope.children:
            gate_duty = 100.0
        else:
            raise CheckError("the bank %s sits below %s, which is neither a gate nor a clock net" % (bank, gate))
        if kind == "none":
            duty = gate_duty
        else:
            duty = share(scope, net, polarity == "low", duration)
            if reset:
                duty += share(scope, reset, False, duration)
            duty = min(duty, gate_duty)
        watts = figures["flop_watts"] + figures["clock_watts"]
        saving = watts * (1.0 - duty / gate_duty) if gate_duty > 0 else 0.0
        rows.append((saving, bank, gate, kind, reset, duty, gate_duty, figures))
    lines = ["Load duty of the register banks of the top, with the power of their flops and their share of the",
             "leaf clock cells, and the part that a gate of their own would save (flops and clock times one less",
             "the bank's duty over its gate's). Banks of fewer than %d flops are listed but stay ungated." % GATED_BANK, "",
             "%8s %8s %6s %9s %9s %9s  %-5s %-28s %-30s %s" % (
                 "duty", "gate", "flops", "flops mW", "clock mW", "saving", "found", "enable", "gate", "registers")]
    for saving, bank, gate, kind, reset, duty, gate_duty, figures in sorted(rows, key=lambda row: (-row[0], row[1])):
        small = figures["flops"] < GATED_BANK or kind == "none"
        lines.append("%7.2f%% %7.2f%% %6d %9.4f %9.4f %9.4f%s %-5s %-28s %-30s %s" % (
            duty, gate_duty, figures["flops"], figures["flop_watts"] * 1e3, figures["clock_watts"] * 1e3,
            saving * 1e3, " " if not small else "*", kind, bank, gate.replace(".u_icg", ""), figures["registers"]))
    candidates = [row for row in rows if row[7]["flops"] >= GATED_BANK and row[3] != "none"]
    lines += ["",
              "%d banks over %d flops; %d banks of at least %d flops hold %d flops, and gates of their own would save "
              "about %.3f mW" % (len(rows), sum(row[7]["flops"] for row in rows), len(candidates), GATED_BANK,
                                 sum(row[7]["flops"] for row in candidates), sum(row[0] for row in candidates) * 1e3),
              "found: exact where one net is the load condition, bound where the nearest net covers more cycles",
              "(the duty is then an upper bound), none where the flops load on every edge of their gate.",
              "A bank marked * is smaller than %d flops or has no enable." % GATED_BANK]
    return lines


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except CheckError as error:
        sys.exit("gate_duty: %s" % error)
