# core_clk insertion delay and skew across the levels, flat, at one corner

source [file dirname [info script]]/flat_design.tcl
source [file dirname [info script]]/clock_gates.tcl

set corner [flat_input FLAT_CORNER]
set report [flat_input FLAT_REPORT]
flat_link
flat_constraints func

set clock [get_clocks core_clk]
set period [get_property $clock period]
# The sign-off's rule for port registers on ASAP7: within 5% of the period or
# 30 ps of the mean, whichever is wider
set limit [expr {max(0.05 * $period, 30.0)}]

# Rising-edge registers of core_clk and their arrival, midway between early
# and late. Macros and clock gates are no sinks of the tree and are left out.
set arrival {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  set gate 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[get_property $out is_clock]} {
      set gate 1
    }
  }
  if {$gate} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    continue
  }
  dict set arrival [get_full_name [get_cells -of_objects $pin]] [expr {($early + $late) / 2.0}]
  dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}
if {[dict size $arrival] == 0} {
  error "no register of core_clk has a propagated arrival"
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $count $mean $low $high
}

proc row {label values} {
  lassign [statistics $values] count mean low high
  format "%s %9d %8.1f %8.1f %8.1f %8.1f" $label $count $mean $low $high [expr {$high - $low}]
}

set by_level {}
dict for {cell time} $arrival {
  dict lappend by_level [flat_level $cell] $time
}
set block_mean [lindex [statistics [dict values $arrival]] 1]

set handle [open $report.part w]
puts $handle "core_clk across the levels of [flat_input FLAT_LEVEL], flat, corner $corner (ps)"

flat_section $handle inputs
flat_inputs $handle
puts $handle "lanes              [join $flat_lane_names {, }]"
puts $handle [format "period             %.1f" $period]
puts $handle [format "port register rule %.1f (5%% of the period or 30, whichever is wider)" $limit]

flat_section $handle registers
puts $handle [format "%-18s %9s %8s %8s %8s %8s" level registers mean min max spread]
puts $handle [row [format %-18s block] [dict values $arrival]]
foreach level [concat top $flat_lane_names] {
  if {[dict exists $by_level $level]} {
    puts $handle [row [format %-18s $level] [dict get $by_level $level]]
  } else {
    puts $handle [format "%-18s %9d" $level 0]
  }
}
puts $handle "The block's mean is what the top's port budgets count from in a flat run;\
  the top's sign-off counts from the top's own mean."

# Registers by the gate above them. A lane's registers count under the gate
# of the lane's clock pin, whatever gates the lane holds inside.
flat_section $handle gates
puts $handle [format "%-5s %-30s %9s %8s %8s %8s %8s %8s" level gate registers "clk pin" mean min max spread]
set lane_gates {}
foreach lane $flat_lane_names {
  dict set lane_gates $lane [gate_above [get_pins $lane/core_clk]]
}
set by_gate {}
dict for {cell time} $arrival {
  set level [flat_level $cell]
  set gate [expr {$level eq "top" ? [gate_above [dict get $clock_pin $cell]] : [dict get $lane_gates $level]}]
  dict lappend by_gate $gate $time
}
foreach gate [tree_order [dict keys $by_gate]] {
  set depth [expr {[llength [gate_path $gate]] - 1}]
  set label [string repeat "  " $depth][gate_label $gate]
  set at ""
  if {$depth} {
    set clk [get_pins $gate/CLK]
    set at [format %.1f [expr {([get_property $clk arrival_min_rise] + [get_property $clk arrival_max_rise]) / 2.0}]]
  }
  if {[dict exists $by_gate $gate]} {
    lassign [statistics [dict get $by_gate $gate]] count mean low high
    puts $handle [format "%-5s %-30s %9d %8s %8.1f %8.1f %8.1f %8.1f" $depth $label $count $at $mean $low $high [expr {$high - $low}]]
  } else {
    puts $handle [format "%-5s %-30s %9d %8s" $depth $label 0 $at]
  }
}
puts $handle "A lane gate's row holds the registers of its lane."

# Registers on the paths through each lane's edge, on either side
proc registers_of {pins} {
  global arrival
  set found {}
  foreach pin $pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $arrival $cell]} {
      dict set found $cell 1
    }
  }
  dict keys $found
}

flat_section $handle "lane edges"
puts $handle [format "%-18s %-5s %9s %8s %8s %8s %8s" lane side registers mean min max spread]
set edges {}
foreach lane [flat_lanes] {
  set name [get_full_name $lane]
  set top_side {}
  set lane_side {}
  foreach pin [concat [flat_edge_pins $lane input] [flat_edge_pins $lane output]] {
    set back [registers_of [get_fanin -to $pin -startpoints_only -flat]]
    set ahead [registers_of [get_fanout -from $pin -endpoints_only -flat]]
    if {[get_property $pin direction] eq "input"} {
      lappend top_side {*}$back
      lappend lane_side {*}$ahead
    } else {
      lappend lane_side {*}$back
      lappend top_side {*}$ahead
    }
  }
  set top_side [lsort -unique $top_side]
  set lane_side [lsort -unique $lane_side]
  foreach side {top lane} cells [list $top_side $lane_side] {
    if {[llength $cells] == 0} {
      error "$name: no $side register on a path through the lane's edge"
    }
    set times [lmap cell $cells { dict get $arrival $cell }]
    puts $handle [row [format "%-18s %-5s" $name $side] $times]
    dict set edges $name $side $times
  }
}

flat_section $handle "lane edge skew"
puts $handle [format "%-18s %8s %14s %15s %6s" lane "offset" "from own mean" "from block mean" rule]
set over 0
dict for {name sides} $edges {
  set top_mean [lindex [statistics [dict get $sides top]] 1]
  set lane_mean [lindex [statistics [dict get $sides lane]] 1]
  set times [concat [dict get $sides top] [dict get $sides lane]]
  set own_mean [lindex [statistics $times] 1]
  set from_own [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $own_mean)} }]]
  set from_block [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $block_mean)} }]]
  set verdict [expr {max($from_own, $from_block) <= $limit ? "within" : "over"}]
  if {$verdict eq "over"} {
    incr over
  }
  puts $handle [format "%-18s %8.1f %14.1f %15.1f %6s" $name [expr {$lane_mean - $top_mean}] $from_own $from_block $verdict]
}
puts $handle "The offset is the lane side's mean less the top side's. The rule holds each\
  register of an edge within [format %.1f $limit] of the edge's own mean and of the block's."
close $handle
file rename -force $report.part $report

set top_values [dict get $by_level top]
lassign [statistics [dict values $arrival]] count mean low high
puts [format "%s: %d registers, mean %.1f, spread %.1f (top mean %.1f); %d of %d lane edges over %.1f ps" \
  $corner $count $mean [expr {$high - $low}] [lindex [statistics $top_values] 1] $over [dict size $edges] $limit]
