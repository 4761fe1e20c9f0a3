# Lane outline, fixed with the block's outline at RTL freeze

source flow/common.tcl

set core_margin 0.54

read_views SS
read_verilog $results/synth/synth.v
link_design $design
read_timing

# Outline
# The lane stays as run 004 cut it, so that its layout does not move:
#   width  2596 sites (140.184 um), cut from the top's width at 66% flat
#          (180.3 um) less an east column of 39 um
#   height 6 rows up to the first row on the M4 pitch (1.62 um) and 312 rows
#          for the 84 um columns of 256x128 SRAMs, 318 rows (85.860 um)
# With the core margin that is a die of 141.264 x 86.940 um. Placed on the
# top's first site on the M5 pitch, it leaves the top an east column of
# 38.6 um.
set sites 2596
set rows 318
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Content once the flops are scan flops
set db [ord::get_db]
set content 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    set name SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  set master [$db findMaster $name]
  set content [expr {$content + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "Lane content %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, %.1f%% full" \
  $content $core_width $core_height $die_width $die_height [expr {100 * $content / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
