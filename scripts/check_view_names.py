# Every hand-off view of a level must carry the level's own name as its top
#
# klayout -zz -r scripts/check_view_names.py -rd name=LEVEL -rd views="FILE ..."
#
# A chip library that holds gdec and gdec_x4 tells them apart by these names,
# so a view named after the other block, a view with no name or two names, or
# a file of unknown kind fails the check.

import os
import re
import sys

import pya

name = globals().get("name", "")
views = globals().get("views", "").split()


def read_text(path):
    with open(path) as handle:
        return handle.read()


# Top of each kind of view

def netlist_tops(path):
    text = read_text(path)
    defined = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    used = set()
    for body in re.split(r"^\s*module\s", text, flags=re.M)[1:]:
        used.update(re.findall(r"^\s*(\S+)\s+(?:\\\S+|\w+)\s*\(", body, re.M))
    return [module for module in defined if module not in used]


def lef_tops(path):
    return re.findall(r"^\s*MACRO\s+(\S+)", read_text(path), re.M)


def liberty_tops(path):
    return re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", read_text(path), re.M)


def gds_tops(path):
    layout = pya.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


def spef_tops(path):
    return re.findall(r"^\*DESIGN\s+\"([^\"]*)\"", read_text(path), re.M)


def sdc_tops(path):
    return re.findall(r"^\s*current_design\s+(\S+)", read_text(path), re.M)


KINDS = [
    (".physical.v", "netlist", netlist_tops),
    (".v", "netlist", netlist_tops),
    (".lef", "LEF macro", lef_tops),
    (".lib", "Liberty cell", liberty_tops),
    (".gds", "GDS top cell", gds_tops),
    (".spef", "SPEF design", spef_tops),
    (".sdc", "SDC current design", sdc_tops),
]

failures = []
if not name:
    failures.append("no level name given")
if not views:
    failures.append("no views given")

for path in views:
    kind = next((entry for entry in KINDS if path.endswith(entry[0])), None)
    if kind is None:
        failures.append(f"{path}: not a kind of view that this check reads")
        continue
    if not os.path.isfile(path):
        failures.append(f"{path}: does not exist")
        continue
    try:
        tops = kind[2](path)
    except (OSError, RuntimeError, UnicodeDecodeError) as error:
        failures.append(f"{path}: cannot be read ({error})")
        continue
    if tops != [name]:
        found = " ".join(tops) or "none"
        failures.append(f"{path}: {kind[1]} is {found}, expected {name} alone")
    else:
        print(f"{kind[1]:20s} {name}  {path}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"VIEW NAMES FAIL {name}: {len(failures)} of {len(views)} views")
    sys.exit(1)
print(f"VIEW NAMES PASS {name}: {len(views)} views")
