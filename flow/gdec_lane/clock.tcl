# Lane clock tree and the repair after it

# The tree builder spends skew on timing unless it is bounded. Sign-off wants
# the port registers within 30 ps of the mean arrival. A bound of 15 ps
# gained no setup once the SRAMs had their own buffers, and cost 0.3 mW of
# clock power a lane at full load.
setting max_skew 30

# Setup repair keeps 15 ps in hand for the lane's +26.6 ps target at
# sign-off, whose extraction reads about 7 ps better than the flow's. A
# margin of 25 ps gave 4 ps more setup in the flow, but more leaky cells and
# 3 ps less hold. Hold inside a lane reads a few ps worse in the flat block than alone,
# so the lane keeps that much over the hold uncertainty.
setting setup_margin 15
setting hold_margin 8
