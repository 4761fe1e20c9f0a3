# Clock arrival by gate level in a top database, the lanes through their views

source flow/common.tcl
source [file dirname [info script]]/clock_gates.tcl

foreach name {CHECK_DB CLOCK_CORNER CLOCK_REPORT CLOCK_PARASITICS CLOCK_LANES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name must be set"
  }
}
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set parasitics $::env(CLOCK_PARASITICS)
if {![file isfile $::env(CHECK_DB)]} {
  error "cannot read the database $::env(CHECK_DB)"
}

read_db $::env(CHECK_DB)
read_timing_views $corner
set clock_tree_built 1
read_timing
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default {
    if {![file isfile $parasitics]} {
      error "CLOCK_PARASITICS is neither placement, global_routing nor a SPEF file: $parasitics"
    }
    read_spef $parasitics
  }
}

# Arrival midway between early and late, as the port budgets take it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# The view's latency from a block's clock pin to its earliest and latest
# register (min_clock_tree_path and max_clock_tree_path) at the pin's slew
proc view_latency {pin} {
  global lane_views corner
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  set path $lane_views/${master}_$corner.lib
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "pin(\"$name\")" $text]
  if {$start < 0} {
    error "$path has no pin $name"
  }
  set slew [get_property $pin slew_max_rise]
  set latency {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    if {![regexp -start $start $pattern $text -> template values]} {
      error "$path has no ${kind}_clock_tree_path on $name"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "$path has no table template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set low [lindex $index $i-1]
        set share [expr {($slew - $low) / ([lindex $index $i] - $low)}]
        set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    lappend latency $value
  }
  return $latency
}

proc statistics {values} {
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  list $count $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc row {handle level name count pin values} {
  lassign [statistics $values] - mean low high
  puts $handle [format "%-5s %-30s %9s %8s %8.1f %8.1f %8.1f %8.1f" $level $name $count $pin $mean $low $high [expr {$high - $low}]]
}

set handle [open $report.part w]
puts $handle "Clock arrival by gate level in [file tail $::env(CHECK_DB)], corner $corner (ps)"
puts $handle "\n## inputs"
puts $handle "database           $::env(CHECK_DB)"
puts $handle "parasitics         $parasitics"
puts $handle "lane views         $lane_views"
puts $handle "Arrivals are midway between early and late. A lane's registers lie between its clock pin plus the"
puts $handle "view's min_clock_tree_path and plus its max_clock_tree_path, and count at the middle of that window."

set summary {}
foreach clock {core_clk ring_clk} {
  # Sinks by the gate or port above them
  set groups {}
  set srams {}
  set lanes {}
  set sinks 0
  set bare 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && lib_pin_name == GCLK"]]} continue
    incr sinks
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength [get_ports -quiet -of_objects $net]]} {
      incr bare
    } elseif {[llength $driver] && [get_property [lindex $driver 0] lib_pin_name] eq "GCLK"} {
      # A bank gate drives its few flops itself, so it is bare only when no
      # tree buffer feeds the gate either.
      set gate_clock [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects [lindex $driver 0]] -filter "lib_pin_name == CLK"]]
      set above [get_pins -quiet -of_objects $gate_clock -filter "direction == output"]
      if {[llength [get_ports -quiet -of_objects $gate_clock]] || ([llength $above] && [get_property [lindex $above 0] lib_pin_name] eq "GCLK")} {
        incr bare
      }
    }
    set gate [gate_above $pin]
    if {[get_property $cell ref_name] eq "gdec_lane"} {
      dict lappend lanes $gate $pin
    } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      dict lappend srams $gate $pin
    } else {
      dict lappend groups $gate [arrival $pin]
    }
  }
  if {[dict size $groups] == 0} {
    error "no register of $clock has a propagated arrival"
  }
  if {$clock eq "core_clk" && [llength [concat {*}[dict values $lanes]]] != $::env(CLOCK_LANES)} {
    error "core_clk reaches [llength [concat {*}[dict values $lanes]]] lane clock pins in $design, $::env(CLOCK_LANES) expected"
  }
  # A sink on a port's own net, or on a gate that no tree buffer feeds, has
  # no tree buffer above it. A few are normal after the tree; most of them
  # mean that there is no tree.
  if {2 * $bare > $sinks} {
    error "$bare of $sinks sinks of $clock hang on a gate or port without a tree buffer: [file tail $::env(CHECK_DB)] holds no clock tree"
  }

  # Gates in the order of the tree, each with its depth below the port
  set gates [tree_order [concat [dict keys $groups] [dict keys $lanes] [dict keys $srams]]]

  puts $handle "\n## gates $clock"
  puts $handle [format "%-5s %-30s %9s %8s %8s %8s %8s %8s" level "gate or sink" registers "clk pin" mean min max spread]
  set top {}
  set block {}
  foreach gate $gates {
    set depth [expr {[llength [gate_path $gate]] - 1}]
    set pin [expr {$depth ? [format %.1f [arrival [get_pins $gate/CLK]]] : ""}]
    set label [string repeat "  " $depth][gate_label $gate]
    if {[dict exists $groups $gate]} {
      set values [dict get $groups $gate]
      row $handle $depth $label [llength $values] $pin $values
      lappend top {*}$values
    } else {
      puts $handle [format "%-5s %-30s %9s %8s" $depth $label 0 $pin]
    }
    if {[dict exists $srams $gate]} {
      foreach sram [dict get $srams $gate] {
        set name [regsub {\.u_macro/clk$} [get_full_name $sram] {}]
        regsub {^.*\.u_} $name {} name
        puts $handle [format "%-5s %-30s %9s %8.1f" "" "[string repeat "  " $depth]  sram $name" - [arrival $sram]]
      }
    }
    if {[dict exists $lanes $gate]} {
      foreach lane [dict get $lanes $gate] {
        set at [arrival $lane]
        lassign [view_latency $lane] early late
        set name [regsub {\.u_lane/.*$} [get_full_name $lane] {}]
        set window [list [expr {$at + $early}] [expr {$at + $late}]]
        puts $handle [format "%-5s %-30s %9s %8.1f %8.1f %8.1f %8.1f %8.1f" "" "[string repeat "  " $depth]  lane $name" view \
          $at [expr {$at + ($early + $late) / 2}] {*}$window [expr {$late - $early}]]
        lappend block {*}$window
        dict lappend summary lanes [expr {$at + ($early + $late) / 2}]
      }
    }
  }
  lassign [statistics $top] count mean low high
  puts $handle [format "top registers of %s: %d, mean %.1f, %.1f to %.1f, spread %.1f" $clock $count $mean $low $high [expr {$high - $low}]]
  if {[llength $block]} {
    lappend block {*}$top
    set low [tcl::mathfunc::min {*}$block]
    set high [tcl::mathfunc::max {*}$block]
    puts $handle [format "block registers of %s through the lane views: %.1f to %.1f, spread %.1f" $clock $low $high [expr {$high - $low}]]
  }
  dict set summary $clock [list $count $mean [expr {$high - $low}]]
}
close $handle
file rename -force $report.part $report

lassign [dict get $summary core_clk] count mean spread
set lanes [expr {[dict exists $summary lanes] ? [dict get $summary lanes] : {}}]
puts [format "%s: core_clk top %d registers, mean %.1f; lane registers at %s by their views; block spread %.1f" \
  $corner $count $mean [join [lmap value $lanes { format %.1f $value }] ", "] $spread]
