kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 1.6
fakeram_256x64 = 1.0
fakeram7_128x64 = 0.6

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]
