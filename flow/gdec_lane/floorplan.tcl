# Lane outline from the content of the whole block and its aspect

source flow/common.tcl

setting utilization 0.66
setting aspect 1.6
setting east_column 39.0
setting growth 0.02
setting core_margin 0.54

read_views SS
read_verilog $results/synth/synth.v
link_design $design
read_timing

# Area of a cell once the scan swap has turned flops into scan flops, in um2
set db [ord::get_db]
proc scan_area {name} {
  global db
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    set name SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $name]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Lane
set lane_content 0.0
set tallest 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set lane_content [expr {$lane_content + [scan_area [$master getName]]}]
  if {[$master isBlock]} {
    set tallest [expr {max($tallest, [microns [$master getHeight]])}]
  }
}

# The top, from its first netlist, where the lanes are black boxes
set lanes 0
set top_content 0.0
set netlist [open $root/gdec/trial/synth.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\($} $line -> name]} continue
  if {$name eq $design} {
    incr lanes
  } elseif {[$db findMaster $name] ne "NULL"} {
    set top_content [expr {$top_content + [scan_area $name]}]
  }
}
close $netlist
if {$lanes == 0} {
  error "the top's netlist holds no $design"
}

# Width
# The top's core has the block's aspect and utilization, counted flat, and
# stands upright, so its height is the long side. The three lanes are stacked
# in its west part, and the east column beside them carries the lane buses
# and holds the merger, so a lane takes the top's width less that column:
#   top area   = (lanes x lane content + top content) x (1 + growth) / utilization
#   top width  = sqrt(top area / aspect)
#   lane width = top width - east column
# growth covers the taps and the buffers of repair, which come later. With
# 10,300 um2 a lane (6,700 of it SRAM) and 2,700 um2 at the top, the top is
# 180 um wide, and a 39 um column leaves a lane of 141 um, about 86% full.
set top_area [expr {($lanes * $lane_content + $top_content) * (1 + $growth) / $utilization}]
set top_width [expr {sqrt($top_area / $aspect)}]
set lane_width [expr {$top_width - $east_column}]

# Height
# The 256x128 columns run the whole height. They stand on the first row that
# also lies on the M4 pitch, which leaves a few rows along the south edge for
# the interface.
set lead [expr {[align $core_margin $core_margin $row_height $m4_pitch] - $core_margin}]
set rows [expr {int(round($lead / $row_height)) + int(ceil($tallest / $row_height))}]
set core_height [expr {$rows * $row_height}]

set sites [expr {int(floor(($lane_width - 2 * $core_margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Lane content %.0f um2, top content %.0f um2, %d lanes, top %.1f um wide" \
  $lane_content $top_content $lanes $top_width]
puts [format "Lane core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% full" \
  $core_width $core_height $die_width $die_height [expr {100 * $lane_content / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
