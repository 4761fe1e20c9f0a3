# Lane clock tree and the repair after it

# The tree builder spends skew on timing unless it is bounded. Sign-off wants
# the port registers within 30 ps of the mean arrival.
setting max_skew 30

# Setup repair keeps a little in hand for the routed wires. Hold inside a
# lane reads a few ps worse in the flat block than alone, so the lane keeps
# that much over the hold uncertainty.
setting setup_margin 10
setting hold_margin 8
