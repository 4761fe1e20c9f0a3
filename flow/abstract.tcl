# Lane views for the top: LEF, and Liberty for one corner a session

source flow/common.tcl
set corner $::env(FLOW_CORNER)
file mkdir $lane_views

read_db $results/9_detail_place.odb
read_timing_views $corner

# A driving cell in the SDC would be counted into every arc of the model, so
# the views are timed from a copy of the SDC without it. The copy also leaves
# the scan controls free, because one view serves the top in both modes and
# must keep the scan arcs.
set text [read [set file [open constraints/$design.func.sdc]]]
close $file
set copy [open $results/abstract.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)} $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $results/abstract.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name gdec_lane_$corner $lane_views/gdec_lane_$corner.lib

# The outline, pins and obstructions once, with the flat content that the
# top counts in its utilization
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $lane_views/gdec_lane.lef
  set content 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set content [expr {$content + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set file [open $lane_views/gdec_lane.content w]
  puts $file [format %.1f $content]
  close $file
}
