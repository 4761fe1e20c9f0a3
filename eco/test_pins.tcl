# Metal-only ECO: the clock gates' test pins move from test_mode to scan_en

source flow/common.tcl
source flow/route_checks.tcl
source [level_script route]
set start $::env(ECO_START)
set clock_tree_built 1
define_corners slow fast
read_db $start
read_timing_views SS slow
read_timing_views FF fast
read_timing
set block [ord::get_db_block]
set_thread_count $route_threads

# Worst setup and hold at both corners, and the slew and load violations
# with the scan controls free
proc timing_figures {} {
  set figures {}
  foreach corner {slow fast} {
    foreach {delay kind} {max setup min hold} {
      with_output_to_variable text {
        report_checks -corner $corner -path_delay $delay -format slack_only -digits 1
      }
      set slacks [lmap {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text] { set slack }]
      if {[llength $slacks] == 0} {
        error "no $kind slack at the $corner corner"
      }
      dict set figures "$corner $kind" [tcl::mathfunc::min {*}$slacks]
    }
  }
  set held_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $held_ports
  dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 $held_ports
  return $figures
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set before [timing_figures]
set cells_before [cell_places]

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

proc is_test_pin {pin} {
  expr {[string match ICG* [[[$pin getInst] getMaster] getName]] && [[$pin getMTerm] getName] eq "SE"}
}

proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc pin_place {pin} {
  if {[catch {$pin getAvgXY} place] || [lindex $place 0] == 0} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange $place 1 2]
}

# Nets of a control port's repeater tree, each with its polarity against the port
proc port_tree {port} {
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  set tree [dict create $root 0]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] || ![is_repeater $inst]} continue
      set next [output_net $inst]
      if {$next eq "NULL" || [dict exists $tree $next]} continue
      dict set tree $next [expr {[dict get $tree $net] ^ [is_inverter $inst]}]
      lappend queue $next
    }
  }
  return $tree
}

# True when every sink below the net is a clock gate's test pin
proc feeds_test_pins_only {net} {
  set sinks 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next eq "NULL" || ![feeds_test_pins_only $next]} {
        return 0
      }
      incr sinks
    } elseif {[is_test_pin $pin]} {
      incr sinks
    } else {
      return 0
    }
  }
  if {[llength [$net getBTerms]] > 0 && [$net getBTerms] ne [list [[ord::get_db_block] findBTerm test_mode]]} {
    return 0
  }
  return $sinks
}

# Pins to move: a branch that feeds only test pins moves at its input, a
# single test pin moves where its net also feeds other logic or a lane pin
proc pins_to_move {net} {
  set moves {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[is_test_pin $pin]} {
      lappend moves $pin
    } elseif {[is_repeater $inst]} {
      set next [output_net $inst]
      if {[feeds_test_pins_only $next]} {
        lappend moves $pin
      } else {
        lappend moves {*}[pins_to_move $next]
      }
    }
  }
  return $moves
}

set test_mode_tree [port_tree test_mode]
set scan_enable_tree [port_tree scan_en]
set root [[$block findBTerm test_mode] getNet]
set moves [expr {[feeds_test_pins_only $root] ? [lmap pin [$root getITerms] {
  if {[$pin isOutputSignal]} continue
  set pin
}] : [pins_to_move $root]}]
if {[llength $moves] == 0} {
  error "no clock gate test pin on the test_mode tree"
}

