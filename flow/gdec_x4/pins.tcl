# Derivative pins by interface and edge

source flow/common.tcl
open_stage 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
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

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gdec_lane" && [regexp {g_lane\\?\[(\d+)\\?\]\.u_lane$} [$inst getName] -> index]} {
    set lane($index) [$inst getBBox]
  }
}
set spine_left [microns [$lane(0) xMax]]
set spine_right [microns [$lane(1) xMin]]
set strip_top [expr {min([microns [$lane(2) yMin]], [microns [$lane(3) yMin]])}]

# Lanes cover the rest of the north and south edges, so the clock and the
# test and scan ports enter at the ends of the spine. At the north end alone,
# the chains into the south lanes had the least setup slack after global
# route (+15 ps, scan_in[17] into lane 2), so the scan ports of the south
# lanes' chains (eight a lane) and of the top's own chains take the south end,
# about 130 um nearer their lanes' pins.
set north_scan {}
set south_scan {}
foreach name [ports scan_in* scan_out*] {
  regexp {\[(\d+)\]} $name -> chain
  if {$chain >= 2 * 8} {
    lappend south_scan $name
  } else {
    lappend north_scan $name
  }
}
place_pin -pin_name core_clk -layer M5 -location [list [expr {($spine_left + $spine_right) / 2}] $die_top] -force_to_die_boundary
set_io_pin_constraint -pin_names [list {*}[ports core_rst_n scan_en test_mode] {*}$north_scan] -region top:$spine_left-$spine_right
set_io_pin_constraint -pin_names $south_scan -region bottom:$spine_left-$spine_right

# Bitstream in on the west edge and points out on the east edge, both beside
# the south strip
set_io_pin_constraint -pin_names [ports s_axis_*] -region left:0-$strip_top
set_io_pin_constraint -pin_names [ports m_axis_*] -region right:0-$strip_top

# The ring pins lie along the south edge under the ring's region.
set ring [lindex [[$block findRegion ring] getBoundaries] 0]
set_io_pin_constraint -pin_names [ports ring_*] -region bottom:[microns [$ring xMin]]-[microns [$ring xMax]]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

save_stage 4_pins
