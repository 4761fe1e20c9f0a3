# Holds a placed level to its floorplan and scan targets
#
# BUILD=build LEVEL=gdec_lane [DEF=...] [LANE_CONTENT=...] openroad -exit scripts/check_floorplan.tcl

set level $::env(LEVEL)
set build $::env(BUILD)
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build/$level/placed.def"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc check {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# A setting as the flow reads it, with the same FLOW_<NAME> override
proc flow_setting {file name} {
  set key FLOW_[string toupper $name]
  if {[info exists ::env($key)]} {
    return $::env($key)
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "\n(?:setting|set) $name (\\S+)" $text -> value]} {
    error "no setting $name in $file"
  }
  return $value
}

# The derivative takes the top's scripts where it has none of its own.
proc level_script {level name} {
  foreach folder [list $level [expr {$level eq "gdec_x4" ? "gdec" : $level}]] {
    if {[file exists flow/$folder/$name.tcl]} {
      return flow/$folder/$name.tcl
    }
  }
  error "no $name.tcl for $level"
}

# Views and layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {$level in {gdec gdec_x4}} {
  read_lef $build/gdec_lane/abstract/gdec_lane.lef
}
if {![file readable $def]} {
  error "cannot read $def"
}
read_def $def

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::units} }
# The core as the floorplan drew it. Rows cut at macros and channels no
# longer span it, so their bounding box can't stand in for it.
set die [$block getDieArea]
set margin [expr {round([flow_setting flow/$level/floorplan.tcl core_margin] * $units)}]
set core [odb::new_Rect [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
check {[llength $macros] > 0 && [llength $cells] > 0} "$def holds [llength $macros] macros and [llength $cells] cells"

# Fixed outline, as the floorplan script sets it. The derivative's outline
# follows its content up to the specification's goal of 68,700 um2.
set floorplan flow/$level/floorplan.tcl
set floorplan_macros [level_script $level macros]
if {$level eq "gdec_x4"} {
  set die_goal 68700.0
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  check {[$die xMin] == 0 && [$die yMin] == 0 && $die_area <= $die_goal} \
    [format "the die is %.3f x %.3f um = %.0f um2 (at most %.0f)" [um [$die dx]] [um [$die dy]] $die_area $die_goal]
} else {
  set width [expr {round(([flow_setting $floorplan sites] * 0.054 + 2 * [flow_setting $floorplan core_margin]) * $units)}]
  set height [expr {round(([flow_setting $floorplan rows] * 0.27 + 2 * [flow_setting $floorplan core_margin]) * $units)}]
  check {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == $width && [$die yMax] == $height} \
    [format "the die is %.3f x %.3f um, the fixed outline %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um $width] [um $height]]
}

# Utilization, flat: a lane counts as its placed content
set lane_content [expr {[info exists ::env(LANE_CONTENT)] ? $::env(LANE_CONTENT) : "$build/gdec_lane/abstract/gdec_lane.content"}]
set content 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "gdec_lane"} {
    set handle [open $lane_content]
    set content [expr {$content + [string trim [read $handle]]}]
    close $handle
  } else {
    set content [expr {$content + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {$content / ([um [$core dx]] * [um [$core dy]])}]
if {$level in {gdec gdec_x4}} {
  # The outline holds the block at 66% flat. The placed content may exceed
  # that by the scan stitch and the repair of placement, up to 8 points.
  set planned 0.66
  set growth 0.08
  check {$utilization <= $planned + $growth} \
    [format "flat utilization %.3f of the fixed core, content %.0f um2 (at most %.2f + %.2f)" $utilization $content $planned $growth]
} else {
  # The lane's outline is cut from the top's, which holds the block's figure.
  puts [format "NOTE  the lane is %.1f%% full" [expr {100 * $utilization}]]
}

# Macros: orientation, rows and the manufacturing grid
set row_height [expr {round(0.27 * $units)}]
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  check {$orient in {R0 MX MY R180}} "[$inst getName] is placed $orient"
  check {([$box yMin] - [$core yMin]) % $row_height == 0} "[$inst getName] stands on a row edge"
}

# Top arrangement: the lanes stacked in the west, lane 0 north and lane 2
# over the south strip, each R0 or MX so that its pins stay on its east edge,
# and the merger SRAMs in the east column against the east edge of the core
if {$level eq "gdec"} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "gdec_lane" && [regexp {g_lane\\?\[(\d+)\\?\]\.u_lane$} [$inst getName] -> index]} {
      set lane($index) $inst
    }
  }
  check {[lsort [array names lane]] eq {0 1 2}} "lanes 0 to 2 are placed"
  set aspect [expr {double([$core dy]) / [$core dx]}]
  check {abs($aspect - 1.6) <= 0.016} [format "the core is an upright %.3f:1 rectangle (1.6 within 1%%)" $aspect]
  if {[array size lane] == 3} {
    set box0 [$lane(0) getBBox]
    set box1 [$lane(1) getBBox]
    set box2 [$lane(2) getBBox]
    foreach index {0 1 2} {
      check {[$lane($index) getOrient] in {R0 MX}} "lane $index is [$lane($index) getOrient], with its pins east"
    }
    check {[$box0 xMin] == [$box1 xMin] && [$box1 xMin] == [$box2 xMin] && [$box0 xMin] - [$core xMin] < $units} \
      "the lanes stand one above the other on the west edge"
    check {[$box0 yMin] >= [$box1 yMax] && [$box1 yMin] >= [$box2 yMax] && [$core yMax] - [$box0 yMax] < 3 * $units} \
      "lane 0 stands at the north edge, lane 1 below it and lane 2 below that"
    set column [expr {[$core xMax] - [$box0 xMax]}]
    set least_column [flow_setting flow/gdec/macros.tcl least_column]
    check {[um $column] >= $least_column} [format "the east column is %.1f um wide (at least %.1f)" [um $column] $least_column]
    set strip [expr {[$box2 yMin] - [$core yMin]}]
    set least_south_strip [flow_setting flow/gdec/macros.tcl least_south_strip]
    check {[um $strip] >= $least_south_strip} [format "the south strip is %.1f um tall (at least %.1f)" [um $strip] $least_south_strip]
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "gdec_lane"} continue
      set box [$inst getBBox]
      check {[$box xMin] >= [$box0 xMax] && [$box yMin] >= [$box2 yMin] && [$core xMax] - [$box xMax] < $units} \
        "[$inst getName] stands in the east column against the east edge"
    }
  }
}

