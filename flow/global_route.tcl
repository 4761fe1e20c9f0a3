# Global route, and repair of timing on the routes

source flow/common.tcl
set route_hold_options {}
set route_hold_margin {}
source [level_script clock]
source [level_script route]
set clock_tree_built 1
open_corners 10_clock_tree

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# A route that ends with overflow stops here, with its congestion report, so
# that detailed routing never starts on one.
# The router writes the report only when the route ends with overflow, so an
# old one is removed first.
file mkdir $results/reports
file delete -force $results/reports/congestion.rpt
global_route -congestion_report_file $results/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "Before repair"
report_corners

# Repair on the routes
# Sign-off judges slew on every net, also on those that the functional mode
# holds constant, such as test_mode and the logic behind it, which can reach
# across the die. Their case analysis is lifted for the design repair.
global_route -start_incremental
run_hook before_route_repair
set held_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_ports
repair_design
set_case_analysis 0 $held_ports
repair_timing -setup -setup_margin $setup_margin
if {$route_hold_margin eq ""} {
  set route_hold_margin $hold_margin
}
repair_timing -hold -hold_margin $route_hold_margin {*}$route_hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/congestion.rpt

# Timing on the routes
estimate_parasitics -global_routing
set report $results/reports/global_route.rpt
with_output_to_variable skew { report_clock_skew -digits 1 }
set file [open $report w]
puts $file $skew
close $file
report_paths $report
puts "After repair"
report_corners
report_design_area

save_stage 11_global_route
