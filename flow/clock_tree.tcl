# Clock tree, then repair of setup at the slow corner and hold at both

source flow/common.tcl
set clock_tree_options {}
source [level_script clock]
open_corners 9_detail_place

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

# The leaf nets of the tree below a net: those that reach register clock pins
# through an even count of inverters
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    set registers 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        incr registers
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        set output [$inst findITerm Y]
        set flip [string match INV* [$master getName]]
        lappend queue [$output getNet] [expr {$inverted ^ $flip}]
      }
    }
    if {$registers && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# SRAMs back on the register tree. Each gets a copy of the leaf buffer nearest
# to it, driven from that leaf's own input, so that the SRAM sees the
# registers' latency without loading a leaf that already drives its cluster.
set count 0
foreach {pin net} $sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf [leaf_nets $net] {
    lassign [[driver_of $leaf] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf below [$net getName] for [[$pin getInst] getName]"
  }
  set leaf_buffer [[driver_of $best] getInst]
  set master [$leaf_buffer getMaster]
  if {![regexp {^(BUF|INV)} [$master getName]]} {
    $pin connect $best
    continue
  }
  set name clkbuf_sram_$count
  incr count
  set buffer [odb::dbInst_create $block $master $name]
  set sram_net [odb::dbNet_create $block ${name}_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $sram_net
  $pin connect $sram_net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on %s (%s), beside %s" [[$pin getInst] getName] $name [$master getName] [$leaf_buffer getName]]
}
global_connect
detailed_placement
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
