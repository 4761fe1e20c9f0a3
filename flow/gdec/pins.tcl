# Top pins by interface and edge

source flow/common.tcl
open_stage 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [microns [$die xMin]]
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

# core_clk enters at the middle of the north edge.
place_pin -pin_name core_clk -layer M5 -location [list [expr {($die_left + $die_right) / 2}] $die_top] -force_to_die_boundary

set_io_pin_constraint -pin_names [ports s_axis_*] -region left:*
set_io_pin_constraint -pin_names [ports m_axis_*] -region right:*
set_io_pin_constraint -pin_names [ports ring_*] -region bottom:*
set_io_pin_constraint -pin_names [ports core_rst_n scan_* test_mode] -region top:*
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 4_pins
