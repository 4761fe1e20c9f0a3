# Lane pins on the south edge, which faces the spine in the top

source flow/common.tcl
open_stage 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]

# Slice pins span the decode strip at the west end and point pins the tree
# strip beside the last queue at the east end. Everything else, the clock in
# the middle, goes in between.
set stack_right [microns [[[find_macro fakeram_256x64 *u_ctxunit?u_planar_ram?u_macro] getBBox] xMax]]
set queue_left [microns [[[find_macro fakeram_256x128 *u_queue?u_queue1_ram?u_macro] getBBox] xMin]]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set slice_pins [ports slice_*]
set point_pins [ports point_*]
set other_pins {}
foreach name [ports *] {
  if {$name ni $slice_pins && $name ni $point_pins && $name ne "core_clk"} {
    lappend other_pins $name
  }
}

place_pin -pin_name core_clk -layer M5 -location [list [expr {($die_left + $die_right) / 2}] 0] -force_to_die_boundary
set_io_pin_constraint -pin_names $slice_pins -region bottom:$die_left-$stack_right
set_io_pin_constraint -pin_names $other_pins -region bottom:$stack_right-$queue_left
set_io_pin_constraint -pin_names $point_pins -region bottom:$queue_left-$die_right
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 4_pins
