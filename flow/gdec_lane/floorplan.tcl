# Lane outline from its content and the height of its SRAM columns

source flow/common.tcl

# The lane is denser than the block's 66% because the top's spine and strips
# take few cells. The macro stage stops if a strip comes out under 14 um.
setting utilization 0.75
setting core_margin 0.54

read_views SS
read_verilog $results/synth/synth.v
link_design $design
read_timing

# Content
set block [ord::get_db_block]
set content 0.0
set tallest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set content [expr {$content + $width * $height}]
  if {[$master isBlock]} {
    set tallest [expr {max($tallest, $height)}]
  }
}

# Outline
# The 256x128 columns run the whole height, so only the width follows the
# utilization. They stand on the first row that also lies on the M4 pitch,
# which leaves a few rows along the south edge for the interface.
set lead [expr {[align $core_margin $core_margin $row_height $m4_pitch] - $core_margin}]
set rows [expr {int(round($lead / $row_height)) + int(ceil($tallest / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($content / ($utilization * $core_height) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Lane content %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $content $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
