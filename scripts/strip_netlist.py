"""Copy of a flat netlist for the equivalence check."""

import argparse
import re
import sys


def strip(text, outputs):
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if header is None:
        sys.exit("strip_netlist: no module header found")
    ports = [port.strip() for port in header.group(2).split(",")]
    missing = [name for name in outputs if name not in ports]
    if missing:
        sys.exit(f"strip_netlist: module {header.group(1)} has no port {' '.join(missing)}")
    kept = [port for port in ports if port not in outputs]
    text = text[:header.start(2)] + ",\n    ".join(kept) + text[header.end(2):]

    # A removed output stays as a wire, so that its driver and assigns still parse
    for name in outputs:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(name)}\s*;", re.MULTILINE)
        text, count = declaration.subn(rf"\1wire\2 {name};", text)
        if count != 1:
            sys.exit(f"strip_netlist: {name} is not declared as an output")

    # Fill and tap cells have no pins to connect, so they carry no logic
    unconnected = re.compile(r"^[ \t]*\S+[ \t]+\S+[ \t]*\([ \t]*\)[ \t]*;\n", re.MULTILINE)
    text, dropped = unconnected.subn("", text)
    return text, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    text, dropped = strip(text, arguments.remove_output)
    with open(arguments.copy, "w") as handle:
        handle.write(text)
    print(f"{arguments.copy}: without {' '.join(arguments.remove_output) or 'no port'}, "
          f"{dropped} unconnected instances left out")


if __name__ == "__main__":
    main()
