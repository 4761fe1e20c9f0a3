# Verdicts on a routed database

# Names of the rows of a pending file: a name, two or more spaces, a reason
proc pending_names {file} {
  set handle [open $file]
  set lines [split [read -nonewline $handle] \n]
  close $handle
  set names {}
  foreach line $lines {
    if {![regexp {^(\S+)  +\S} $line -> name]} {
      error "$file: cannot read the row '$line'"
    }
    lappend names $name
  }
  return $names
}

# Router violations, antennas and wiring. Each item is {fault TEXT}. The
# counts are what check_antennas and check_wiring returned.
proc router_faults {drc_report antenna_report antennas wiring} {
  set faults {}
  if {![file isfile $drc_report]} {
    lappend faults [list fault "the router wrote no DRC report $drc_report"]
  } elseif {[file size $drc_report] > 0} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    lappend faults [list fault "$violations router violations in $drc_report"]
  }
  if {![string is integer -strict $antennas] || ![file isfile $antenna_report]} {
    lappend faults [list fault "no antenna count ('$antennas') or no report $antenna_report"]
  } elseif {$antennas > 0 || [file size $antenna_report] > 0} {
    lappend faults [list fault "$antennas antenna violations in $antenna_report"]
  }
  if {![string is integer -strict $wiring]} {
    lappend faults [list fault "no wiring fault count ('$wiring')"]
  } elseif {$wiring > 0} {
    lappend faults [list fault "$wiring wiring faults (opens, dead ends, rings or joints)"]
  }
  return $faults
}

# Worst setup and hold of the routed database at both corners
proc routed_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
      dict set slacks [list $corner $check] [worst_slack $side -corner $corner]
    }
  }
  return $slacks
}

# A negative slack passes only under a pending row NAME_setup or NAME_hold.
# Keys of slacks are {PLACE CHECK}. Where a check has no path, the timer
# gives a huge slack (1e42), and that is a fault too.
proc slack_faults {name slacks pending} {
  set items {}
  if {[catch {pending_names $pending} names]} {
    lappend items [list fault $names]
    set names {}
  }
  dict for {key slack} $slacks {
    set check [lindex $key end]
    set place [join [lrange $key 0 end-1]]
    if {![string is double -strict $slack] || abs($slack) > 1e9} {
      lappend items [list fault "no $check slack at $place"]
    } elseif {$slack < 0} {
      set row ${name}_$check
      set text [format "%s slack %.1f ps at %s" $check $slack $place]
      if {$row in $names} {
        lappend items [list pending "$text, listed as $row in $pending"]
      } else {
        lappend items [list fault "$text, and $pending has no row $row"]
      }
    }
  }
  return $items
}

proc route_verdict {label items} {
  set faults 0
  foreach item $items {
    lassign $item kind text
    puts "$label $kind: $text"
    if {$kind eq "fault"} {
      incr faults
    }
  }
  if {$faults} {
    error "$label: $faults faults of the routed layout"
  }
  puts "$label checks: pass"
}
