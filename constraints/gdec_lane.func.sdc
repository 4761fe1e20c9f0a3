# gdec_lane, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 833.3 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_128x64}]

# Scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Clock gates and the reset bypass follow the functional enables
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Distributor and merger interface
# Every lane port is registered on both sides of the lane edge, so one period
# (833 ps) holds two flop-to-pin stretches and the wire across the spine. We
# allow 80 ps for that wire (about 40 um with one repeater at SS, plus the skew
# between the top's tree and the lane's), which leaves (833 - 80) / 2 = 376 ps
# on each side. Seen from the lane, the outside then takes 376 + 80 = 456 ps,
# rounded to 450 ps for inputs and outputs alike.
set lane_budget 450
set lane_inputs [get_ports {core_rst_n slice_valid slice_kind[*] slice_data[*] slice_tag[*] point_ready cal_valid cal_addr[*] cal_data[*] cfg_profile[*]}]
set lane_outputs [get_ports {slice_ready point_valid point_data[*] point_last point_drop point_tag[*] status_*}]
set_input_delay {*}$outside -max $lane_budget $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max $lane_budget $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Scan ports
# scan_en holds every flop on its functional input and scan_out low, so these
# only need a delay so that no port is left open. They take the interface
# budget.
set_input_delay {*}$outside -max $lane_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $lane_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
