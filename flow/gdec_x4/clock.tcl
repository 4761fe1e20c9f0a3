# Derivative clock trees: the top's, with two buffers ahead of each lane's
# clock pin, since with one its tree still clocked the lanes 27 ps ahead of
# its registers at SS

source flow/gdec/clock.tcl
setting lane_clock_buffers 2
