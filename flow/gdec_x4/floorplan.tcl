# Four-lane outline, fixed when the derivative was frozen

source flow/common.tcl

set core_margin 0.54

read_views SS
read_verilog $results/synth/synth.v
link_design $design
read_timing

set lanes [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }] gdec_lane]]
if {$lanes != 4} {
  error "the derivative holds four lanes, the netlist has $lanes"
}

# Outline
# The outline was drawn from the content of release 1.1, 44,995 um2: four
# placed lanes of 10,486 um2, the top's own cells of 1,287 um2 at 1.28 times
# for scan flops, taps and repair, and the two merger SRAMs of 1,404 um2. At
# 66% and 1.6:1 that asked for a die of 68,755 um2, over the goal of 68,700,
# so the core is the largest at 1.6:1 whose die meets the goal:
#   core width  6113 sites (330.102 um)
#   core height 764 rows (206.280 um)
# With the core margin that is a die of 331.182 x 207.360 um (68,674 um2).
# Later content must fit this outline, which the floorplan check holds to.
set sites 6113
set rows 764
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
