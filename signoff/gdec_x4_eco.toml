include = "signoff/gdec_x4.limits.toml"
design = "designs/gdec_x4_eco.json"

# The flow's build folder; a run on another one gives -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/gdec_x4/synth/synth.v"
def = "$build/eco/gdec_x4/final.def"
gds = "$build/eco/gdec_x4/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gdec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdec.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# The lane after its ECO, with its views written one corner a session, and
# the verdict of the lane ECO's own sign-off
[[macro]]
name = "gdec_lane"
lef = "$build/eco/gdec_lane/abstract/gdec_lane.lef"
gds = "$build/eco/gdec_lane/final.gds"
lib = { slow = "$build/eco/gdec_lane/abstract/gdec_lane_SS.lib", typical = "$build/eco/gdec_lane/abstract/gdec_lane_TT.lib", fast = "$build/eco/gdec_lane/abstract/gdec_lane_FF.lib" }
report = "$build/signoff/gdec_lane_eco/report.json"

# The layout swaps every flop without a set or clear for a mux-D scan flop,
# stitches the chains from scan_in to scan_out by location, and ties the test
# pins of the gates that synthesis infers to test_mode. The ECO then moves the
# test pin of every gate, the RTL's and the inferred, to scan_en.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the test pins of the inferred clock gates are added after synthesis, and the ECO moves every gate's test pin to scan_en; scan_en and test_mode hold them functional"

# Crossings between core_clk and ring_clk, and from the two reset pins, as
# the specification's crossing and reset sections describe them

[[crossing]]
scheme = "synchroniser"
from = ["u_write_sender.req", "u_write_receiver.ack", "u_status_sender.req", "u_status_receiver.ack"]
reason = "request and acknowledge of the two held-data four-phase handshakes, each into a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.core_rst_echo_n"]
to = ["u_clock_reset.u_echo_sync.meta"]
reason = "the ring's echo of a core reset, a level that the core takes through a two-flop synchronizer before it serves ring writes again"

[[crossing]]
scheme = "qualified"
from = ["u_write_sender.register_out", "u_write_sender.data_out"]
to = ["u_write_receiver.apply_register", "u_write_receiver.apply_data"]
reason = "register number and data of a ring write, held by the ring half until the acknowledge returns and loaded by the core half on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sender.snap_fields", "u_status_sender.snap_count32", "u_status_sender.snap_count16"]
to = ["u_status_receiver.fields", "u_status_receiver.count32", "u_status_receiver.count16"]
reason = "status snapshot, held by the core half until the acknowledge returns and loaded into the ring shadows on the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_clock_reset.u_ring_reset_sync.meta", "u_clock_reset.u_ring_reset_sync.held_n"]
reason = "ring reset pin, asserted at once and released through its two-flop synchronizer in ring_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "u_clock_reset.u_core_reset_sync.held_n", "u_clock_reset.u_ring_reset_sync.held_n"]
to = ["u_clock_reset.u_core_reset_sync.*", "u_clock_reset.u_core_reset_ring_sync.*", "u_clock_reset.u_ring_reset_core_sync.*"]
reason = "core reset pin into its two-flop synchronizer, and each domain's synchronized reset into the synchronizer of its view in the other clock; the second rank of unit, lane and port synchronizers takes the core's synchronized reset in its own clock and crosses nothing"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
reason = "assertion of a reset: the pin clears its synchronizer at once, and the flops and lane ports behind it, whose resets are synchronous, take it at their next edge and hold it for at least two; release comes through the synchronizer"

# The ECO changes wires and vias alone: the start is the base routed
# layout of this level, as make builds it
[frozen]
start = "$build/gdec_x4/final.def"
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

