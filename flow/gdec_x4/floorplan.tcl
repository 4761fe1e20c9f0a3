# Four-lane outline from its content

source flow/common.tcl

set core_margin 0.54
setting utilization 0.66
setting aspect 1.6
setting die_goal 68700

read_views SS
read_verilog $results/synth/synth.v
link_design $design
read_timing

# Content
# The lanes count as the placed lane's content. The top's own cells grow from
# synthesis to placement by scan flops, taps and repair: in the released
# three-lane top they went from 1,189 um2 in the netlist to 1,521 um2 placed,
# a factor of 1.28, which we take for the derivative too.
setting own_growth 1.28
set file [open $lane_views/gdec_lane.content]
set lane_content [string trim [read $file]]
close $file

set lanes 0
set own 0.0
set srams 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch -glob [$master getName] {
    gdec_lane { incr lanes }
    fakeram* { set srams [expr {$srams + $area}] }
    default { set own [expr {$own + $area}] }
  }
}
if {$lanes != 4} {
  error "the derivative holds four lanes, the netlist has $lanes"
}
set content [expr {$lanes * $lane_content + $own_growth * $own + $srams}]
puts [format "Content %.0f um2: %d lanes of %.0f, own cells %.0f (%.0f placed), SRAMs %.0f" \
  $content $lanes $lane_content $own [expr {$own_growth * $own}] $srams]

# Outline
# The core takes the content at the utilization and the aspect, in whole
# sites and rows. Where that would take the die past the outline goal, the
# core is the largest at the aspect whose die meets the goal.
set core_height [expr {sqrt($content / $utilization / $aspect)}]
set die_area [expr {($aspect * $core_height + 2 * $core_margin) * ($core_height + 2 * $core_margin)}]
set rounding ceil
if {$die_area > $die_goal} {
  set rounding floor
  set b [expr {2 * $core_margin * ($aspect + 1)}]
  set core_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * (4 * $core_margin * $core_margin - $die_goal))) / (2 * $aspect)}]
  puts [format "At %.0f%% the die would be %.0f um2, over the goal of %.0f" [expr {100 * $utilization}] $die_area $die_goal]
}
set sites [expr {int([tcl::mathfunc::$rounding [expr {$aspect * $core_height / $site_width}]])}]
set rows [expr {int([tcl::mathfunc::$rounding [expr {$core_height / $row_height}]])}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um = %.0f um2, content at %.2f%%" \
  $core_width $core_height $sites $rows $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {100.0 * $content / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
