# Picture of a placed or routed level
#
# QT_QPA_PLATFORM=offscreen BUILD=build LEVEL=gdec [DEF=build/gdec/final.def] [WIDTH=400] openroad -exit scripts/layout_picture.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/$level/placed.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "[file rootname $def].png"}]
set width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}]
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
# Every level but the lane holds lanes
if {$level ne "gdec_lane"} {
  read_lef $build/gdec_lane/abstract/gdec_lane.lef
}
if {![file readable $def]} {
  error "cannot read $def"
}
read_def $def

# The supply grid would hide the cells, so only cells, macros and pins are drawn.
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $picture
if {![file exists $picture]} {
  error "no picture was written to $picture"
}
puts "wrote $picture"
