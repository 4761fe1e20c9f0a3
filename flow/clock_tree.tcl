# Clock tree, then repair of setup at the slow corner and hold at both

source flow/common.tcl
set clock_tree_options {}
source [level_script clock]
open_corners 9_detail_place

set db [ord::get_db]
set block [ord::get_db_block]

# SRAMs off the tree
# The tree builder would give the SRAMs a tree of their own, which clocks
# them well ahead of the registers that they talk to, so their clock pins
# leave their nets here and join the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $kit_macros} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}

estimate_parasitics -placement
run_hook before_clock_tree
clock_tree_synthesis -max_skew $max_skew {*}$clock_tree_options
run_hook after_clock_tree

# SRAMs back on the tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from a net
# of its unit's tree between the unit's gate and the first bank gate or
# register. Clocked earlier, an SRAM's read paths gain setup and lose hold,
# and the paths into it the reverse, so the net is chosen from both sides:
# the best of the worse setup at the slow corner, capped where setup is
# plenty, and then the best of the worse hold at the fast corner.
setting sram_clock_buffer BUFx6f_ASAP7_75t_SL
setting sram_setup_enough 60

# Nets of the tree below a net, through buffers and an even count of
# inverters, each with the net above it
proc tree_nets {net} {
  set parents [dict create $net ""]
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {![regexp {^(BUF|INV)} [$master getName]]} continue
      set output [[$pin getInst] findITerm Y]
      set below [$output getNet]
      if {$below eq "NULL" || [dict exists $parents $below]} continue
      set flip [expr {$inverted ^ [string match INV* [$master getName]]}]
      dict set parents $below $net
      lappend queue $below $flip
      if {$flip} {
        dict set inverted_nets $below 1
      }
    }
  }
  if {[info exists inverted_nets]} {
    set parents [dict remove $parents {*}[dict keys $inverted_nets]]
  }
  return $parents
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# Worst slack of the paths into and out of an SRAM at one corner
proc sram_slack {inst corner delay} {
  set name [$inst getName]
  set inputs [get_pins $name/* -filter "direction == input && name != clk"]
  set figures {}
  foreach side [list [list -to $inputs] [list -from [get_pins $name/clk]]] {
    set paths [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1 {*}$side]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
    lappend figures [expr {[string is double -strict $slack] ? $slack : 1e6}]
  }
  return $figures
}

set count 0
foreach {pin root} $sram_clocks {
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found x y

  # The nearest net of the unit's tree that reaches a register or a gate,
  # and the nets above it up to the unit's gate
  set parents [tree_nets $root]
  set best ""
  dict for {net parent} $parents {
    set sinks 0
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {![$sink isOutputSignal] && [$master isSequential] && ![$master isBlock]} {
        incr sinks
      }
    }
    if {$sinks == 0} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register below [$root getName] for [$inst getName]"
  }
  set candidates {}
  for {set net $best} {$net ne ""} {set net [dict get $parents $net]} {
    lappend candidates $net
  }

  set name clkbuf_sram_$count
  incr count
  set buffer [odb::dbInst_create $block [$db findMaster $sram_clock_buffer] $name]
  set sram_net [odb::dbNet_create $block ${name}_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED

  set chosen ""
  foreach net $candidates {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    lassign [sram_slack $inst slow max] setup_in setup_out
    lassign [sram_slack $inst fast min] hold_in hold_out
    set setup [expr {min($setup_in, $setup_out, $sram_setup_enough)}]
    set hold [expr {min($hold_in, $hold_out)}]
    puts [format "%s from %s: setup in %.1f out %.1f, hold in %.1f out %.1f" \
      [$inst getName] [$net getName] $setup_in $setup_out $hold_in $hold_out]
    if {$chosen eq "" || $setup > $chosen_setup + 1.0 || ($setup > $chosen_setup - 1.0 && $hold > $chosen_hold)} {
      set chosen $net
      set chosen_setup $setup
      set chosen_hold $hold
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $chosen
  puts "[$inst getName]/clk on $name ($sram_clock_buffer), driven from [$chosen getName]"
}

# Clock cells off the rail stubs beside the SRAMs
# The rails end at an SRAM's halo, so between its edge and the first M5 strap
# of each net beside it they are fed from one end alone. A clock cell draws
# the most current of any cell, and in run 012 the SRAMs' own clock buffers
# and a root buffer there were the worst points of the drop at both levels
# (0.35% of the lane, 1.01% of the derivative's top), where the same cells
# past the straps dropped less than the SRAMs themselves. So every cell that
# drives a clock net, the SRAMs' buffers and the gates included, stands past
# the strap pair. The halo is the one that the grid scripts give the SRAMs.
setting sram_grid_halo 0.54

# The M5 straps of a net as {x_min x_max y_min y_max} in database units
proc m5_straps {net_name} {
  set straps {}
  foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "no M5 straps on $net_name"
  }
  return $straps
}

proc drives_clock {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {[$pin isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Cells that drive a clock net and stand on a stub, each with the distance
# in x that takes it past the stub's straps
proc stub_clock_cells {} {
  global sram_grid_halo kit_macros
  set block [ord::get_db_block]
  set halo [expr {round($sram_grid_halo * [$block getDbUnitsPerMicron])}]
  set straps [list [m5_straps VDD] [m5_straps VSS]]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $kit_macros} {
      lappend srams [$inst getBBox]
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![drives_clock $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach sram $srams {
      if {$y < [$sram yMin] - $halo || $y > [$sram yMax] + $halo} continue
      set west [expr {[$sram xMin] - $halo}]
      set east [expr {[$sram xMax] + $halo}]
      if {$x >= $west && $x <= $east} continue
      # The nearest strap of each net on this side that meets the rails
      set side [expr {$x < $west ? -1 : 1}]
      set ends {}
      foreach net_straps $straps {
        set end ""
        foreach strap $net_straps {
          lassign $strap x_min x_max y_min y_max
          if {$y < $y_min || $y > $y_max} continue
          if {$side < 0 && $x_max < $west && ($end eq "" || $x_min > $end)} {
            set end $x_min
          } elseif {$side > 0 && $x_min > $east && ($end eq "" || $x_max < $end)} {
            set end $x_max
          }
        }
        if {$end ne ""} {
          lappend ends $end
        }
      }
      if {[llength $ends] < 2} continue
      if {$side < 0} {
        set limit [tcl::mathfunc::min {*}$ends]
        if {$x > $limit} {
          lappend found $inst [expr {$limit - [$box xMax]}]
        }
      } else {
        set limit [tcl::mathfunc::max {*}$ends]
        if {$x < $limit} {
          lappend found $inst [expr {$limit - [$box xMin]}]
        }
      }
    }
  }
  return $found
}

# The legalizer may put a moved cell back on the stub where the rows past
# the straps are full, so the cells left there go further each round.
setting stub_rounds 4
global_connect
detailed_placement
set moved 0
for {set round 0} {$round < $stub_rounds} {incr round} {
  set stub_cells [stub_clock_cells]
  if {[llength $stub_cells] == 0} break
  set extra [expr {round($round * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach {inst shift} $stub_cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift + ($shift < 0 ? -$extra : $extra)}] $y
  }
  incr moved [expr {[llength $stub_cells] / 2}]
  detailed_placement
}
set stub_cells [stub_clock_cells]
foreach {inst shift} $stub_cells {
  puts "[$inst getName] ([[$inst getMaster] getName]) still stands on an SRAM's rail stub"
}
puts "clock cells moved off the SRAMs' rail stubs $moved times, [expr {[llength $stub_cells] / 2}] left there"
run_hook after_sram_clocks

# Port budgets from the tree
set clock_tree_built 1
read_sdc constraints/$constraints.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
# Hold buffers may use up the setup margin on paths into the SRAMs, which
# need 50 ps of hold, so setup is repaired once more behind them.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Timing after the tree
estimate_parasitics -placement
file mkdir $results/reports
set report $results/reports/clock_tree.rpt
with_output_to_variable skew { report_clock_skew -digits 1 }
with_output_to_variable latency { report_clock_latency -digits 1 }
set file [open $report w]
puts $file $skew$latency
close $file
report_paths $report
puts $skew
report_corners
report_design_area

save_stage 10_clock_tree
