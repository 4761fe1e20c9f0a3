# Top clock trees and the repair after them

# The core tree is balanced against the lanes' clock pins, whose Liberty
# views carry the lane's own insertion delay.
setting max_skew 30

setting setup_margin 10
setting hold_margin 5

# Lane clock pins
# The tree is balanced to the lanes' clock tree paths, which the SRAMs
# stretch, while the paths across a lane's edge start or end at its boundary
# registers. Their arrival behind the pin comes with the lane's views, so a
# delay ahead of each lane's pin, after the lane's gate, is derived here from
# the views and the tree as it stands: buffers go in one at a time while they
# bring the lane's boundary registers closer to the top's registers that
# they exchange data with, at the worse of SS and FF. The boundary paths
# were closed with ideal clocks, so both their setup at SS and their hold at
# FF are best in that state.
setting lane_clock_delay_cell BUFx2_ASAP7_75t_R
setting lane_clock_delay_limit 6

# Mean of the boundary registers' arrival that the lane's view gives
proc view_arrival {corner} {
  global lane_views
  set path $lane_views/gdec_lane_$corner.arrival
  set file [open $path]
  set text [read $file]
  close $file
  set count 0
  set total 0.0
  foreach group {launch capture} {
    if {![regexp -line "^$group registers (\\d+) mean (\\S+) " $text line registers mean]} {
      error "$path gives no $group arrival"
    }
    incr count $registers
    set total [expr {$total + $registers * $mean}]
  }
  expr {$total / $count}
}

