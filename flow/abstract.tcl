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

# Clock arrival of the boundary registers
# The tops balance their trees to the registers that launch the lane's
# outputs and capture its inputs, since the SRAMs' and inner registers'
# arrival is already inside the arcs. Late arrival at SS and TT, early at
# FF, as each corner is judged.
set property [expr {$corner eq "FF" ? "arrival_min_rise" : "arrival_max_rise"}]
set held {core_clk core_rst_n scan_en test_mode}
set outputs [get_ports -filter "direction == output" {point_* status_* slice_ready}]
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_name $port] in $held || [string match scan_in* [get_name $port]]} continue
  lappend inputs $port
}
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[get_full_name $cell] eq "" || [get_property $cell is_memory]} continue
    lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
  }
  return $pins
}
set groups [dict create \
  launch [clock_pins [get_fanin -to $outputs -startpoints_only -only_cells]] \
  capture [clock_pins [get_fanout -from $inputs -endpoints_only -only_cells]]]
set file [open $lane_views/gdec_lane_$corner.arrival.part w]
puts $file "# Clock arrival (ps) behind the lane's core_clk pin at $corner ($property) of the"
puts $file "# registers that launch its outputs and capture its inputs, written by flow/abstract.tcl"
dict for {group pins} $groups {
  set times {}
  foreach pin $pins {
    set time [get_property $pin $property]
    if {![string is double -strict $time]} {
      error "[get_full_name $pin] has no clock arrival at $corner"
    }
    lappend times $time
  }
  if {[llength $times] < 10} {
    error "only [llength $times] $group registers at the lane's boundary"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $file [format "%s registers %d mean %.1f min %.1f max %.1f" $group [llength $times] $mean \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $file
file rename -force $lane_views/gdec_lane_$corner.arrival.part $lane_views/gdec_lane_$corner.arrival

# The outline, pins and obstructions once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $lane_views/gdec_lane.lef
}
