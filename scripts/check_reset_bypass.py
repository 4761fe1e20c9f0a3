#!/usr/bin/env python3
"""Checks that test_mode reaches each lane reset and each asynchronous reset through one bypass cell."""

import argparse
import re
import sys

from scan_shift import CheckError, Parser, read_directions

BUFFERING = re.compile(r"^(BUF|HB|INV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
ASYNC_PIN = re.compile(r"^(RESET|SET)N?$")


class Netlist:
    def __init__(self, modules, directions, top):
        if top not in modules:
            raise CheckError("the netlist has no module %s" % top)
        self.module = modules[top]
        self.modules = modules
        self.directions = directions
        self.drivers = {}
        self.loads = {}
        for index, (master, name, pins) in enumerate(self.module.instances):
            for pin, bits in pins.items():
                for bit, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                    if net.startswith("'"):
                        continue
                    net = self.module.root(net)
                    if self.direction(master, bit) == "output":
                        self.drivers[net] = index
                    else:
                        self.loads.setdefault(net, []).append((index, bit))

    def direction(self, master, pin):
        if master in self.modules:
            direction = self.modules[master].directions.get(pin.split("[")[0])
        else:
            direction = self.directions.get(master, {}).get(pin)
        if direction is None:
            raise CheckError("no view gives the direction of %s/%s" % (master, pin))
        return direction

    def pin_bits(self, master, pin, count):
        if master in self.modules:
            return self.modules[master].bits(pin)
        return ["%s[%d]" % (pin, bit) for bit in range(count - 1, -1, -1)] if count > 1 else [pin]

    def inputs(self, index):
        master, name, pins = self.module.instances[index]
        for pin, bits in pins.items():
            for bit, net in zip(self.pin_bits(master, pin, len(bits)), bits):
                if not net.startswith("'") and self.direction(master, bit) != "output":
                    yield bit, self.module.root(net)

    def marked(self, port):
        """Nets that carry the port, through buffers and inverters."""
        if port not in self.module.directions:
            raise CheckError("%s has no port %s" % (self.module.name, port))
        found = set()
        queue = [self.module.root(port)]
        while queue:
            net = queue.pop()
            if net in found:
                continue
            found.add(net)
            for index, pin in self.loads.get(net, []):
                master = self.module.instances[index][0]
                if BUFFERING.match(master):
                    queue.extend(self.module.root(bits[0]) for output, bits in self.module.instances[index][2].items()
                                 if self.direction(master, output) == "output")
        return found

    def entries(self, net, marked):
        """Cells in the fan-in of a reset net, through logic and the asynchronous
        pins of registers, that take the marked port directly."""
        found = set()
        seen = set()
        queue = [self.module.root(net)]
        while queue:
            net = queue.pop()
            if net in seen or net not in self.drivers:
                continue
            seen.add(net)
            index = self.drivers[net]
            master = self.module.instances[index][0]
            if master in self.modules:
                continue
            for pin, source in self.inputs(index):
                if SEQUENTIAL.match(master) and not ASYNC_PIN.match(pin):
                    continue
                if source in marked and not BUFFERING.match(master):
                    found.add(self.module.instances[index][1])
                queue.append(source)
        return found


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--port", default="test_mode")
    parser.add_argument("--lane", default="gdec_lane", help="master of the lane instances")
    parser.add_argument("--lane-reset", default="core_rst_n", help="reset pin of a lane")
    arguments = parser.parse_args(argv)

    try:
        netlist = Netlist(Parser(arguments.netlist).modules(), read_directions(arguments.lef), arguments.top)
        marked = netlist.marked(arguments.port)

        # Each lane's reset pin must see the port through exactly one cell
        failures = 0
        lanes = [(name, pins) for master, name, pins in netlist.module.instances if master == arguments.lane]
        if not lanes:
            raise CheckError("%s holds no instance of %s" % (arguments.top, arguments.lane))
        for name, pins in sorted(lanes):
            if arguments.lane_reset not in pins or not pins[arguments.lane_reset]:
                raise CheckError("%s/%s is not connected" % (name, arguments.lane_reset))
            cells = netlist.entries(pins[arguments.lane_reset][0], marked)
            verdict = "pass" if len(cells) == 1 else "FAIL"
            failures += verdict == "FAIL"
            print("%s lane %s/%s: %d bypass cells %s" % (verdict, name, arguments.lane_reset, len(cells),
                                                         " ".join(sorted(cells))))

        # Asynchronous resets of the level's own registers: at most one
        registers = 0
        for index, (master, name, pins) in enumerate(netlist.module.instances):
            if not SEQUENTIAL.match(master):
                continue
            for pin, bits in pins.items():
                if not ASYNC_PIN.match(pin) or not bits or bits[0].startswith("'"):
                    continue
                registers += 1
                cells = netlist.entries(bits[0], marked)
                if len(cells) > 1:
                    failures += 1
                    print("FAIL register %s/%s: %d bypass cells %s" % (name, pin, len(cells), " ".join(sorted(cells))))
        print("%d asynchronous reset and set pins traced" % registers)
    except CheckError as error:
        print("RESET BYPASS CHECK FAIL: %s" % error)
        return 1

    if failures:
        print("RESET BYPASS CHECK FAIL: %d resets see %s through more than one path" % (failures, arguments.port))
        return 1
    print("RESET BYPASS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