# Derivative arrangement: lanes 2 x 2 around the spine, the west lanes R0 or
# MX with their pins east, the east lanes MY or R180 with their pins west,
# the north lanes at the north edge, the south strip under the south lanes
# and the merger SRAMs in the spine
if {$level eq "gdec_x4"} {
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "gdec_lane" && [regexp {g_lane\\?\[(\d+)\\?\]\.u_lane$} [$inst getName] -> index]} {
      set lane($index) $inst
    }
  }
  check {[lsort [array names lane]] eq {0 1 2 3}} "lanes 0 to 3 are placed"
  set aspect [expr {double([$core dx]) / [$core dy]}]
  check {abs($aspect - 1.6) <= 0.016} [format "the core is a landscape %.3f:1 rectangle (1.6 within 1%%)" $aspect]
  if {[array size lane] == 4} {
    foreach index {0 1 2 3} {
      set lane_box($index) [$lane($index) getBBox]
    }
    foreach index {0 2} {
      check {[$lane($index) getOrient] in {R0 MX}} "lane $index is [$lane($index) getOrient], with its pins east"
    }
    foreach index {1 3} {
      check {[$lane($index) getOrient] in {MY R180}} "lane $index is [$lane($index) getOrient], with its pins west"
    }
    check {[$lane_box(0) xMin] == [$lane_box(2) xMin] && [$lane_box(0) xMin] - [$core xMin] < $units
      && [$lane_box(1) xMin] == [$lane_box(3) xMin] && [$core xMax] - [$lane_box(1) xMax] < $units} \
      "lanes 0 and 2 stand on the west edge, lanes 1 and 3 on the east edge"
    check {[$lane_box(0) yMin] >= [$lane_box(2) yMax] && [$lane_box(1) yMin] >= [$lane_box(3) yMax]
      && [$core yMax] - [$lane_box(0) yMax] < 3 * $units && [$core yMax] - [$lane_box(1) yMax] < 3 * $units} \
      "lanes 0 and 1 stand at the north edge, lanes 2 and 3 below them"
    set spine [expr {[$lane_box(1) xMin] - [$lane_box(0) xMax]}]
    set least_spine [flow_setting $floorplan_macros least_spine]
    check {[um $spine] >= $least_spine} [format "the spine is %.1f um wide (at least %.1f)" [um $spine] $least_spine]
    set strip [expr {min([$lane_box(2) yMin], [$lane_box(3) yMin]) - [$core yMin]}]
    set least_south_strip [flow_setting $floorplan_macros least_south_strip]
    check {[um $strip] >= $least_south_strip} [format "the south strip is %.1f um tall (at least %.1f)" [um $strip] $least_south_strip]
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "gdec_lane"} continue
      set sram [$inst getBBox]
      check {[$sram xMin] >= [$lane_box(0) xMax] && [$sram xMax] <= [$lane_box(1) xMin] && [$sram yMin] >= [$lane_box(2) yMin]} \
        "[$inst getName] stands in the spine"
    }
  }
}

