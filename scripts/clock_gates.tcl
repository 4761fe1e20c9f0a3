# Clock gates above each clock pin, for the reports of clock arrival by level

# The gate or port whose clock reaches a pin, through buffers and inverters.
# A gate is a cell with a clock output (GCLK on the kit's ICG cells).
proc gate_above {pin} {
  global gate_above_net
  set net [get_nets -quiet -of_objects $pin]
  set seen {}
  while {[llength $net]} {
    set name [get_full_name $net]
    if {[info exists gate_above_net($name)]} {
      set found $gate_above_net($name)
      break
    }
    lappend seen $name
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
      set found [get_full_name [lindex $ports 0]]
      break
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      error "clock net $name has [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects $drivers]
    if {[get_property [lindex $drivers 0] lib_pin_name] eq "GCLK"} {
      set found [get_full_name $cell]
      break
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      error "clock net $name is driven by [get_property $cell ref_name], neither a buffer nor a gate"
    }
    set net [get_nets -quiet -of_objects $inputs]
  }
  if {![info exists found]} {
    error "no gate or port above [get_full_name $pin]"
  }
  foreach name $seen {
    set gate_above_net($name) $found
  }
  return $found
}

# Gates from the port down to a gate, named by their instances
proc gate_path {gate} {
  set path [list $gate]
  while {[llength [get_cells -quiet $gate]]} {
    set gate [gate_above [get_pins $gate/CLK]]
    set path [linsert $path 0 $gate]
  }
  return $path
}

# The given gates and every gate above them, in the order of the tree
proc tree_order {gates} {
  set all {}
  foreach gate $gates {
    foreach step [gate_path $gate] {
      if {$step ni $all} {
        lappend all $step
      }
    }
  }
  lsort -command {apply {{a b} { string compare [join [gate_path $a] " "] [join [gate_path $b] " "] }}} $all
}

# Short name of a gate for the tables: the instance less its clock-gate
# wrapper and cell
proc gate_label {gate} {
  regsub {\.u_icg$} $gate {} label
  regsub {^u_clock_reset\.} $label {} label
  regsub -all {\\} $label {} label
  return $label
}
