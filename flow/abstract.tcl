# Lane views for the top from the final lane: LEF, and Liberty for one corner a session

source flow/common.tcl
set corner $::env(FLOW_CORNER)
file mkdir $lane_views

read_db $results/13_eco.odb
read_timing_views $corner

# A driving cell in the SDC would be counted into every arc of the model, so
# the views are timed from a copy of the SDC without it. The copy also leaves
# the scan controls free, because one view serves the top in both modes and
# must keep the scan arcs.
set text [read [set file [open constraints/$design.func.sdc]]]
close $file
set copy [open $results/abstract_$corner.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)} $line]} {
    puts $copy $line
  }
}
close $copy
set clock_tree_built 1
read_sdc $results/abstract_$corner.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $results/final.spef

write_timing_model -library_name gdec_lane_$corner $lane_views/gdec_lane_$corner.lib

# The outline, pins and obstructions once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $lane_views/gdec_lane.lef
}
