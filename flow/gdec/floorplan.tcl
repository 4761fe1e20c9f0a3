# Top outline from the flat content of both levels at the block's utilization

source flow/common.tcl

setting utilization 0.66
setting aspect 1.6
setting growth 0.02
setting core_margin 0.54

read_views SS
read_verilog $results/synth/synth.v
link_design $design
read_timing

# Content
# A lane counts as its placed cells, taps and SRAMs, not as its outline. The
# top's own flops count as their scan twins, and growth stands for the top's
# taps and repair buffers, as it did when the lane was cut.
set file [open $lane_views/gdec_lane.content]
set lane_content [string trim [read $file]]
close $file
set db [ord::get_db]
set content 0.0
set own 0.0
set lanes 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "gdec_lane"} {
    set content [expr {$content + $lane_content}]
    incr lanes
    continue
  }
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  set own [expr {$own + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set content [expr {$content + $own * (1 + $growth)}]

# Outline
# The core stands upright, with its height the long side, so that the lanes
# stack one above the other in its west part.
set area [expr {$content / $utilization}]
set sites [expr {int(ceil(sqrt($area / $aspect) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set rows [expr {int(ceil($area / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Content %.0f um2 with %d lanes, core %.3f x %.3f um, die %.3f x %.3f um" \
  $content $lanes $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
