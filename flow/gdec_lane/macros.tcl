# Lane SRAMs in five columns around the decode strip and the tree strips
#
#   west                                                          east
#   | ctx MY | decode | planar, angular R0 |=| atlas MY | tree | queue0 R0 |=| queue1 MY | east |
#
# Pins are on the left edge of every SRAM, so MY turns them east. Each strip
# has pins on both sides, and =| marks back-to-back SRAMs with a hard blockage.

source flow/common.tcl
open_stage 2_scan_swap

setting back_gap 1.08
setting pin_band 1.5
set strip_share {decode 0.40 tree 0.30 east 0.30}
set least_strip 14.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

set context [find_macro fakeram_256x128 *u_arith?u_ctx_ram?u_macro]
set atlas [find_macro fakeram_256x128 *u_occ?u_atlas_ram?u_macro]
set queue0 [find_macro fakeram_256x128 *u_queue?u_queue0_ram?u_macro]
set queue1 [find_macro fakeram_256x128 *u_queue?u_queue1_ram?u_macro]
set planar [find_macro fakeram_256x64 *u_ctxunit?u_planar_ram?u_macro]
set angular [find_macro fakeram7_128x64 *u_ctxunit?u_angular_ram?u_macro]

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }
proc on_sites {x} {
  global core_left site_width
  expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}
}

# Strip widths
set column [width_of $context]
set spare [expr {$core_right - $core_left - 5 * $column - 2 * $back_gap}]
dict for {strip share} $strip_share {
  set width($strip) [expr {$spare * $share}]
  if {$width($strip) < $least_strip} {
    error [format "the %s strip is %.1f um wide, under %.1f: lower the lane's utilization" $strip $width($strip) $least_strip]
  }
}

# Columns, west to east
set column_bottom [pin_row $core_bottom]
set x $core_left
set column_x(context) $x
set x [on_sites [expr {$x + $column + $width(decode)}]]
set column_x(stack) $x
set x [on_sites [expr {$x + $column + $back_gap}]]
set column_x(atlas) $x
set x [on_sites [expr {$x + $column + $width(tree)}]]
set column_x(queue0) $x
set x [on_sites [expr {$x + $column + $back_gap}]]
set column_x(queue1) $x

place_macro -macro_name [$context getName] -location [list $column_x(context) $column_bottom] -orientation MY -exact
place_macro -macro_name [$atlas getName] -location [list $column_x(atlas) $column_bottom] -orientation MY -exact
place_macro -macro_name [$queue0 getName] -location [list $column_x(queue0) $column_bottom] -orientation R0 -exact
place_macro -macro_name [$queue1 getName] -location [list $column_x(queue1) $column_bottom] -orientation MY -exact

# The planar and angular SRAMs share a column, top-aligned with the others so
# that the free rows below them sit beside the slice pins.
set column_top [expr {$column_bottom + [height_of $context]}]
set angular_y [pin_row [expr {$column_top - [height_of $angular]}] down]
set planar_y [pin_row [expr {$angular_y - [height_of $planar]}] down]
place_macro -macro_name [$planar getName] -location [list $column_x(stack) $planar_y] -orientation R0 -exact
place_macro -macro_name [$angular getName] -location [list $column_x(stack) $angular_y] -orientation R0 -exact

foreach inst [list $context $atlas $queue0 $queue1 $planar $angular] {
  $inst setPlacementStatus FIRM
}

# Hard blockages in the back-to-back gaps, over the height that both sides
# share, and between the stacked SRAMs
foreach {left right} [list $planar $atlas $angular $atlas $queue0 $queue1] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set low [microns [expr {max([$left_box yMin], [$right_box yMin])}]]
  set high [microns [expr {min([$left_box yMax], [$right_box yMax])}]]
  create_blockage -region [list [microns [$left_box xMax]] $low [microns [$right_box xMin]] $high]
}
set planar_top [expr {$planar_y + [height_of $planar]}]
if {$angular_y > $planar_top} {
  create_blockage -region [list $column_x(stack) $planar_top [expr {$column_x(stack) + $column}] $angular_y]
}

# Soft blockages along every pin face keep the channel in front of the pins
# for their wires and buffers.
foreach inst [list $context $atlas $queue0 $queue1 $planar $angular] {
  set box [$inst getBBox]
  set low [microns [$box yMin]]
  set high [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set face [microns [$box xMax]]
    set band [list $face $low [expr {$face + $pin_band}] $high]
  } else {
    set face [microns [$box xMin]]
    set band [list [expr {$face - $pin_band}] $low $face $high]
  }
  create_blockage -region $band -soft
}

foreach inst [list $context $atlas $queue0 $queue1 $planar $angular] {
  set box [$inst getBBox]
  puts [format "%-44s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

save_stage 3_macros
