# Four lanes around the spine, merger SRAMs in the spine
#
#   north  | lane 0 MX           | spine |          lane 1 R180 |
#          | lane 2 R0           |  hi   |          lane 3 MY   |
#          |                     |  lo   |                      |
#   south  | distributor   ring node   registers                |
#
# Lane pins lie on the lane's east edge, slice pins in its south third and
# point pins in its north third. Every lane faces the spine, and the point
# buses, which have the least slack of the lane ports, meet at the middle of
# the spine: the north lanes are mirrored so that their points face south.
# The merger SRAMs stand one over the other in the middle of the spine, beside
# the south lanes, with their pins to the west.

source flow/common.tcl
open_stage 2_scan_swap

setting pin_band 5.0
setting ring_width 40.0
setting ring_height 20.0
setting sram_offset 0.0
set lane_orient {0 MX 1 R180 2 R0 3 MY}
set least_spine 40.0
set least_south_strip 25.0
set least_strip 14.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Lanes by master, numbered by their pass of the generate loop
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gdec_lane"} continue
  if {![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane$} [$inst getName] -> index]} {
    error "cannot tell the lane number of [$inst getName]"
  }
  set lane($index) $inst
  lappend lanes $inst
}
if {[lsort -integer [array names lane]] ne {0 1 2 3}} {
  error "the floorplan holds lanes 0 to 3, the netlist has [lsort [array names lane]]"
}
set buffer_lo [find_macro fakeram_256x64 *u_merger?u_buffer_lo_ram?u_macro]
set buffer_hi [find_macro fakeram_256x64 *u_merger?u_buffer_hi_ram?u_macro]

set lane_width [microns [[$lane(0) getMaster] getWidth]]
set lane_height [microns [[$lane(0) getMaster] getHeight]]
set sram_width [microns [[$buffer_lo getMaster] getWidth]]
set sram_height [microns [[$buffer_lo getMaster] getHeight]]

# Spine and south strip
# The outline follows the content, so what two lane widths leave of the core
# width is the spine, and what two lane heights leave of its height is the
# south strip: about 47.6 um and 32.4 um for a core of 330.1 x 206.3 um.
set spine [expr {$core_right - $core_left - 2 * $lane_width}]
set south_strip [expr {$core_top - $core_bottom - 2 * $lane_height}]
if {$spine < $least_spine} {
  error [format "the spine is %.1f um wide, under %.1f" $spine $least_spine]
}
if {$south_strip < $least_south_strip} {
  error [format "the south strip is %.1f um tall, under %.1f" $south_strip $least_south_strip]
}

# A lane stands on a row whose edge puts its M4 pins on the top's M4 tracks.
# The lane's first track lies 12 nm above its lower edge, or as far below its
# upper edge once it is flipped north to south, and the top's tracks lie
# 12 nm off the 48 nm grid, so a flipped lane is shifted by its height less
# 24 nm.
proc lane_row {y orient} {
  global core_bottom row_height m4_pitch lane_height
  set shift [expr {$orient in {MX R180} ? $lane_height - 0.024 : 0.0}]
  expr {[align [expr {$y + $shift}] [expr {$core_bottom + $shift}] $row_height $m4_pitch down] - $shift}
}

# North lanes against the north edge, south lanes right under them
set west_x [pin_site $core_left]
set east_x [pin_site [expr {$core_right - $lane_width}] down]
foreach {index x} [list 0 $west_x 1 $east_x] {
  set orient [dict get $lane_orient $index]
  set lane_y($index) [lane_row [expr {$core_top - $lane_height}] $orient]
  place_macro -macro_name [$lane($index) getName] -location [list $x $lane_y($index)] -orientation $orient -exact
}
foreach {index x upper} [list 2 $west_x 0 3 $east_x 1] {
  set orient [dict get $lane_orient $index]
  set lane_y($index) [lane_row [expr {$lane_y($upper) - $lane_height}] $orient]
  place_macro -macro_name [$lane($index) getName] -location [list $x $lane_y($index)] -orientation $orient -exact
}
set spine_left [expr {$west_x + $lane_width}]
set spine_right $east_x

# Merger SRAMs
set sram_x [pin_site [expr {($spine_left + $spine_right - $sram_width) / 2 + $sram_offset}]]
set lo_y [pin_row $lane_y(2)]
set hi_y [pin_row [expr {$lo_y + $sram_height}]]
place_macro -macro_name [$buffer_lo getName] -location [list $sram_x $lo_y] -orientation R0 -exact
place_macro -macro_name [$buffer_hi getName] -location [list $sram_x $hi_y] -orientation R0 -exact

foreach inst [list {*}$lanes $buffer_lo $buffer_hi] {
  $inst setPlacementStatus FIRM
}

# The rows between the lane rows, left to stay on the track grid, hold no
# cells, nor does the gap between the stacked SRAMs.
foreach {upper lower x} [list 0 2 $west_x 1 3 $east_x] {
  set gap_low [expr {$lane_y($lower) + $lane_height}]
  if {$lane_y($upper) - $gap_low > 0.001} {
    create_blockage -region [list $x $gap_low [expr {$x + $lane_width}] $lane_y($upper)]
  }
}
set gap_low [microns [[$buffer_lo getBBox] yMax]]
set gap_high [microns [[$buffer_hi getBBox] yMin]]
if {$gap_high - $gap_low > 0.001} {
  create_blockage -region [list $sram_x $gap_low [expr {$sram_x + $sram_width}] $gap_high]
}

# Soft blockages along the pin faces of the lanes and the SRAMs keep cells
# off the tracks where the buses leave them.
foreach index {0 2} {
  set box [$lane($index) getBBox]
  create_blockage -soft -region [list [microns [$box xMax]] [microns [$box yMin]] \
    [expr {[microns [$box xMax]] + $pin_band}] [microns [$box yMax]]]
}
foreach index {1 3} {
  set box [$lane($index) getBBox]
  create_blockage -soft -region [list [expr {[microns [$box xMin]] - $pin_band}] [microns [$box yMin]] \
    [microns [$box xMin]] [microns [$box yMax]]]
}
foreach inst [list $buffer_lo $buffer_hi] {
  set box [$inst getBBox]
  create_blockage -soft -region [list [expr {[microns [$box xMin]] - $pin_band}] [microns [$box yMin]] \
    [microns [$box xMin]] [microns [$box yMax]]]
}

# The ring's own logic stands in the south strip under lane 2, over the ring
# pins. The core side of each crossing is free to follow the core.
set ring_x [expr {$west_x + ($lane_width - $ring_width) / 2}]
set region [odb::dbRegion_create $block ring]
odb::dbBox_create $region [dbu $ring_x] [dbu $core_bottom] [dbu [expr {$ring_x + $ring_width}]] [dbu [expr {$core_bottom + $ring_height}]]
set group [odb::dbGroup_create $region ring]
set ring_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_ring_node|u_write_sender|u_status_receiver)\.} [$inst getName]]} {
    $group addInst $inst
    incr ring_cells
  }
}
if {$ring_cells == 0} {
  error "no cell of the ring node or the ring halves of the crossings was found"
}

foreach inst [list {*}[lmap index {0 1 2 3} {set lane($index)}] $buffer_lo $buffer_hi] {
  set box [$inst getBBox]
  puts [format "%-36s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts [format "Spine %.1f um wide, south strip %.1f um tall" \
  [expr {$spine_right - $spine_left}] [expr {min($lane_y(2), $lane_y(3)) - $core_bottom}]]

save_stage 3_macros
