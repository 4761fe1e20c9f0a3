# Lane pins on the east edge, which faces the top's east column

source flow/common.tcl
open_stage 3_macros

set block [ord::get_db_block]
set die [$block getDieArea]
set die_bottom [microns [$die yMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]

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

# The edge is cut in thirds: the slice pins take the south third, the point
# pins the north third and the rest, with the clock in the middle of the
# edge, the middle third. The top mirrors a lane whose points must face
# south. Pins stand eight tracks apart, which spreads each group over its
# third and leaves the top's wires room where they leave the edge.
set third [expr {($die_top - $die_bottom) / 3}]
set south_end [expr {$die_bottom + $third}]
set north_end [expr {$die_top - $third}]

place_pin -pin_name core_clk -layer M4 -location [list $die_right [expr {($die_bottom + $die_top) / 2}]] -force_to_die_boundary
set_io_pin_constraint -pin_names $slice_pins -region right:$die_bottom-$south_end
set_io_pin_constraint -pin_names $other_pins -region right:$south_end-$north_end
set_io_pin_constraint -pin_names $point_pins -region right:$north_end-$die_top
place_pins -hor_layers M4 -ver_layers M5 -min_distance 8 -min_distance_in_tracks

save_stage 4_pins
