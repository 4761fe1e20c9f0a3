# Setup and hold of the whole block flat, one mode at one corner

source [file dirname [info script]]/flat_design.tcl
source flow/route_checks.tcl

set mode [flat_input FLAT_MODE]
set corner [flat_input FLAT_CORNER]
set report [flat_input FLAT_REPORT]
flat_link
flat_constraints $mode

set handle [open $report.part w]
puts $handle "Flat timing of [flat_input FLAT_LEVEL], mode $mode, corner $corner (ps)"

flat_section $handle inputs
flat_inputs $handle
puts $handle "lanes              [join $flat_lane_names {, }]"
puts $handle [format "core_clk mean      %.1f over the registers of every level, which the port budgets count from" \
  [mean_clock_arrival core_clk]]

# Worst slack of every endpoint, by level. An endpoint can end paths of
# several groups, so each counts once, with its worst.
set levels [concat top $flat_lane_names]
set totals {}
# The worst path of each check, and the worst that is no scan path: one that
# neither starts at a scan_in port nor ends at a scan flop's SI pin
set worst_paths {}
proc scan_path {start pin} {
  expr {[string match {scan_in*} $start] || [string match */SI $pin]}
}
foreach {check delay} {setup max hold min} {
  set worst {}
  dict set worst_paths $check {all {} functional {}}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set start [get_full_name [get_property $end startpoint]]
    set slack [get_property $end slack]
    foreach kind [list all functional [list functional [flat_level $pin]]] {
      if {$kind ne "all" && [scan_path $start $pin]} {
        continue
      }
      set kept [expr {[dict exists $worst_paths $check $kind] ? [dict get $worst_paths $check $kind] : ""}]
      if {$kept eq "" || $slack < [lindex $kept 0]} {
        dict set worst_paths $check $kind [list $slack $start $pin]
      }
    }
    if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
      # Ports are the only names without a hierarchy divider
      dict set worst $pin [list $slack [expr {[string first / $start] < 0 || [string first / $pin] < 0}]]
    }
  }
  foreach level [concat all $levels] {
    dict set totals $check $level {wns {} tns 0.0 failing 0 ports 0 endpoints 0}
  }
  dict for {pin found} $worst {
    lassign $found slack port
    foreach key [list all [flat_level $pin]] {
      set figures [dict get $totals $check $key]
      set wns [dict get $figures wns]
      dict set figures wns [expr {$wns eq "" ? $slack : min($wns, $slack)}]
      dict incr figures endpoints
      if {$slack < 0} {
        dict set figures tns [expr {[dict get $figures tns] + $slack}]
        dict incr figures failing
        dict incr figures ports $port
      }
      dict set totals $check $key $figures
    }
  }
}

# A start or end point by name: a port has no hierarchy divider
proc flat_point {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc figure {value} {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}

flat_section $handle summary
puts $handle [format "%-6s %9s %10s %8s %11s %10s" check wns tns failing "port paths" endpoints]
foreach check {setup hold} {
  set figures [dict get $totals $check all]
  puts $handle [format "%-6s %9s %10.1f %8d %11d %10d" $check [figure [dict get $figures wns]] \
    [dict get $figures tns] [dict get $figures failing] [dict get $figures ports] [dict get $figures endpoints]]
}
puts $handle "A port path starts or ends at a port of the top, and its budget counts from the mean above."

flat_section $handle levels
puts $handle [format "%-18s %6s %9s %10s %8s" level check wns tns failing]
foreach level $levels {
  foreach check {setup hold} {
    set figures [dict get $totals $check $level]
    puts $handle [format "%-18s %6s %9s %10.1f %8d" $level $check [figure [dict get $figures wns]] \
      [dict get $figures tns] [dict get $figures failing]]
  }
}

# Paths through the lane edges, into the lane and out of it
set boundary {}
foreach lane [flat_lanes] {
  set name [get_full_name $lane]
  foreach direction {input output} {
    dict set boundary $name $direction [flat_edge_pins $lane $direction]
  }
}

flat_section $handle boundary
puts $handle [format "%-18s %-10s %9s %9s" lane direction setup hold]
set worst_boundary {setup {} hold {}}
dict for {name directions} $boundary {
  dict for {direction pins} $directions {
    set row {}
    foreach {check delay} {setup max hold min} {
      set slack {}
      foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $end slack]
        set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
      }
      lappend row [figure $slack]
      if {$slack ne ""} {
        set worst [dict get $worst_boundary $check]
        dict set worst_boundary $check [expr {$worst eq "" ? $slack : min($worst, $slack)}]
      }
    }
    puts $handle [format "%-18s %-10s %9s %9s" $name [expr {$direction eq "input" ? "in" : "out"}] {*}$row]
  }
}

