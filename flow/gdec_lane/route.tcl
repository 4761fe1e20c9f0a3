# Lane routing

set clock_layers M4-M7

# Capacity held back on each layer for the router's detours. The strips are
# about 84% full, so M2 and M3, which the pin access uses most, keep more
# back. The SRAMs block M1 to M4, so the wires that cross their columns run
# east and west on M6 alone, which keeps more of its capacity.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.2}

setting route_threads 8

# ECO on the extracted routes, which repairs only what misses these margins.
# Setup keeps the clock stage's margin for the lane's target.
# Hold keeps the lane's margin for flat timing, where hold inside a lane
# reads a few ps worse than the lane alone.
setting eco_setup_margin 15
setting eco_hold_margin 8