# Pin faces: the pins of every SRAM and lane look into a strip at least as
# wide as the setting, and every narrower gap between macros is a hard
# blockage.
set least_strip [flow_setting $floorplan_macros least_strip]
set hard {}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  } else {
    lappend hard [$blockage getBBox]
  }
}
proc covered {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}
# Lane pins lie on the lane's east edge and SRAM pins on the SRAM's west edge.
proc pin_side {inst} {
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  if {[[$inst getMaster] getName] eq "gdec_lane"} {
    return [expr {$mirrored ? "west" : "east"}]
  }
  return [expr {$mirrored ? "east" : "west"}]
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[pin_side $inst] ni {east west}} continue
  set front [expr {[pin_side $inst] eq "east" ? [$core xMax] - [$box xMax] : [$box xMin] - [$core xMin]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[pin_side $inst] eq "east" && [$other_box xMin] >= [$box xMax]} {
      set front [expr {min($front, [$other_box xMin] - [$box xMax])}]
    }
    if {[pin_side $inst] eq "west" && [$other_box xMax] <= [$box xMin]} {
      set front [expr {min($front, [$box xMin] - [$other_box xMax])}]
    }
  }
  check {[um $front] >= $least_strip} [format "%s faces %.1f um of strip (at least %.1f)" [$inst getName] [um $front] $least_strip]
  if {[pin_side $inst] eq "east"} {
    set band [list [$box xMax] [$box yMin] [expr {[$box xMax] + $units}] [$box yMax]]
  } else {
    set band [list [expr {[$box xMin] - $units}] [$box yMin] [$box xMin] [$box yMax]]
  }
  check {[covered $soft {*}$band]} "[$inst getName] has a soft blockage along its pins"
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set other_box [$other getBBox]
    set low [expr {max([$box yMin], [$other_box yMin])}]
    set high [expr {min([$box yMax], [$other_box yMax])}]
    set gap [expr {[$other_box xMin] - [$box xMax]}]
    if {$high > $low && $gap > 0 && [um $gap] < $least_strip} {
      check {[covered $hard [$box xMax] $low [$other_box xMin] $high]} \
        "the gap between [$inst getName] and [$other getName] is a hard blockage"
    }
    set left [expr {max([$box xMin], [$other_box xMin])}]
    set right [expr {min([$box xMax], [$other_box xMax])}]
    set gap [expr {[$other_box yMin] - [$box yMax]}]
    if {$right > $left && $gap > 0 && [um $gap] < 2.0} {
      check {[covered $hard $left [$box yMax] $right [$other_box yMin]]} \
        "the gap between [$inst getName] and [$other getName] is a hard blockage"
    }
  }
}
set inside 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach blockage $hard {
    if {[$box xMax] > [$blockage xMin] && [$box xMin] < [$blockage xMax] && [$box yMax] > [$blockage yMin] && [$box yMin] < [$blockage yMax]} {
      incr inside
    }
  }
}
check {$inside == 0} "$inside cells stand in hard blockages"