# Power of the sustained run, fed at the bumps: 50 um apart from (25, 25),
# seven columns by four rows over the landscape die, VDD and VSS alternating.
# A bump is taken as a 16 um pad over the 2 um M9 straps of its own net whose
# middle lies within 8 um of it, two for every bump but the VDD bumps of the
# east column, whose second strap would lie outside the core. It feeds each
# strap at five points 4 um apart.
[power]
workload = "test=sustained"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
  ["M9", 22.5, 17.0], ["M9", 22.5, 21.0], ["M9", 22.5, 25.0], ["M9", 22.5, 29.0], ["M9", 22.5, 33.0],
  ["M9", 22.5, 117.0], ["M9", 22.5, 121.0], ["M9", 22.5, 125.0], ["M9", 22.5, 129.0], ["M9", 22.5, 133.0],
  ["M9", 32.5, 17.0], ["M9", 32.5, 21.0], ["M9", 32.5, 25.0], ["M9", 32.5, 29.0], ["M9", 32.5, 33.0],
  ["M9", 32.5, 117.0], ["M9", 32.5, 121.0], ["M9", 32.5, 125.0], ["M9", 32.5, 129.0], ["M9", 32.5, 133.0],
  ["M9", 72.5, 67.0], ["M9", 72.5, 71.0], ["M9", 72.5, 75.0], ["M9", 72.5, 79.0], ["M9", 72.5, 83.0],
  ["M9", 72.5, 167.0], ["M9", 72.5, 171.0], ["M9", 72.5, 175.0], ["M9", 72.5, 179.0], ["M9", 72.5, 183.0],
  ["M9", 82.5, 67.0], ["M9", 82.5, 71.0], ["M9", 82.5, 75.0], ["M9", 82.5, 79.0], ["M9", 82.5, 83.0],
  ["M9", 82.5, 167.0], ["M9", 82.5, 171.0], ["M9", 82.5, 175.0], ["M9", 82.5, 179.0], ["M9", 82.5, 183.0],
  ["M9", 122.5, 17.0], ["M9", 122.5, 21.0], ["M9", 122.5, 25.0], ["M9", 122.5, 29.0], ["M9", 122.5, 33.0],
  ["M9", 122.5, 117.0], ["M9", 122.5, 121.0], ["M9", 122.5, 125.0], ["M9", 122.5, 129.0], ["M9", 122.5, 133.0],
  ["M9", 132.5, 17.0], ["M9", 132.5, 21.0], ["M9", 132.5, 25.0], ["M9", 132.5, 29.0], ["M9", 132.5, 33.0],
  ["M9", 132.5, 117.0], ["M9", 132.5, 121.0], ["M9", 132.5, 125.0], ["M9", 132.5, 129.0], ["M9", 132.5, 133.0],
  ["M9", 172.5, 67.0], ["M9", 172.5, 71.0], ["M9", 172.5, 75.0], ["M9", 172.5, 79.0], ["M9", 172.5, 83.0],
  ["M9", 172.5, 167.0], ["M9", 172.5, 171.0], ["M9", 172.5, 175.0], ["M9", 172.5, 179.0], ["M9", 172.5, 183.0],
  ["M9", 182.5, 67.0], ["M9", 182.5, 71.0], ["M9", 182.5, 75.0], ["M9", 182.5, 79.0], ["M9", 182.5, 83.0],
  ["M9", 182.5, 167.0], ["M9", 182.5, 171.0], ["M9", 182.5, 175.0], ["M9", 182.5, 179.0], ["M9", 182.5, 183.0],
  ["M9", 222.5, 17.0], ["M9", 222.5, 21.0], ["M9", 222.5, 25.0], ["M9", 222.5, 29.0], ["M9", 222.5, 33.0],
  ["M9", 222.5, 117.0], ["M9", 222.5, 121.0], ["M9", 222.5, 125.0], ["M9", 222.5, 129.0], ["M9", 222.5, 133.0],
  ["M9", 232.5, 17.0], ["M9", 232.5, 21.0], ["M9", 232.5, 25.0], ["M9", 232.5, 29.0], ["M9", 232.5, 33.0],
  ["M9", 232.5, 117.0], ["M9", 232.5, 121.0], ["M9", 232.5, 125.0], ["M9", 232.5, 129.0], ["M9", 232.5, 133.0],
  ["M9", 272.5, 67.0], ["M9", 272.5, 71.0], ["M9", 272.5, 75.0], ["M9", 272.5, 79.0], ["M9", 272.5, 83.0],
  ["M9", 272.5, 167.0], ["M9", 272.5, 171.0], ["M9", 272.5, 175.0], ["M9", 272.5, 179.0], ["M9", 272.5, 183.0],
  ["M9", 282.5, 67.0], ["M9", 282.5, 71.0], ["M9", 282.5, 75.0], ["M9", 282.5, 79.0], ["M9", 282.5, 83.0],
  ["M9", 282.5, 167.0], ["M9", 282.5, 171.0], ["M9", 282.5, 175.0], ["M9", 282.5, 179.0], ["M9", 282.5, 183.0],
  ["M9", 322.5, 17.0], ["M9", 322.5, 21.0], ["M9", 322.5, 25.0], ["M9", 322.5, 29.0], ["M9", 322.5, 33.0],
  ["M9", 322.5, 117.0], ["M9", 322.5, 121.0], ["M9", 322.5, 125.0], ["M9", 322.5, 129.0], ["M9", 322.5, 133.0],
]
sources.VSS = [
  ["M9", 17.5, 67.0], ["M9", 17.5, 71.0], ["M9", 17.5, 75.0], ["M9", 17.5, 79.0], ["M9", 17.5, 83.0],
  ["M9", 17.5, 167.0], ["M9", 17.5, 171.0], ["M9", 17.5, 175.0], ["M9", 17.5, 179.0], ["M9", 17.5, 183.0],
  ["M9", 27.5, 67.0], ["M9", 27.5, 71.0], ["M9", 27.5, 75.0], ["M9", 27.5, 79.0], ["M9", 27.5, 83.0],
  ["M9", 27.5, 167.0], ["M9", 27.5, 171.0], ["M9", 27.5, 175.0], ["M9", 27.5, 179.0], ["M9", 27.5, 183.0],
  ["M9", 67.5, 17.0], ["M9", 67.5, 21.0], ["M9", 67.5, 25.0], ["M9", 67.5, 29.0], ["M9", 67.5, 33.0],
  ["M9", 67.5, 117.0], ["M9", 67.5, 121.0], ["M9", 67.5, 125.0], ["M9", 67.5, 129.0], ["M9", 67.5, 133.0],
  ["M9", 77.5, 17.0], ["M9", 77.5, 21.0], ["M9", 77.5, 25.0], ["M9", 77.5, 29.0], ["M9", 77.5, 33.0],
  ["M9", 77.5, 117.0], ["M9", 77.5, 121.0], ["M9", 77.5, 125.0], ["M9", 77.5, 129.0], ["M9", 77.5, 133.0],
  ["M9", 117.5, 67.0], ["M9", 117.5, 71.0], ["M9", 117.5, 75.0], ["M9", 117.5, 79.0], ["M9", 117.5, 83.0],
  ["M9", 117.5, 167.0], ["M9", 117.5, 171.0], ["M9", 117.5, 175.0], ["M9", 117.5, 179.0], ["M9", 117.5, 183.0],
  ["M9", 127.5, 67.0], ["M9", 127.5, 71.0], ["M9", 127.5, 75.0], ["M9", 127.5, 79.0], ["M9", 127.5, 83.0],
  ["M9", 127.5, 167.0], ["M9", 127.5, 171.0], ["M9", 127.5, 175.0], ["M9", 127.5, 179.0], ["M9", 127.5, 183.0],
  ["M9", 167.5, 17.0], ["M9", 167.5, 21.0], ["M9", 167.5, 25.0], ["M9", 167.5, 29.0], ["M9", 167.5, 33.0],
  ["M9", 167.5, 117.0], ["M9", 167.5, 121.0], ["M9", 167.5, 125.0], ["M9", 167.5, 129.0], ["M9", 167.5, 133.0],
  ["M9", 177.5, 17.0], ["M9", 177.5, 21.0], ["M9", 177.5, 25.0], ["M9", 177.5, 29.0], ["M9", 177.5, 33.0],
  ["M9", 177.5, 117.0], ["M9", 177.5, 121.0], ["M9", 177.5, 125.0], ["M9", 177.5, 129.0], ["M9", 177.5, 133.0],
  ["M9", 217.5, 67.0], ["M9", 217.5, 71.0], ["M9", 217.5, 75.0], ["M9", 217.5, 79.0], ["M9", 217.5, 83.0],
  ["M9", 217.5, 167.0], ["M9", 217.5, 171.0], ["M9", 217.5, 175.0], ["M9", 217.5, 179.0], ["M9", 217.5, 183.0],
  ["M9", 227.5, 67.0], ["M9", 227.5, 71.0], ["M9", 227.5, 75.0], ["M9", 227.5, 79.0], ["M9", 227.5, 83.0],
  ["M9", 227.5, 167.0], ["M9", 227.5, 171.0], ["M9", 227.5, 175.0], ["M9", 227.5, 179.0], ["M9", 227.5, 183.0],
  ["M9", 267.5, 17.0], ["M9", 267.5, 21.0], ["M9", 267.5, 25.0], ["M9", 267.5, 29.0], ["M9", 267.5, 33.0],
  ["M9", 267.5, 117.0], ["M9", 267.5, 121.0], ["M9", 267.5, 125.0], ["M9", 267.5, 129.0], ["M9", 267.5, 133.0],
  ["M9", 277.5, 17.0], ["M9", 277.5, 21.0], ["M9", 277.5, 25.0], ["M9", 277.5, 29.0], ["M9", 277.5, 33.0],
  ["M9", 277.5, 117.0], ["M9", 277.5, 121.0], ["M9", 277.5, 125.0], ["M9", 277.5, 129.0], ["M9", 277.5, 133.0],
  ["M9", 317.5, 67.0], ["M9", 317.5, 71.0], ["M9", 317.5, 75.0], ["M9", 317.5, 79.0], ["M9", 317.5, 83.0],
  ["M9", 317.5, 167.0], ["M9", 317.5, 171.0], ["M9", 317.5, 175.0], ["M9", 317.5, 179.0], ["M9", 317.5, 183.0],
  ["M9", 327.5, 67.0], ["M9", 327.5, 71.0], ["M9", 327.5, 75.0], ["M9", 327.5, 79.0], ["M9", 327.5, 83.0],
  ["M9", 327.5, 167.0], ["M9", 327.5, 171.0], ["M9", 327.5, 175.0], ["M9", 327.5, 179.0], ["M9", 327.5, 183.0],
]

# Scan ports carry no data in func, where scan_en holds every chain; half a
# period keeps them timed against the flops they feed
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
