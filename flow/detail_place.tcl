# Repair, legal placement and placed timing at the slow corner

source flow/common.tcl
source [level_script place]
open_stage 8_scan_stitch

# Slew, load and fanout first, which also buffers scan_en, then setup under
# ideal clocks with the SDC's derates and uncertainty. Setup repair keeps a
# margin in hand for the skew of the clock tree that follows.
setting setup_margin 20
estimate_parasitics -placement
# Every port that switches gets a buffer of its own, as sign-off asks. The
# scan outputs are constant in the functional mode, which buffer_ports leaves
# out, though they switch while the chains shift.
buffer_ports
foreach port [get_ports scan_out*] {
  insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell BUFx2_ASAP7_75t_R
}
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# The input buffers, as sized here, stay through the later repairs: at the
# derivative the repair after the tree once wired m_axis_tready straight into
# logic, which sign-off fails. Output buffers stay free, since the repairs
# still size those that drive the long wires to the scan outputs.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set pins [$net getITerms]
  if {[llength $pins] != 1} continue
  set inst [[lindex $pins 0] getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr port_buffers
  }
}
puts "$port_buffers input buffers held"

# Placed timing
estimate_parasitics -placement
file mkdir $results/reports
set report $results/reports/placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

save_stage 9_detail_place