proc mean_arrival {pins property} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin $property]
    if {![string is double -strict $time]} {
      error "[get_full_name $pin] has no clock arrival"
    }
    lappend times $time
  }
  if {[llength $times] == 0} {
    error "no clock pins to average"
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# The top's registers on either side of a lane's edge
proc boundary_clock_pins {lane} {
  set name [get_full_name $lane]
  set inputs {}
  set outputs {}
  foreach pin [get_pins $name/*] {
    set port [get_property $pin lib_pin_name]
    if {$port in {core_clk core_rst_n scan_en test_mode} || [string match scan_* $port]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set cells [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
    [get_fanout -from $outputs -endpoints_only -only_cells]]
  set pins {}
  foreach cell $cells {
    if {[get_full_name $cell] eq "" || [get_property $cell is_memory]} continue
    if {[get_property $cell ref_name] eq "gdec_lane"} continue
    lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
  }
  return [lsort -unique $pins]
}

# Offset of the lane's boundary registers from the top's at SS and FF
proc lane_offsets {lane top_pins views estimate} {
  estimate_parasitics $estimate
  set pin [get_pins [get_full_name $lane]/core_clk]
  set offsets {}
  foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
    set lane_arrival [expr {[get_property $pin $property] + [dict get $views $corner]}]
    lappend offsets [expr {$lane_arrival - [mean_arrival $top_pins $property]}]
  }
  return $offsets
}

proc worse {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]
}

proc add_delay {name} {
  global lane_clock_delay_cell
  insert_buffer -buffer_cell $lane_clock_delay_cell -load_pins [get_pins $name/core_clk] \
    -buffer_name lane_clock_delay -net_name lane_clock_delay
}

# The delay buffer that drives a lane's clock pin, if any
proc last_delay {name} {
  set clock_pin [[[ord::get_db_block] findInst $name] findITerm core_clk]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match lane_clock_delay* [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

proc remove_delay {name} {
  set buffer [last_delay $name]
  set clock_pin [[[ord::get_db_block] findInst $name] findITerm core_clk]
  set delayed [$clock_pin getNet]
  set source [[$buffer findITerm A] getNet]
  $clock_pin disconnect
  $clock_pin connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
}

proc delay_count {name} {
  set count 0
  set block [ord::get_db_block]
  set pin [[$block findInst $name] findITerm core_clk]
  while 1 {
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match lane_clock_delay* [[$driver getInst] getName]]} break
    incr count
    set pin [[$driver getInst] findITerm A]
  }
  return $count
}

# Buffers go in, or come out again, one at a time while that brings each
# lane's boundary registers closer to the top's
proc align_lane_clocks {estimate} {
  global lane_clock_delay_cell lane_clock_delay_limit
  set views [dict create SS [view_arrival SS] FF [view_arrival FF]]
  puts [format "lane views: boundary registers %.1f ps behind the clock pin at SS, %.1f at FF" \
    [dict get $views SS] [dict get $views FF]]
  foreach lane [get_cells -filter "ref_name == gdec_lane"] {
    set name [get_full_name $lane]
    set top_pins [boundary_clock_pins $lane]
    set offsets [lane_offsets $lane $top_pins $views $estimate]
    set before [delay_count $name]
    while {[delay_count $name] < $lane_clock_delay_limit} {
      add_delay $name
      set trial [lane_offsets $lane $top_pins $views $estimate]
      if {[worse $trial] >= [worse $offsets]} {
        remove_delay $name
        break
      }
      set offsets $trial
    }
    while {[delay_count $name] == $before && [last_delay $name] ne "NULL"} {
      remove_delay $name
      set trial [lane_offsets $lane $top_pins $views $estimate]
      if {[worse $trial] >= [worse $offsets]} {
        add_delay $name
        break
      }
      set offsets $trial
      incr before -1
    }
    estimate_parasitics $estimate
    puts [format "%s: %d %s ahead of the clock pin, boundary registers %+.1f ps from the top's at SS and %+.1f at FF (%d top registers)" \
      $name [delay_count $name] $lane_clock_delay_cell {*}$offsets [llength $top_pins]]
  }
}

# The first estimates of the top's clock wires read slower than the
# extracted routes, more so on the top's deeper branches, so the delays are
# set after the tree, set again on the global routes, and trimmed on the
# extracted routes.
proc after_clock_tree {} {
  align_lane_clocks -placement
}

proc before_route_repair {} {
  align_lane_clocks -global_routing
}

# On the extracted routes each buffer's own delay at SS and FF gives the
# offsets without it, or with one more, and the change is made only where
# it brings the lane closer. The nets that change are routed again by the
# stage.
proc before_eco_repair {} {
  global lane_clock_delay_cell lane_clock_delay_limit
  set views [dict create SS [view_arrival SS] FF [view_arrival FF]]
  foreach lane [get_cells -filter "ref_name == gdec_lane"] {
    set name [get_full_name $lane]
    set top_pins [boundary_clock_pins $lane]
    set pin [get_pins $name/core_clk]
    set offsets {}
    foreach {corner property} {SS arrival_max_rise FF arrival_min_rise} {
      lappend offsets [expr {[get_property $pin $property] + [dict get $views $corner] - [mean_arrival $top_pins $property]}]
    }
    set buffer [last_delay $name]
    set change none
    if {$buffer ne "NULL"} {
      set input [get_pins [$buffer getName]/A]
      set delays [list [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}] \
        [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]]
      set fewer [lmap offset $offsets delay $delays { expr {$offset - $delay} }]
      set more [lmap offset $offsets delay $delays { expr {$offset + $delay} }]
      if {[worse $fewer] < [worse $offsets]} {
        remove_delay $name
        set change [format "one taken out, about %+.1f ps at SS and %+.1f at FF" {*}$fewer]
      } elseif {[worse $more] < [worse $offsets] && [delay_count $name] < $lane_clock_delay_limit} {
        add_delay $name
        set change [format "one added, about %+.1f ps at SS and %+.1f at FF" {*}$more]
      }
    }
    puts [format "%s: boundary registers %+.1f ps from the top's at SS and %+.1f at FF on the extracted routes, %s; %d %s ahead of the clock pin" \
      $name {*}$offsets $change [delay_count $name] $lane_clock_delay_cell]
  }
}
