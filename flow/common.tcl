# Set-up shared by every layout stage

set design $::env(FLOW_DESIGN)
set root $::env(FLOW_ROOT)
set results $root/$design
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Signals stay on M2 to M7 at both levels, and M8 and M9 carry power only.
set signal_layers M2-M7
set row_height 0.27
set site_width 0.054

# A level's scripts can define these procedures to act inside a stage
proc run_hook {name} {
  if {[llength [info procs ::$name]]} {
    ::$name
  }
}

# A setting of a stage; FLOW_<NAME> in the environment overrides it for one run
proc setting {name value} {
  upvar #0 $name variable
  set key FLOW_[string toupper $name]
  set variable [expr {[info exists ::env($key)] ? $::env($key) : $value}]
}

set kit_macros {fakeram_256x128 fakeram_256x64 fakeram7_128x64}
set lane_views $root/gdec_lane/abstract

# Levels that hold lanes. The four-lane derivative takes the top's
# constraints, which find the lanes, chains and ports by query, and the top's
# settings where it has no script of its own.
set lane_levels {gdec gdec_x4}
set base_level [expr {$design eq "gdec_x4" ? "gdec" : $design}]
set constraints $base_level

proc level_script {name} {
  global design base_level
  foreach level [list $design $base_level] {
    if {[file exists flow/$level/$name.tcl]} {
      return flow/$level/$name.tcl
    }
  }
  error "neither flow/$design nor flow/$base_level has $name.tcl"
}

# Views
proc read_views {corner} {
  read_physical
  read_timing_views $corner
}

proc read_physical {} {
  global platform design kit_macros lane_views lane_levels
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $kit_macros {
    read_lef $platform/lef/$macro.lef
  }
  if {$design in $lane_levels} {
    read_lef $lane_views/gdec_lane.lef
  }
}

proc read_timing_views {corner {scene ""}} {
  global platform design kit_macros lane_views lane_levels
  set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
  set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  foreach vt {RVT LVT SLVT} {
    dict for {group release} $releases {
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $kit_macros {
    read_liberty {*}$option $platform/lib/NLDM/$macro.lib
  }
  if {$design in $lane_levels} {
    read_liberty {*}$option $lane_views/gdec_lane_$corner.lib
  }
}

# Timing set-up with the derates and uncertainty of the SDC. Once the tree is
# built, the SDC is read with clock_tree_built set, so that the port budgets
# count from the registers' mean clock arrival.
set clock_tree_built 0

proc read_timing {} {
  global platform constraints clock_tree_built
  read_sdc constraints/$constraints.func.sdc
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform/setRC.tcl
  # The platform's clock wire is far more resistive than M5, where trunks run.
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
}

# At the slow corner alone, up to placement
proc open_stage {name} {
  global results
  read_db $results/$name.odb
  read_timing_views SS
  read_timing
}

# Setup at the slow corner and hold at both, from the clock tree on
proc open_corners {name} {
  global results
  define_corners slow fast
  read_db $results/$name.odb
  read_timing_views SS slow
  read_timing_views FF fast
  read_timing
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb.part
  file rename -force $results/$name.odb.part $results/$name.odb
}

# Instances by master and path pattern; exactly one must match
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern, expected one"
  }
  return [lindex $found 0]
}

# The nearest position origin + k * step at or beyond value (up or down) that
# is also a multiple of pitch, all in microns
proc align {value origin step pitch {direction up}} {
  set origin [dbu $origin]
  set step [dbu $step]
  set pitch [dbu $pitch]
  set steps [expr {double([dbu $value] - $origin) / $step}]
  set index [expr {$direction eq "up" ? int(ceil($steps - 1e-6)) : int(floor($steps + 1e-6))}]
  set increment [expr {$direction eq "up" ? 1 : -1}]
  while {($origin + $index * $step) % $pitch != 0} {
    incr index $increment
  }
  microns [expr {$origin + $index * $step}]
}

# Rows whose lower edge also lies on the M4 pitch, so that the SRAM pins meet
# their tracks, and sites on the M5 pitch
set m4_pitch 0.048
set m5_pitch 0.048
proc pin_row {y {direction up}} {
  global row_height m4_pitch
  align $y [microns [[[ord::get_db_block] getCoreArea] yMin]] $row_height $m4_pitch $direction
}

proc pin_site {x {direction up}} {
  global site_width m5_pitch
  align $x [microns [[[ord::get_db_block] getCoreArea] xMin]] $site_width $m5_pitch $direction
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Worst setup and hold slack at each corner, and the totals over both
proc report_corners {} {
  foreach corner {slow fast} {
    foreach {delay kind} {max setup min hold} {
      with_output_to_variable text {
        report_checks -corner $corner -path_delay $delay -format slack_only -digits 1
      }
      set slacks [lmap {line group slack} [regexp -all -inline -line {^(\S+)\s+(-?[0-9.]+)$} $text] { set slack }]
      puts [format "%-4s %-5s worst slack %s" $corner $kind [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]]
    }
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# Paths of both corners into a stage's report
proc report_paths {report} {
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}
