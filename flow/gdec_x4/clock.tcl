# Derivative clock trees: the top's, with a buffer ahead of each lane's clock
# pin, since the four-lane tree clocked the lanes 33 ps ahead of its registers

source flow/gdec/clock.tcl
setting lane_clock_buffers 1
