# Lanes around the spine, the top's own logic and the merger SRAMs south-east
#
#   north  | lane 0 R0             |ch| lane 1 R0                   |
#   spine  | distributor, slice bus east ... point buses east       |
#   south  | lane 2 MX             | registers          merger | hi |
#          |                       | ring node                 | lo |
#
# Lane pins lie on the lane's south edge, so R0 in the north and MX in the
# south turn them all to the spine. The merger SRAMs are R0 with their pins
# to the west.

source flow/common.tcl
open_stage 2_scan_swap

setting pin_band 1.5
setting ring_width 40.0
setting ring_height 20.0
set least_spine 4.0
set least_channel 3.0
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

# Channel and spine
# The outline follows the content and the aspect, and the lane's width was
# cut from the same figures, so what the two north lanes leave of the width
# is the channel between them and what two lane heights leave of the height
# is the spine:
#   channel = core width - 2 x lane width
#   spine   = core height - 2 x lane height
# With a core of 288 x 180 um and lanes of 141 x 87 um, that is a channel of
# about 5 um and a spine of about 6 um.
set channel [expr {$core_right - $core_left - 2 * $lane_width}]
set spine [expr {$core_top - $core_bottom - 2 * $lane_height}]
if {$channel < $least_channel} {
  error [format "the channel between the north lanes is %.1f um, under %.1f: the lanes are too wide for the top" $channel $least_channel]
}
if {$spine < $least_spine} {
  error [format "the spine is %.1f um tall, under %.1f: the top is too low for its lanes" $spine $least_spine]
}

# Lanes 0 and 2 stand on the west edge, lane 1 on the east edge. Their x lies
# on the M5 pitch, so that the lane pins meet the top's tracks.
set west_x [pin_site $core_left]
set east_x [pin_site [expr {$core_right - $lane_width}] down]
set south_y $core_bottom
set north_y [align [expr {$core_top - $lane_height}] $core_bottom $row_height 0.001 down]

place_macro -macro_name [$lane(0) getName] -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name [$lane(1) getName] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [$lane(2) getName] -location [list $west_x $south_y] -orientation MX -exact

# The merger SRAMs stand one over the other against the east edge, south of
# the spine, with their pins to the west.
set sram_x [expr {$core_left + floor(($core_right - $sram_width - $core_left) / $site_width) * $site_width}]
set lo_y [pin_row $core_bottom]
set hi_y [pin_row [expr {$lo_y + $sram_height}]]
if {$hi_y + $sram_height > $south_y + $lane_height} {
  error "the merger SRAMs reach into the spine"
}
if {$sram_x - $west_x - $lane_width < $least_strip} {
  error "the merger SRAMs face less than $least_strip um of the top's quadrant"
}
place_macro -macro_name [$buffer_lo getName] -location [list $sram_x $lo_y] -orientation R0 -exact
place_macro -macro_name [$buffer_hi getName] -location [list $sram_x $hi_y] -orientation R0 -exact

foreach inst [list {*}$lanes $buffer_lo $buffer_hi] {
  $inst setPlacementStatus FIRM
}

# The channel between the north lanes carries the wires of the north pins
# and the clock down to the spine, and holds no cells.
set west_box [$lane(0) getBBox]
set east_box [$lane(1) getBBox]
create_blockage -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
  [microns [$east_box xMin]] [microns [$west_box yMax]]]

# The stacked SRAMs are back to back.
set gap_low [microns [[$buffer_lo getBBox] yMax]]
set gap_high [microns [[$buffer_hi getBBox] yMin]]
if {$gap_high > $gap_low} {
  create_blockage -region [list $sram_x $gap_low [expr {$sram_x + $sram_width}] $gap_high]
}

# Soft blockages along the SRAM pin faces
foreach inst [list $buffer_lo $buffer_hi] {
  set box [$inst getBBox]
  create_blockage -soft -region [list [expr {[microns [$box xMin]] - $pin_band}] [microns [$box yMin]] \
    [microns [$box xMin]] [microns [$box yMax]]]
}

# The ring's own logic stands in the south-west corner of the quadrant, by
# the ring pins. The core side of each crossing is free to follow the core.
set ring_x [expr {$west_x + $lane_width + $pin_band}]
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
puts [format "Channel %.1f um, spine %.1f um, south-east quadrant %.1f x %.1f um" \
  [expr {$east_x - $west_x - $lane_width}] [expr {$north_y - $south_y - $lane_height}] \
  [expr {$core_right - $west_x - $lane_width}] $lane_height]

save_stage 3_macros
