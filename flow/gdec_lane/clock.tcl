# Lane clock tree and the repair after it

# The tree builder spends skew on timing unless it is bounded. Sign-off wants
# the port registers within 30 ps of the mean arrival. A bound of 15 ps
# gained no setup once the SRAMs had their own buffers, and cost 0.3 mW of
# clock power a lane at full load.
setting max_skew 30

# The lane's setup target is +26.6 ps at sign-off, whose extraction reads
# about 7 ps better than the flow's, so repair aims 25 ps over the clock.
# Hold inside a lane reads a few ps worse in the flat block than alone, so
# the lane keeps that much over the hold uncertainty.
setting setup_margin 25
setting hold_margin 8
