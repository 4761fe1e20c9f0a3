include = "signoff/gdec.limits.toml"
design = "design.json"

[files]
synth = "build/gdec/synth/synth.v"
def = "build/gdec/placed.def"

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

[[macro]]
name = "gdec_lane"
lef = "build/gdec_lane/abstract/gdec_lane.lef"
lib = { slow = "build/gdec_lane/abstract/gdec_lane_SS.lib", typical = "build/gdec_lane/abstract/gdec_lane_TT.lib", fast = "build/gdec_lane/abstract/gdec_lane_FF.lib" }

# Scan ports carry no data in func, where scan_en holds every chain; half a
# period keeps them timed against the flops they feed
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.416]
output_ns = [0.0, 0.416]