# Pin sides
proc edge_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}
if {$level eq "gdec_lane"} {
  set sides {* right}
} elseif {$level eq "gdec_x4"} {
  set sides {s_axis_* left m_axis_* right ring_* bottom core_clk top core_rst_n top scan_en top test_mode top}
} else {
  set sides {s_axis_* left m_axis_* right ring_* bottom core_clk top core_rst_n top scan_* top test_mode top}
}
set misplaced {}
set slice_north 0
set point_south [$die yMax]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  set expected $sides
  if {$level eq "gdec" && [regexp {^scan_(in|out)\[(\d+)\]$} $name -> - chain] && $chain >= 16 && $chain < 24} {
    set expected {* right}
  }
  foreach {pattern side} $expected {
    if {[string match $pattern $name]} {
      if {[edge_of $bterm] ne $side} {
        lappend misplaced "$name [edge_of $bterm]"
      }
      break
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[string match slice_* $name]} { set slice_north [expr {max($slice_north, [$box yMax])}] }
  if {[string match point_* $name]} { set point_south [expr {min($point_south, [$box yMin])}] }
}
check {[llength $misplaced] == 0} "pins on their edges [lrange $misplaced 0 5]"
if {$level eq "gdec_lane"} {
  check {$slice_north < $point_south} "slice pins lie south of point pins"
}

# Top pins where the lanes leave them room: the north pins over the east
# column, the bitstream beside the south strip, the ring pins under the ring's
# region, the points beside the merger SRAMs and the scan ports of lane 2's
# chains beside lane 2
if {$level eq "gdec" && [array size lane] == 3} {
  set ring [$block findRegion ring]
  set ring_box [expr {$ring eq "NULL" ? "" : [lindex [$ring getBoundaries] 0]}]
  check {$ring_box ne ""} "the ring's region is drawn"
  set sram_low [$die yMax]
  set sram_high 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "gdec_lane"} continue
    set sram_low [expr {min($sram_low, [[$inst getBBox] yMin])}]
    set sram_high [expr {max($sram_high, [[$inst getBBox] yMax])}]
  }
  set outside {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} continue
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    switch -glob -- [edge_of $bterm] {
      top {
        set inside [expr {[$box xMin] >= [$box0 xMax]}]
      }
      left {
        set inside [expr {[$box yMax] <= [$box2 yMin]}]
      }
      bottom {
        set inside [expr {$ring_box ne "" && [$box xMin] >= [$ring_box xMin] && [$box xMax] <= [$ring_box xMax]}]
      }
      right {
        if {[string match scan_* $name]} {
          set inside [expr {[$box yMin] >= [$box2 yMin] && [$box yMax] <= [$box2 yMax]}]
        } else {
          set inside [expr {[$box yMin] >= $sram_low && [$box yMax] <= $sram_high}]
        }
      }
      default {
        set inside 1
      }
    }
    if {!$inside} {
      lappend outside $name
    }
  }
  check {[llength $outside] == 0} "north pins over the east column, s_axis beside the south strip, ring pins under the ring, points beside the merger, lane 2's scan ports beside it [lrange $outside 0 5]"
}

