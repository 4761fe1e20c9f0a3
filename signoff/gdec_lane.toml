include = "signoff/gdec_lane.limits.toml"
design = "designs/gdec_lane.json"

[files]
synth = "build/gdec_lane/synth/synth.v"
def = "build/gdec_lane/placed.def"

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
