# gdec, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The merger SRAMs have a typical view only, so their arcs carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan flops take their scan input
set_case_analysis 1 [get_ports scan_en]
# Clock gates are open and the resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk ports and chains
# The last chain runs through the top's ring_clk flops. Every other one runs on
# core_clk, eight for each lane and four through the top's own flops.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ring_clk ports and chain
set ring_inputs [get_ports [list ring_in_data\[*\] ring_in_valid "scan_in\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_out_data\[*\] ring_out_valid "scan_out\[$ring_chain\]"]]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# With test_mode set, the reset pins drive the flops straight past their
# synchronizers and are held inactive while the chains shift, so only the wire
# from the pin is bounded.
set_max_delay 1600 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The resets do not move while the chains shift, so hold from the pins is not checked.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
# The same bypass takes each pin on to the output that its synchronized reset
# masks, s_axis_tready, m_axis_tvalid or ring_out_valid. The pins do not move
# while the chains shift, so that path never switches in this mode.
set_false_path -from [get_ports {core_rst_n ring_rst_n}] -to [get_ports {s_axis_tready m_axis_tvalid ring_out_valid}]

# Crossings between core_clk and ring_clk
# Both clocks shift at 10 ns but stay unrelated, and every crossing is a
# held-data handshake behind two-flop synchronizers, so the data is bounded to
# two functional core_clk periods.
set_max_delay 1600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1600 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between the two unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
