# gdec, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 833.3 [get_ports core_clk]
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

# Scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
# Clock gates and the reset bypasses follow the functional enables
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Bitstream in, west edge
set_input_delay {*}$core_outside -max 333 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core_outside -max 333 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# Points out, east edge
set_output_delay {*}$core_outside -max 415 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_outside -max 415 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# Register ring, south edge
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# Scan ports, north edge
# scan_en holds every flop on its functional input and every scan output low,
# so these only need a delay so that no port is left open. The last chain is
# the ring_clk chain, and each takes half a period of its clock.
set ring_chain [expr {[llength [get_ports {scan_in[*]}]] - 1}]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  set_input_delay {*}$core_outside -max 416 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max 416 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$ring_outside -max 5000 [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_outside -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_outside -max 5000 [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[$ring_chain\]"]

# Resets
# Both resets assert asynchronously at their synchronizers, so the path from
# each pin to its synchronizer is bounded. Assertion also clears
# s_axis_tready, m_axis_tvalid and ring_out_valid, each masked by its unit's
# synchronized reset, which the synchronizer's asynchronous clear drops. From
# the synchronizer on, that path is the one that the synchronizer's release
# launches, and the port budgets above time it.
set_max_delay 1600 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# The synchronizers time the release, so hold from the pins is not checked.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core_clk and ring_clk
# Every crossing is a held-data handshake whose request and acknowledge pass
# two-flop synchronizers, so the data needs only to settle within two core_clk
# periods.
set_max_delay 1600 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1600 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold between the two unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
