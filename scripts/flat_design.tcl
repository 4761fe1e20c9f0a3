# The whole block flat at one corner, each lane linked as its own netlist

set flat_platform $::env(FLOW_HOME)/platforms/asap7
set flat_macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64}

proc flat_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name must be set"
  }
  return $::env($name)
}

proc flat_file {name} {
  set path [flat_input $name]
  if {![file isfile $path] || ![file readable $path]} {
    error "$name: cannot read $path"
  }
  return $path
}

# Liberty views of the corner. No LEF is read, so that the link keeps the
# hierarchy that read_spef -path needs.
proc flat_views {corner} {
  global flat_platform flat_macros
  set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
      read_liberty $flat_platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $flat_platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $flat_macros {
    read_liberty $flat_platform/lib/NLDM/$macro.lib
  }
}

proc flat_lanes {} {
  get_cells -hierarchical -filter "ref_name == gdec_lane" *
}

# Data pins of a lane's edge in one direction. Pins on a clock network are
# left out, since they carry no data path.
proc flat_edge_pins {lane direction} {
  set pins {}
  foreach pin [get_pins -of_objects $lane -filter "direction == $direction"] {
    if {[llength [get_property $pin clocks]] == 0} {
      lappend pins $pin
    }
  }
  return $pins
}

# Name of the level that holds a pin or an instance: top, or the lane instance
proc flat_level {name} {
  global flat_lane_names
  foreach lane $flat_lane_names {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return top
}

proc flat_link {} {
  global flat_lane_names
  set corner [flat_input FLAT_CORNER]
  flat_views $corner
  read_verilog [flat_file FLAT_LANE_NETLIST]
  read_verilog [flat_file FLAT_TOP_NETLIST]
  link_design [flat_input FLAT_MODULE]

  set lanes [flat_lanes]
  set expected [flat_input FLAT_LANES]
  if {[llength $lanes] != $expected} {
    error "the top netlist holds [llength $lanes] instances of gdec_lane, but [flat_input FLAT_LEVEL] has $expected"
  }
  set flat_lane_names [lsort [lmap lane $lanes { get_full_name $lane }]]
  foreach lane $lanes {
    if {![get_property $lane is_hierarchical]} {
      error "[get_full_name $lane] is linked as an empty box"
    }
  }

  # Parasitics
  read_spef [flat_file FLAT_TOP_SPEF]
  foreach lane $flat_lane_names {
    read_spef -path $lane [flat_file FLAT_LANE_SPEF]
  }
  flat_check_annotation
}

# Every driver with a load must be annotated. Tie cells abut their loads, and
# the SRAMs' unused read bits drive nothing, so neither has wires to extract.
proc flat_check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "no annotation summary from report_parasitic_annotation"
  }
  set missing {}
  foreach name [regexp -all -inline -line {^ (\S+)$} $text] {
    set name [string trim $name]
    foreach pin [concat [get_pins -quiet $name] [get_ports -quiet $name]] {
      set cells [get_cells -quiet -of_objects $pin]
      if {[llength $cells] == 1 && [string match TIE* [get_property $cells ref_name]]} {
        continue
      }
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
      if {[llength $loads] > 0} {
        lappend missing [get_full_name $pin]
      }
    }
  }
  set missing [lsort -unique $missing]
  if {$partial > 0 || [llength $missing] > 0} {
    error "parasitics do not match the netlists: $partial drivers partly annotated,\
      [llength $missing] not at all (first: [join [lrange $missing 0 4] {, }])"
  }
}

proc flat_constraints {mode} {
  global flat_macros
  set ::clock_tree_built 1
  set sdc [flat_input FLAT_CONSTRAINTS].$mode.sdc
  if {![file isfile $sdc]} {
    error "no constraints for mode $mode ($sdc)"
  }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  # The top's constraints derate only its own SRAMs. The lane's have a
  # typical view only too, as the lane's constraints say, so every kit SRAM
  # takes 10% each way here.
  set cells [get_lib_cells [lmap macro $flat_macros { string cat */ $macro }]]
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late 1.10 -cell_delay $cells
}

proc flat_inputs {handle} {
  foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_LANE_NETLIST FLAT_LANE_SPEF} {
    set path $::env($name)
    set time [clock format [file mtime $path] -format "%Y-%m-%d %H:%M:%S"]
    puts $handle [format "%-18s %s (%s)" $name $path $time]
  }
}

proc flat_section {handle name} {
  puts $handle "\n## $name"
}
