# Detailed route and fill, then extracted timing of the routed database

source flow/common.tcl
source flow/route_checks.tcl
source [level_script clock]
source [level_script route]
set clock_tree_built 1
open_corners 11_global_route
set_thread_count $route_threads

# Filler in every gap of the rows before the wires, since the kit's rules
# want every row filled. Each threshold voltage has its own, to match the
# implant of the cells beside it. Decap cells carry M1 shapes that crowd the
# pins, so only the plain fillers are used.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

set drc_report $results/reports/route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
set antennas [check_antennas -report_file $results/reports/antenna.rpt]
set wiring_faults [check_wiring]

save_stage 12_detail_route

# Extracted timing at both corners, each reading the parasitics for itself.
# The final DEF and SPEF come from the ECO stage that follows.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/12_detail_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/12_detail_route.spef
}
set report $results/reports/detail_route.rpt
with_output_to_variable skew { report_clock_skew -digits 1 }
set file [open $report w]
puts $file $skew
close $file
report_paths $report
report_corners
report_design_area

# Router checks
# Slack is judged after the ECO stage, which repairs it.
route_verdict Route [router_faults $drc_report $results/reports/antenna.rpt $antennas $wiring_faults]
