# Top pins by interface and edge

source flow/common.tcl
open_stage 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Lanes and merger SRAMs as the macro stage placed them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gdec_lane" && [regexp {g_lane\\?\[(\d+)\\?\]\.u_lane$} [$inst getName] -> index]} {
    set lane($index) [$inst getBBox]
  }
}
set buffer_lo [[find_macro fakeram_256x64 *u_merger?u_buffer_lo_ram?u_macro] getBBox]
set buffer_hi [[find_macro fakeram_256x64 *u_merger?u_buffer_hi_ram?u_macro] getBBox]
set column_left [microns [$lane(0) xMax]]
set strip_top [microns [$lane(2) yMin]]

# The lanes leave the top no tracks over them, so the north pins and the
# clock stand over the east column, which carries them down to the lanes and
# the south strip. The scan ports of lane 2's chains (eight a lane, from 16)
# stand on the east edge beside lane 2 instead: from the north edge their
# wire crossed the die, and scan_in[19] into lane 2 missed setup in
# functional mode by 5 ps once the lane had its bank gates.
set north_pins [ports core_rst_n scan_en test_mode]
set lane2_scan {}
foreach name [ports scan_in* scan_out*] {
  regexp {\[(\d+)\]} $name -> chain
  if {$chain >= 16 && $chain < 24} {
    lappend lane2_scan $name
  } else {
    lappend north_pins $name
  }
}
place_pin -pin_name core_clk -layer M5 -location [list [expr {($column_left + $die_right) / 2}] $die_top] -force_to_die_boundary
set_io_pin_constraint -pin_names $north_pins -region top:$column_left-$die_right
set_io_pin_constraint -pin_names $lane2_scan -region right:$strip_top-[microns [$lane(2) yMax]]

# The bitstream enters on the west edge of the south strip, beside the
# distributor.
set_io_pin_constraint -pin_names [ports s_axis_*] -region left:0-$strip_top

# The ring pins lie along the south edge under the ring's region.
set ring [lindex [[$block findRegion ring] getBoundaries] 0]
set_io_pin_constraint -pin_names [ports ring_*] -region bottom:[microns [$ring xMin]]-[microns [$ring xMax]]

# The points leave on M6, four tracks apart and centred on the merger SRAMs,
# because those block M1 to M4 right up to the east edge.
set m6_pitch 0.064
set m6_offset 0.016
set points [lsort -dictionary [ports m_axis_*]]
set step [expr {4 * $m6_pitch}]
set middle [expr {([microns [$buffer_lo yMin]] + [microns [$buffer_hi yMax]]) / 2}]
set y [expr {$middle - [llength $points] * $step / 2}]
set y [expr {$m6_offset + ceil(($y - $m6_offset) / $m6_pitch) * $m6_pitch}]
foreach name $points {
  place_pin -pin_name $name -layer M6 -location [list $die_right $y] -force_to_die_boundary
  set y [expr {$y + $step}]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

save_stage 4_pins
