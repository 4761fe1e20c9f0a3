# Lane clock tree and the repair after it

# The tree builder spends skew on timing unless it is bounded. At 30 ps it
# left the bank-gated registers about 25 ps behind the ungated ones beside
# them, which cost the laser search's paths into ungated flops 11 ps (run
# 011). At 15 ps the tree balances the gated branches against the free ones.
setting max_skew 15

# The lane's setup target is +26.6 ps at sign-off, whose extraction reads
# about 7 ps better than the flow's, so repair aims 25 ps over the clock.
# Hold inside a lane reads a few ps worse in the flat block than alone, so
# the lane keeps that much over the hold uncertainty.
setting setup_margin 25
setting hold_margin 8