# Derivative pins where the lanes leave them room: the clock and test pins
# and the north lanes' scan ports at the spine's north end, the scan ports of
# the south lanes and of the top at its south end, the bitstream and the
# points beside the south strip, and the ring pins under the ring's region
if {$level eq "gdec_x4" && [array size lane] == 4} {
  set ring [$block findRegion ring]
  set ring_box [expr {$ring eq "NULL" ? "" : [lindex [$ring getBoundaries] 0]}]
  check {$ring_box ne ""} "the ring's region is drawn"
  set strip_top [expr {min([$lane_box(2) yMin], [$lane_box(3) yMin])}]
  set outside {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} continue
    set name [$bterm getName]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set in_spine [expr {[$pin xMin] >= [$lane_box(0) xMax] && [$pin xMax] <= [$lane_box(1) xMin]}]
    set south_chain [expr {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind chain] && $chain >= 2 * 8}]
    switch -- [edge_of $bterm] {
      top {
        set inside [expr {$in_spine && !$south_chain}]
      }
      bottom {
        if {[string match scan_* $name]} {
          set inside [expr {$in_spine && $south_chain}]
        } else {
          set inside [expr {$ring_box ne "" && [$pin xMin] >= [$ring_box xMin] && [$pin xMax] <= [$ring_box xMax]}]
        }
      }
      left - right {
        set inside [expr {[$pin yMax] <= $strip_top}]
      }
      default {
        set inside 0
      }
    }
    if {!$inside} {
      lappend outside $name
    }
  }
  check {[llength $outside] == 0} "north and south pins at the spine's ends, s_axis and m_axis beside the south strip, ring pins under the ring [lrange $outside 0 5]"
}

# Routing layers
set layers [flow_setting flow/common.tcl signal_layers]
check {$layers eq "M2-M7"} "signal layers are $layers"
set tech [[ord::get_db] getTech]
set allowed {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend allowed $name
}
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        lappend wrong [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] ni $allowed} {
      lappend wrong [$net getName]
    }
  }
}
check {[llength $wrong] == 0} "signal pins and wires stay on M2 to M7 [lrange $wrong 0 5]"

# Scan chains
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
# What a net reaches through buffers and inverters: instance pins, or the
# names of output ports
proc reached {net {kind pins}} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} { lappend nets $out }
      } else {
        lappend pins $pin
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
    }
  }
  return [expr {$kind eq "pins" ? $pins : $ports}]
}
# The specification's limit holds whatever the flow's setting says.
set scan_limit 750
set setting [flow_setting [level_script $level place] scan_limit]
check {$setting <= $scan_limit} "the flow's chain limit $setting is within $scan_limit"
proc planned_chains {level} {
  set handle [open [level_script $level place]]
  regexp {set scan_chains \{([^\}]*)\}} [read $handle] -> planned
  close $handle
  set total 0
  foreach {domain count} $planned {
    incr total $count
  }
  return $total
}
set own_chains [planned_chains $level]
set chained 0
set chains 0
set lane_chains 0
for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    check 0 "scan_in\[$chain\] is connected"
    continue
  }

  # A chain that enters a lane is the lane's own.
  set lane_chain 0
  foreach pin [reached $net] {
    if {[[[$pin getInst] getMaster] isBlock]} { set lane_chain 1 }
  }
  if {$lane_chain} {
    incr lane_chains
    continue
  }

  set count 0
  set domains {}
  set reaches 0
  while {$count <= 2 * $scan_limit} {
    set next ""
    foreach pin [reached $net] {
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[string match AND2* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {"scan_out\[$chain\]" in [reached $out ports]} { set reaches 1 }
      }
    }
    if {$next eq ""} break
    incr count
    set domain [source_port [[$next findITerm CLK] getNet]]
    if {$domain ni $domains} { lappend domains $domain }
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  check {$count >= 1 && $count <= $scan_limit} "chain $chain holds $count flops (at most $scan_limit)"
  check {[llength $domains] == 1} "chain $chain runs in one clock domain: $domains"
  check {$reaches} "chain $chain ends at scan_out\[$chain\] through its gate"
  incr chained $count
  incr chains
}
set scan_flops 0
foreach inst $cells {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { incr scan_flops }
}
check {$chains > 0 && $chained == $scan_flops} "$chained of $scan_flops scan flops lie on the level's $chains chains"
check {$chains == $own_chains} "the level has $chains chains of its own, $own_chains planned"
if {$level in {gdec gdec_x4}} {
  set lanes 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "gdec_lane"} {
      incr lanes
    }
  }
  set each [planned_chains gdec_lane]
  check {$lane_chains == $each * $lanes} "$lane_chains chains pass into the $lanes lanes, $each each"
}

puts "[expr {$failures ? "FAILED" : "PASSED"}]: $level floorplan, $failures checks failed"
if {$failures} {
  exit 1
}
