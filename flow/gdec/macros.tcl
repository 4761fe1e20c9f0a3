# Lanes stacked in the west, the merger SRAMs in the east column, the ring
# node in the south strip
#
#   north  | lane 0 MX                    | east column      |
#          | lane 1 R0                    |  merger     | hi |
#          |                              |             | lo |
#          | lane 2 R0                    |                  |
#   south  | distributor   ring node      | registers        |
#
# Lane pins lie on the lane's east edge, slice pins in its south third and
# point pins in its north third. The point buses have the least slack of the
# lane ports, so every lane turns its points toward the merger beside lane 1:
# lane 2 stands R0 and lane 0 is mirrored. The merger SRAMs are R0 with their
# pins to the west.

source flow/common.tcl
open_stage 2_scan_swap

setting pin_band 5.0
setting corner_band 6.0
setting ring_width 40.0
setting ring_height 20.0
set lane_orient {0 MX 1 R0 2 R0}
set least_column 30.0
set least_south_strip 22.0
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
if {[lsort -integer [array names lane]] ne {0 1 2}} {
  error "the floorplan holds lanes 0 to 2, the netlist has [lsort [array names lane]]"
}
set buffer_lo [find_macro fakeram_256x64 *u_merger?u_buffer_lo_ram?u_macro]
set buffer_hi [find_macro fakeram_256x64 *u_merger?u_buffer_hi_ram?u_macro]

set lane_width [microns [[$lane(0) getMaster] getWidth]]
set lane_height [microns [[$lane(0) getMaster] getHeight]]
set sram_width [microns [[$buffer_lo getMaster] getWidth]]
set sram_height [microns [[$buffer_lo getMaster] getHeight]]

# East column and south strip
# The outline follows the content and the aspect, and the lane's width was
# cut from the same figures, so what the lane leaves of the width is the east
# column and what three lane heights leave of the height is the south strip:
#   east column = core width - lane width
#   south strip = core height - 3 x lane height
# With a core of 180 x 288 um and lanes of 141 x 87 um, that is a column of
# about 39 um and a strip of about 27 um, less the rows that line the lanes
# up with the top's tracks.
set column [expr {$core_right - $core_left - $lane_width}]
set south_strip [expr {$core_top - $core_bottom - 3 * $lane_height}]
if {$column < $least_column} {
  error [format "the east column is %.1f um wide, under %.1f: the lanes are too wide for the top" $column $least_column]
}
if {$south_strip < $least_south_strip} {
  error [format "the south strip is %.1f um tall, under %.1f: the top is too low for its lanes" $south_strip $least_south_strip]
}

# A lane stands on a row whose edge puts its M4 pins on the top's M4 tracks.
# The lane's first track lies 12 nm above its lower edge, or as far below its
# upper edge once it is mirrored, and the top's tracks lie 12 nm off the
# 48 nm grid, so a mirrored lane is shifted by its height less 24 nm.
proc lane_row {y orient} {
  global core_bottom row_height m4_pitch lane_height
  set shift [expr {$orient eq "MX" ? $lane_height - 0.024 : 0.0}]
  expr {[align [expr {$y + $shift}] [expr {$core_bottom + $shift}] $row_height $m4_pitch down] - $shift}
}

# Lanes from the north edge down, on the west edge of the core
set lane_x [pin_site $core_left]
set y $core_top
foreach index {0 1 2} {
  set orient [dict get $lane_orient $index]
  set y [lane_row [expr {$y - $lane_height}] $orient]
  set lane_y($index) $y
  place_macro -macro_name [$lane($index) getName] -location [list $lane_x $y] -orientation $orient -exact
}
set lane_right [expr {$lane_x + $lane_width}]

# The merger SRAMs stand one over the other against the east edge, level with
# lane 1, so that the points of all three lanes reach them over about one
# lane height.
set sram_x [expr {$core_left + floor(($core_right - $sram_width - $core_left) / $site_width) * $site_width}]
set middle [expr {$lane_y(1) + $lane_height / 2}]
set lo_y [pin_row [expr {$middle - $sram_height}] down]
set hi_y [pin_row [expr {$lo_y + $sram_height}]]
if {$sram_x - $lane_right < $least_strip} {
  error "the merger SRAMs face less than $least_strip um of the east column"
}
place_macro -macro_name [$buffer_lo getName] -location [list $sram_x $lo_y] -orientation R0 -exact
place_macro -macro_name [$buffer_hi getName] -location [list $sram_x $hi_y] -orientation R0 -exact

foreach inst [list {*}$lanes $buffer_lo $buffer_hi] {
  $inst setPlacementStatus FIRM
}

# The lanes are a few rows apart, to stay on the track grid. Those rows hold
# no cells.
foreach {upper lower} {0 1 1 2} {
  set gap_low [expr {$lane_y($lower) + $lane_height}]
  if {$lane_y($upper) > $gap_low} {
    create_blockage -region [list $lane_x $gap_low $lane_right $lane_y($upper)]
  }
}

# The stacked SRAMs are back to back.
set gap_low [microns [[$buffer_lo getBBox] yMax]]
set gap_high [microns [[$buffer_hi getBBox] yMin]]
if {$gap_high > $gap_low} {
  create_blockage -region [list $sram_x $gap_low [expr {$sram_x + $sram_width}] $gap_high]
}

# Soft blockages along the pin faces of the lanes and the SRAMs. In front of
# a lane the band also keeps cells off the tracks where the lane buses turn
# into the east column, which otherwise overflowed by a track or two there.
foreach inst $lanes {
  set box [$inst getBBox]
  create_blockage -soft -region [list [microns [$box xMax]] [microns [$box yMin]] \
    [expr {[microns [$box xMax]] + $pin_band}] [microns [$box yMax]]]
}
foreach inst [list $buffer_lo $buffer_hi] {
  set box [$inst getBBox]
  create_blockage -soft -region [list [expr {[microns [$box xMin]] - $pin_band}] [microns [$box yMin]] \
    [microns [$box xMin]] [microns [$box yMax]]]
}

# The buses of the south strip turn north into the east column under the
# south-east corner of lane 2, where they overflowed by a track among the
# cells. A soft blockage keeps that corner free for them.
create_blockage -soft -region [list [expr {$lane_right - $corner_band}] [expr {$lane_y(2) - $corner_band}] \
  [expr {$lane_right + $pin_band}] $lane_y(2)]

# The ring's own logic stands in the middle of the south strip over the ring
# pins. Against the east column it crowded the corner where the buses from
# the south strip turn north. The core side of each crossing is free to
# follow the core.
set ring_x [expr {$lane_x + ($lane_width - $ring_width) / 2}]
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

foreach inst [list $lane(0) $lane(1) $lane(2) $buffer_lo $buffer_hi] {
  set box [$inst getBBox]
  puts [format "%-36s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts [format "East column %.1f um wide, south strip %.1f um tall" \
  [expr {$core_right - $lane_right}] [expr {$lane_y(2) - $core_bottom}]]

save_stage 3_macros
