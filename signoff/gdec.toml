include = "signoff/gdec.limits.toml"
design = "design.json"

# The flow's build folder; a run on another one gives -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/gdec/synth/synth.v"
def = "$build/gdec/final.def"
gds = "$build/gdec/final.gds"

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

# The routed lane, with its views written one corner a session
[[macro]]
name = "gdec_lane"
lef = "$build/gdec_lane/abstract/gdec_lane.lef"
gds = "$build/gdec_lane/final.gds"
lib = { slow = "$build/gdec_lane/abstract/gdec_lane_SS.lib", typical = "$build/gdec_lane/abstract/gdec_lane_TT.lib", fast = "$build/gdec_lane/abstract/gdec_lane_FF.lib" }

# The layout swaps every flop without a set or clear for a mux-D scan flop
# and stitches the chains from scan_in to scan_out by location.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; scan_en holds them on their functional inputs"

# Power of the sustained run, fed at the bumps: 50 um apart from (25, 25),
# VDD and VSS alternating, each over the M9 strap of its own net. A bump is
# taken as a 16 um pad, so it feeds its strap at five points 4 um apart.
[power]
workload = "test=sustained"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [
  ["M9", 23.2, 17.0], ["M9", 23.2, 21.0], ["M9", 23.2, 25.0], ["M9", 23.2, 29.0], ["M9", 23.2, 33.0],
  ["M9", 23.2, 117.0], ["M9", 23.2, 121.0], ["M9", 23.2, 125.0], ["M9", 23.2, 129.0], ["M9", 23.2, 133.0],
  ["M9", 73.2, 67.0], ["M9", 73.2, 71.0], ["M9", 73.2, 75.0], ["M9", 73.2, 79.0], ["M9", 73.2, 83.0],
  ["M9", 73.2, 167.0], ["M9", 73.2, 171.0], ["M9", 73.2, 175.0], ["M9", 73.2, 179.0],
  ["M9", 123.2, 17.0], ["M9", 123.2, 21.0], ["M9", 123.2, 25.0], ["M9", 123.2, 29.0], ["M9", 123.2, 33.0],
  ["M9", 123.2, 117.0], ["M9", 123.2, 121.0], ["M9", 123.2, 125.0], ["M9", 123.2, 129.0], ["M9", 123.2, 133.0],
  ["M9", 173.2, 67.0], ["M9", 173.2, 71.0], ["M9", 173.2, 75.0], ["M9", 173.2, 79.0], ["M9", 173.2, 83.0],
  ["M9", 173.2, 167.0], ["M9", 173.2, 171.0], ["M9", 173.2, 175.0], ["M9", 173.2, 179.0],
  ["M9", 223.2, 17.0], ["M9", 223.2, 21.0], ["M9", 223.2, 25.0], ["M9", 223.2, 29.0], ["M9", 223.2, 33.0],
  ["M9", 223.2, 117.0], ["M9", 223.2, 121.0], ["M9", 223.2, 125.0], ["M9", 223.2, 129.0], ["M9", 223.2, 133.0],
  ["M9", 273.2, 67.0], ["M9", 273.2, 71.0], ["M9", 273.2, 75.0], ["M9", 273.2, 79.0], ["M9", 273.2, 83.0],
  ["M9", 273.2, 167.0], ["M9", 273.2, 171.0], ["M9", 273.2, 175.0], ["M9", 273.2, 179.0],
]
sources.VSS = [
  ["M9", 26.8, 67.0], ["M9", 26.8, 71.0], ["M9", 26.8, 75.0], ["M9", 26.8, 79.0], ["M9", 26.8, 83.0],
  ["M9", 26.8, 167.0], ["M9", 26.8, 171.0], ["M9", 26.8, 175.0], ["M9", 26.8, 179.0],
  ["M9", 76.8, 17.0], ["M9", 76.8, 21.0], ["M9", 76.8, 25.0], ["M9", 76.8, 29.0], ["M9", 76.8, 33.0],
  ["M9", 76.8, 117.0], ["M9", 76.8, 121.0], ["M9", 76.8, 125.0], ["M9", 76.8, 129.0], ["M9", 76.8, 133.0],
  ["M9", 126.8, 67.0], ["M9", 126.8, 71.0], ["M9", 126.8, 75.0], ["M9", 126.8, 79.0], ["M9", 126.8, 83.0],
  ["M9", 126.8, 167.0], ["M9", 126.8, 171.0], ["M9", 126.8, 175.0], ["M9", 126.8, 179.0],
  ["M9", 176.8, 17.0], ["M9", 176.8, 21.0], ["M9", 176.8, 25.0], ["M9", 176.8, 29.0], ["M9", 176.8, 33.0],
  ["M9", 176.8, 117.0], ["M9", 176.8, 121.0], ["M9", 176.8, 125.0], ["M9", 176.8, 129.0], ["M9", 176.8, 133.0],
  ["M9", 226.8, 67.0], ["M9", 226.8, 71.0], ["M9", 226.8, 75.0], ["M9", 226.8, 79.0], ["M9", 226.8, 83.0],
  ["M9", 226.8, 167.0], ["M9", 226.8, 171.0], ["M9", 226.8, 175.0], ["M9", 226.8, 179.0],
  ["M9", 276.8, 17.0], ["M9", 276.8, 21.0], ["M9", 276.8, 25.0], ["M9", 276.8, 29.0], ["M9", 276.8, 33.0],
  ["M9", 276.8, 117.0], ["M9", 276.8, 121.0], ["M9", 276.8, 125.0], ["M9", 276.8, 129.0], ["M9", 276.8, 133.0],
]

# Scan ports carry no data in func, where scan_en holds every chain; half a
# period keeps them timed against the flops they feed
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
