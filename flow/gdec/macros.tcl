# Lanes in two rows around the spine, the merger SRAMs at the east end
#
#   north  | west | lane 0 R0 | channel | lane 1 R0 |       |      |
#          | dist |          spine: slice and point buses   | merg | lo, hi R0
#   south  |      | lane 2 MX | channel | lane 3 MX |       |      |
#
# Lane pins lie on the lane's south edge, so R0 in the north and MX in the
# south turn them all to the spine.

source flow/common.tcl
open_stage 2_scan_swap

setting lane_channel 6.0
setting south_rows 4.32
setting north_rows 1.08
setting west_share 0.35
setting pin_band 1.5
set least_spine 10.0
set least_strip 4.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Lanes by master, numbered by their path (u_lane_N, or u_lane in the Nth
# pass of a generate loop)
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gdec_lane"} continue
  if {![regexp {u_lane_(\d+)$|\[(\d+)\\?\]\W*u_lane$} [$inst getName] -> first second]} {
    error "cannot tell the lane number of [$inst getName]"
  }
  set lane([expr {$first ne "" ? $first : $second}]) $inst
  lappend lanes $inst
}
if {[llength $lanes] != 4 || [llength [array names lane]] != 4} {
  error "the floorplan has room for four lanes, the netlist has [llength $lanes]"
}
set buffer_lo [find_macro fakeram_256x64 *u_merger?u_buffer_lo_ram?u_macro]
set buffer_hi [find_macro fakeram_256x64 *u_merger?u_buffer_hi_ram?u_macro]

set lane_width [microns [[$lane(0) getMaster] getWidth]]
set lane_height [microns [[$lane(0) getMaster] getHeight]]
set sram_width [microns [[$buffer_lo getMaster] getWidth]]
set sram_height [microns [[$buffer_lo getMaster] getHeight]]

# Widths: the west strip holds the distributor, the gap east of the lanes the merger
set spare [expr {$core_right - $core_left - 2 * $lane_width - $lane_channel - $sram_width}]
set west [expr {$spare * $west_share}]
set merger [expr {$spare - $west}]
if {$west < $least_strip || $merger < $least_strip} {
  error [format "%.1f um are left beside the lanes and SRAMs: lower the top's utilization" $spare]
}

# Heights: the ring node takes the rows along the south edge, the spine the rest
set spine [expr {$core_top - $core_bottom - 2 * $lane_height - $south_rows - $north_rows}]
if {$spine < $least_spine} {
  error [format "the spine is %.1f um tall, under %.1f: lower the top's utilization" $spine $least_spine]
}

set west_x [pin_site [expr {$core_left + $west}]]
set east_x [pin_site [expr {$west_x + $lane_width + $lane_channel}]]
set south_y [align [expr {$core_bottom + $south_rows}] $core_bottom $row_height 0.001]
set north_y [align [expr {$core_top - $north_rows - $lane_height}] $core_bottom $row_height 0.001 down]

place_macro -macro_name [$lane(0) getName] -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name [$lane(1) getName] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [$lane(2) getName] -location [list $west_x $south_y] -orientation MX -exact
place_macro -macro_name [$lane(3) getName] -location [list $east_x $south_y] -orientation MX -exact

# The merger SRAMs stand against the east edge with their pins to the west,
# stacked on the spine's middle.
set middle [expr {($south_y + $lane_height + $north_y) / 2}]
set sram_x [expr {$core_right - $sram_width}]
set sram_x [expr {$core_left + floor(($sram_x - $core_left) / $site_width) * $site_width}]
set lo_y [pin_row [expr {$middle - $sram_height}] down]
set hi_y [pin_row [expr {$lo_y + $sram_height}]]
place_macro -macro_name [$buffer_lo getName] -location [list $sram_x $lo_y] -orientation R0 -exact
place_macro -macro_name [$buffer_hi getName] -location [list $sram_x $hi_y] -orientation R0 -exact

foreach inst [list {*}$lanes $buffer_lo $buffer_hi] {
  $inst setPlacementStatus FIRM
}

# The channels between east and west lanes face no pins and carry only
# wires, so the placer keeps out of them. Buffers may still stand there.
foreach {west_lane east_lane} [list $lane(0) $lane(1) $lane(2) $lane(3)] {
  set west_box [$west_lane getBBox]
  set east_box [$east_lane getBBox]
  create_blockage -soft -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
    [microns [$east_box xMin]] [microns [$west_box yMax]]]
}

# The stacked SRAMs are back to back across the spine's middle.
create_blockage -region [list $sram_x [microns [[$buffer_lo getBBox] yMax]] \
  [expr {$sram_x + $sram_width}] [microns [[$buffer_hi getBBox] yMin]]]

# Soft blockages along the SRAM pin faces
foreach inst [list $buffer_lo $buffer_hi] {
  set box [$inst getBBox]
  create_blockage -soft -region [list [expr {[microns [$box xMin]] - $pin_band}] [microns [$box yMin]] \
    [microns [$box xMin]] [microns [$box yMax]]]
}

foreach inst [list {*}$lanes $buffer_lo $buffer_hi] {
  set box [$inst getBBox]
  puts [format "%-36s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts [format "West strip %.1f um, merger gap %.1f um, spine %.1f um" $west $merger $spine]

save_stage 3_macros
