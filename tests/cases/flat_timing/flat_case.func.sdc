# Flat timing case (ps, fF): one register path into the lane and one out of it

create_clock -name core_clk -period 40 [get_ports core_clk]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 40 [get_ports din]
set_input_delay {*}$core_outside -min 40 [get_ports din]
set_output_delay {*}$core_outside -max 10 [get_ports dout]
set_output_delay {*}$core_outside -min 0 [get_ports dout]
