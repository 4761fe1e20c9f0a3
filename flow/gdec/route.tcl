# Top routing

set clock_layers M4-M7

# The lane's adjustments, which no top route has been judged against yet
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.2}

setting route_threads 8

# ECO on the extracted routes, which repairs only what misses these margins.
# In run 004 sign-off read the top's worst setup path 7 ps worse than the
# flow's extraction did, so setup keeps 10 ps in hand.
setting eco_setup_margin 10
setting eco_hold_margin 8

# Hold on the routes
# Only ends under the margin are repaired. Without -hold_missed_only the
# repair also pads ends that meet it, which put about 800 buffers on the lane
# point buses (run 006). The margin is wider than after the tree, since the
# detailed route moves hold by a few ps either way.
set route_hold_options {-hold_missed_only}
setting route_hold_margin 10