# Each pin goes to the nearest scan_en net of the same polarity, measured
# to that net's pins and port
proc nearest_net {x y polarity candidates} {
  set best NULL
  set best_distance inf
  dict for {net net_polarity} $candidates {
    if {$net_polarity != $polarity} continue
    set places {}
    foreach other [$net getITerms] {
      lappend places [pin_place $other]
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend places [list [$box xMin] [$box yMin]]
    }
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return [list $best $best_distance]
}

# Where the whole tree feeds only test pins, as in the lane, its loads join
# the output net of the strongest buffer on the scan_en port's net. The tree
# keeps its repeaters and wires, and the port keeps the load that the tops'
# scan_en nets were sized for.
proc strongest_port_buffer {port} {
  set best NULL
  set best_drive 0
  foreach pin [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$pin getInst]
    if {[$pin isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    regexp {x([0-9]+)} [[$inst getMaster] getName] -> drive
    if {$drive > $best_drive} {
      set best_drive $drive
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "no buffer on the $port net"
  }
  return $best
}

set held_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_ports
estimate_parasitics -placement
set violations_before [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

set changed [dict create]
set moved_pins 0
set branches 0
set whole_tree [feeds_test_pins_only $root]
if {$whole_tree} {
  set target [output_net [strongest_port_buffer scan_en]]
}
foreach pin $moves {
  set source [$pin getNet]
  set polarity [dict get $test_mode_tree $source]
  if {!$whole_tree} {
    lassign [nearest_net {*}[pin_place $pin] $polarity $scan_enable_tree] target distance
  }
  if {$target eq "NULL"} {
    error "no scan_en net of polarity $polarity for [pin_name $pin]"
  }
  $pin disconnect
  $pin connect $target
  dict set changed [$source getName] 1
  dict set changed [$target getName] 1
  incr moved_pins
  if {![is_test_pin $pin]} {
    incr branches
  }
  puts "ECO move: [pin_name $pin] from [$source getName] to [$target getName]"
}

# Every gate's test pin must now be on the scan_en tree
set scan_enable_nets [dict keys [port_tree scan_en]]
set left {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || $net ni $scan_enable_nets} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "[llength $left] clock gates keep their test pin off scan_en: [join [lrange $left 0 9] {, }]"
}

# Slew and load with the case analysis lifted, on placement estimates, since
# sign-off judges the scan controls' nets in every mode
estimate_parasitics -placement
set violations_after [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
with_output_to_variable text {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set failing {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  foreach pin [$net getITerms] {
    if {[string first "[pin_name $pin] " $text] >= 0} {
      lappend failing [pin_name $pin]
    }
  }
}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set driver [driver_of $net]
  set loads [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
  set pin [expr {$driver eq "NULL" ? [get_ports [[lindex [$net getBTerms] 0] getName]] : [get_pins [pin_name $driver]]}]
  puts [format "ECO load: %s, %d loads, driven by %s" $name $loads \
    [expr {$driver eq "NULL" ? "port [[lindex [$net getBTerms] 0] getName]" : "[pin_name $driver] ([[[$driver getInst] getMaster] getName])"}]]
}
puts "ECO limits before routing: [lindex $violations_before 0] slew and [lindex $violations_before 1] capacitance violations before the moves, [lindex $violations_after 0] and [lindex $violations_after 1] after, with scan_en and test_mode free"
if {[llength $failing]} {
  error "over a slew or load limit before routing: [join $failing {, }]"
}
if {[lindex $violations_after 0] > [lindex $violations_before 0] || [lindex $violations_after 1] > [lindex $violations_before 1]} {
  error "the moves add slew or capacitance violations"
}
set_case_analysis 0 $held_ports

# Routing
# Only the nets whose pins changed are routed again. Every other signal net
# is held as it stands: its wire becomes fixed special shapes of the same
# net while the router runs, then comes back unchanged.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

proc hold_wire {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_detach $wire
  $net setSpecial
  return [list $net $wire $special]
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $changed [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    lappend held [hold_wire $net]
  }
}
puts "ECO routing: [dict size $changed] nets routed, [llength $held] held"

file mkdir $results/reports
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
set drc_report $results/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report {*}$route_options

if {[file size $drc_report] > 0} {
  error "the router left violations in $drc_report"
}

foreach item $held {
  lassign $item net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  odb::dbWire_attach $wire $net
}

# No cell may have changed
if {[cell_places] ne $cells_before} {
  error "a cell was added, removed, moved or resized"
}
set antennas [check_antennas -report_file $results/reports/eco_antenna.rpt]
set wiring_faults [check_wiring]
save_stage 13_eco
write_def $results/final.def

# Extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}
set after [timing_figures]
report_paths $results/reports/routed_timing.rpt

puts "ECO cells: none inserted, resized, removed or moved"
puts [format "ECO pins: %d moved, %d of them at the input of a branch that feeds only test pins%s" $moved_pins $branches \
  [expr {$whole_tree ? ", the whole test_mode tree onto the net of [[strongest_port_buffer scan_en] getName]" : ""}]]
puts "ECO nets: [dict size $changed] rerouted ([join [lsort [dict keys $changed]] {, }]), [llength $held] held"
foreach item {{slow setup} {slow hold} {fast setup} {fast hold}} {
  puts [format "ECO %s: worst %+.1f ps before, %+.1f ps after" $item [dict get $before $item] [dict get $after $item]]
}
lassign [dict get $before limits] slew_before load_before
lassign [dict get $after limits] slew_after load_after
puts "ECO limits: $slew_before slew and $load_before capacitance violations before, $slew_after and $load_after after, with scan_en and test_mode free"

# Verdict
# A negative slack that stays must stand in signoff/pending under the ECO
# level's name, such as gdec_eco_routed_setup or gdec_lane_eco_routed_hold.
route_verdict ECO [concat [router_faults $drc_report $results/reports/eco_antenna.rpt $antennas $wiring_faults] \
  [slack_faults ${design}_eco_routed [routed_slacks] signoff/pending]]