flat_section $handle "boundary paths"
dict for {name directions} $boundary {
  dict for {direction pins} $directions {
    foreach delay {max min} {
      puts $handle "\n# $name, [expr {$direction eq "input" ? "into the lane" : "out of the lane"}], [expr {$delay eq "max" ? "setup" : "hold"}]"
      with_output_to_variable text {
        report_checks -through $pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
          -format full_clock_expanded -digits 1
      }
      puts $handle $text
    }
  }
}

# The worst path beside the worst functional one, overall and by the level
# of its endpoint, and in full the worst functional ones overall and at the top
flat_section $handle "worst paths"
foreach {check delay} {setup max hold min} {
  foreach kind [concat all functional [lmap level $levels { list functional $level }]] {
    set kept [expr {[dict exists $worst_paths $check $kind] ? [dict get $worst_paths $check $kind] : ""}]
    if {$kept eq ""} {
      puts $handle "$check [join $kind]: none"
      continue
    }
    lassign $kept slack start pin
    puts $handle [format "%s %s: %.1f from %s to %s" $check [join $kind] $slack $start $pin]
  }
}
foreach {check delay} {setup max hold min} {
  foreach {kind title} {functional "worst functional" {functional top} "worst functional at the top's endpoints"} {
    set kept [expr {[dict exists $worst_paths $check $kind] ? [dict get $worst_paths $check $kind] : ""}]
    if {$kept eq ""} {
      continue
    }
    lassign $kept slack start pin
    puts $handle "\n# $title, $check"
    with_output_to_variable text {
      report_checks -from [flat_point $start] -to [flat_point $pin] -path_delay $delay \
        -format full_clock_expanded -digits 1
    }
    puts $handle $text
  }
}

# Misses with their paths. They are judged against signoff/pending once the
# report is written.
flat_section $handle "failing paths"
set misses {}
foreach {check delay} {setup max hold min} {
  if {[dict get $totals $check all failing] == 0} {
    puts $handle "\n# $check: none"
    continue
  }
  lappend misses $check
  puts $handle "\n# $check"
  with_output_to_variable text {
    report_checks -path_delay $delay -slack_max 0 -group_path_count 10 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 1
  }
  puts $handle $text
}
close $handle
file rename -force $report.part $report

set setup [dict get $totals setup all]
set hold [dict get $totals hold all]
puts [format "%s %s: setup wns %s tns %.1f, hold wns %s tns %.1f, boundary setup %s hold %s ps%s" \
  $mode $corner [figure [dict get $setup wns]] [dict get $setup tns] [figure [dict get $hold wns]] [dict get $hold tns] \
  [figure [dict get $worst_boundary setup]] [figure [dict get $worst_boundary hold]] \
  [expr {[llength $misses] ? " MISS ([join $misses {, }])" : ""}]]

# Verdict
# A flat miss that stays must stand in signoff/pending as gdec_flat_setup,
# gdec_x4_flat_hold or, on the ECO levels, gdec_eco_flat_setup.
set slacks [dict create [list $mode $corner setup] [dict get $setup wns] [list $mode $corner hold] [dict get $hold wns]]
route_verdict "Flat timing" [slack_faults [flat_input FLAT_SIGNOFF_NAME]_flat $slacks [flat_file FLAT_PENDING]]
