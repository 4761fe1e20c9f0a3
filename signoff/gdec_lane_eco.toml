include = "signoff/gdec_lane.limits.toml"
design = "designs/gdec_lane_eco.json"

# The flow's build folder; a run on another one gives -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/gdec_lane/synth/synth.v"
def = "$build/eco/gdec_lane/final.def"
gds = "$build/eco/gdec_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gdec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdec_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The layout swaps every flop without a set or clear for a mux-D scan flop,
# stitches the chains from scan_in to scan_out by location, and ties the test
# pins of the gates that synthesis infers to test_mode. The ECO then moves the
# test pin of every gate, the RTL's and the inferred, to scan_en.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test pins of the inferred clock gates are added after synthesis, and the ECO moves every gate's test pin to scan_en; scan_en and test_mode hold them functional"

# After the ECO every gate's test pin is on scan_en, and test_mode, which
# drives only the tops' reset bypasses, has no load in the lane. The port
# stays, since the lane's pins are frozen.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the ECO moved every clock gate's test pin from test_mode to scan_en; the port is kept for the frozen pins"

# The ECO changes wires and vias alone: the start is the base routed
# layout of this level, as make builds it
[frozen]
start = "$build/gdec_lane/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Power of the lane at its place in the top's sustained run
[power]
workload = "test=sustained"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Lane port budgets, derived in the design specification (Lane ports)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
