# Top outline, fixed at RTL freeze

source flow/common.tcl

set core_margin 0.54

read_views SS
read_verilog $results/synth/synth.v
link_design $design
read_timing

# Outline
# The outline was drawn at RTL freeze from the flat content of run 004,
# 34,256 um2 of three lanes' cells, taps and SRAMs and the top's own cells
# with 2% for its taps and repair, at 66% utilization and 1.6:1 upright:
#   core area   34,256 / 0.66 = 51,903 um2
#   core width  sqrt(51,903 / 1.6) = 180.1 um, rounded up to 3336 sites (180.144 um)
#   core height 51,903 / 180.144 = 288.1 um, rounded up to 1068 rows (288.360 um)
# With the core margin that is a die of 181.224 x 289.440 um (52,453 um2).
# Later content must fit this outline, which the floorplan check holds to.
set sites 3336
set rows 1068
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
