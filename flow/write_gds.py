# A level's DEF streamed to GDS, with the cells' own layouts merged in
#
# klayout -zz -r flow/write_gds.py -rd def=FINAL.def -rd out=FINAL.gds \
#   -rd technology=KIT.lyt -rd lefs="TECH.lef CELLS.lef ..." -rd layouts="CELLS.gds ..." \
#   [-rd blocks="BLOCK ..."]

import os

import pya

names = {name: globals()[name] for name in ("def", "out", "technology", "lefs", "layouts")}
blocks = globals().get("blocks", "").split()

# Layer map and reader settings from the kit's technology file. Its LEF paths
# count from the DEF's folder, so the LEFs are named here in full: without
# the technology LEF the DEF's vias are lost with only a warning.
technology = pya.Technology()
technology.load(names["technology"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in names["lefs"].split()]
lefdef.read_lef_with_def = False

# Cells are taken from the layouts, never drawn from their LEF. A macro that
# no layout holds (the kit ships no GDS of its SRAMs) stays an empty cell, so
# that sign-off treats it as a black box.
# The reader takes relative paths from the DEF's folder as well, so every
# path is made absolute.
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in names["layouts"].split()]

layout = pya.Layout()
layout.read(names["def"], options)

top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"{names['def']} gives {len(top)} top cells")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top[0].name)
print(f"{top[0].name}: {layout.cells()} cells, empty: {' '.join(empty) or 'none'}")

# A hardened block must come with its own layout.
missing = [name for name in blocks if name in empty or not layout.has_cell(name)]
if missing:
    raise RuntimeError(f"no layout was merged for {' '.join(missing)}")

layout.write(names["out"])
