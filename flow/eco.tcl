# Timing repair on the extracted routed database, then the final database, DEF and SPEF

source flow/common.tcl
source flow/route_checks.tcl
set route_hold_options {}
source [level_script clock]
source [level_script route]
set clock_tree_built 1
open_corners 12_detail_route
set_thread_count $route_threads
set block [ord::get_db_block]

# Parasitics of both corners
# The kit's extraction rules hold a single model, so one extraction serves
# both corners. Each corner reads it for itself, because a SPEF read once for
# all corners left hold at the fast corner a few ps off sign-off's.
proc read_parasitics {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Worst slack and the count of failing endpoints at each corner, and the
# pins over their slew and capacitance limits. Sign-off judges the limits on
# every net, also on those that the functional mode holds constant, so the
# case analysis of the scan controls is lifted for that count.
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
      with_output_to_variable text {
        report_checks -corner $corner -path_delay $delay -slack_max 0 -group_path_count 1000000 \
          -endpoint_path_count 1 -format end -digits 1
      }
      dict set figures "$corner $kind" [list [tcl::mathfunc::min {*}$slacks] [regexp -all {\(VIOLATED\)} $text]]
    }
  }
  set held_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $held_ports
  dict set figures limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 $held_ports
  return $figures
}

# Every cell but the fillers: master, place and the net on each pin
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set pins {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$pin getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [$master getName] [$inst getLocation] $pins]
  }
  return $states
}

# Cell family from the master's name, such as BUF, HB1 or NAND2
proc kind {master} {
  set kind $master
  regexp {^([A-Za-z0-9]+?)x[p0-9]+} $master -> kind
  return $kind
}

proc count_by_kind {names states} {
  set kinds {}
  foreach name $names {
    dict incr kinds [kind [lindex [dict get $states $name] 0]]
  }
  set text [join [lmap {kind count} [lsort -stride 2 -integer -index 1 -decreasing $kinds] { string cat $kind " " $count }] ", "]
  return [format "%d%s" [llength $names] [expr {$text eq "" ? "" : " ($text)"}]]
}

# Before
# A level's own edits come first, on the extracted routes, and the repairs
# are judged after them.
read_parasitics $results/13_eco.spef
set cells_before [cell_states]
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
run_hook before_eco_repair
set before [timing_figures]

# Repair
# Only what misses its target is repaired, since the repairs also pad ends
# that meet it narrowly, and a clean database should stay as routed. The
# routes stay, and only the nets of the cells that the repair adds, sizes,
# moves or wires anew are routed again.
set setup_worst [lindex [dict get $before {slow setup}] 0]
set hold_worst [expr {min([lindex [dict get $before {slow hold}] 0], [lindex [dict get $before {fast hold}] 0])}]
set repairs {}
if {[tcl::mathop::+ {*}[dict get $before limits]] > 0} {
  lappend repairs design
}
if {$setup_worst < $eco_setup_margin} {
  lappend repairs setup
}
if {$hold_worst < $eco_hold_margin} {
  lappend repairs hold
}
puts "ECO repairs: [expr {[llength $repairs] ? [join $repairs {, }] : {none}}] (setup margin $eco_setup_margin ps, hold margin $eco_hold_margin ps)"

# As on the global routes, the nets that the functional mode holds constant
# are repaired for slew too, because sign-off judges every net.
if {"design" in $repairs} {
  set held_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $held_ports
  repair_design
  set_case_analysis 0 $held_ports
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $eco_hold_margin {*}$route_hold_options
}

# New, resized and moved cells take legal places among the others, which stay put
set cells_repaired [cell_states]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
  if {[lrange [dict get $cells_before $name] 0 1] eq [lrange [dict get $cells_repaired $name] 0 1]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Changes
# A net is touched where a pin joins or leaves it, or where the cell of one
# of its pins is new, gone, sized or moved.
set cells_after [cell_states]
set inserted {}
set resized {}
set removed {}
set moved {}
set rewired {}
set touched {}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
    foreach {pin net} [lindex $state 2] {
      dict set touched $net 1
    }
  }
}
dict for {name state} $cells_after {
  lassign $state master location pins
  if {![dict exists $cells_before $name]} {
    lappend inserted $name
    foreach {pin net} $pins {
      dict set touched $net 1
    }
    continue
  }
  lassign [dict get $cells_before $name] old_master old_location old_pins
  if {$master ne $old_master || $location ne $old_location} {
    lappend [expr {$master ne $old_master ? "resized" : "moved"}] $name
    foreach {pin net} [concat $old_pins $pins] {
      dict set touched $net 1
    }
  } elseif {$pins ne $old_pins} {
    lappend rewired $name
    foreach {pin net} $old_pins {
      if {![dict exists $pins $pin] || [dict get $pins $pin] ne $net} {
        dict set touched $net 1
      }
    }
    foreach {pin net} $pins {
      if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
        dict set touched $net 1
      }
    }
  }
}

# Wires of the touched nets go, and the incremental route gives them guides
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# Detailed route of the nets without wires
# On a routed block the router can stop on a pin without access (DRT-1231)
# on nets that were never touched. The route is then run once more with
# every signal wire taken off, on the guides that the nets keep.
set route_options [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
file mkdir $results/reports
set drc_report $results/reports/eco_route_drc.rpt
if {[catch {detailed_route -output_drc $drc_report {*}$route_options} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "ECO route stopped on a pin without access, so every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  detailed_route -output_drc $drc_report {*}$route_options
}

# Fill and wiring checks, as after the detailed route
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement
set antennas [check_antennas -report_file $results/reports/eco_antenna.rpt]
set wiring_faults [check_wiring]

# The database and DEF go out ahead of extraction, which drops the router's
# patches from the wires.
save_stage 13_eco
write_def $results/final.def

# Extracted timing at both corners
file delete $results/13_eco.spef
read_parasitics $results/final.spef
set after [timing_figures]
set report $results/reports/routed_timing.rpt
with_output_to_variable skew { report_clock_skew -digits 1 }
set file [open $report w]
puts $file $skew
close $file
report_paths $report
report_corners
report_design_area

# Summary
puts [format "ECO cells: %s inserted, %s resized, %s removed, %d moved, %d rewired in place" \
  [count_by_kind $inserted $cells_after] [count_by_kind $resized $cells_after] \
  [count_by_kind $removed $cells_before] [llength $moved] [llength $rewired]]
puts "ECO nets: $rerouted rerouted"
foreach item {{slow setup} {slow hold} {fast setup} {fast hold}} {
  lassign [dict get $before $item] worst_before failing_before
  lassign [dict get $after $item] worst_after failing_after
  puts [format "ECO %s: worst %+.1f ps and %d failing before, worst %+.1f ps and %d failing after" \
    $item $worst_before $failing_before $worst_after $failing_after]
}
lassign [dict get $before limits] slew_before load_before
lassign [dict get $after limits] slew_after load_after
puts "ECO limits: $slew_before slew and $load_before capacitance violations before, $slew_after and $load_after after"

# Verdict
# A negative slack that stays must stand in signoff/pending under the level's
# name, such as gdec_routed_setup or gdec_lane_routed_hold.
route_verdict ECO [concat [router_faults $drc_report $results/reports/eco_antenna.rpt $antennas $wiring_faults] \
  [slack_faults ${design}_routed [routed_slacks] signoff/pending]]
