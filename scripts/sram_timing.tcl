# Clock arrival and both sides' worst slack at every SRAM of the lane, and
# the bin loop's three cycles, at one corner

source flow/common.tcl
set corner $::env(FLOW_CORNER)
set report $::env(FLOW_REPORT)
set database [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "13_eco"}]

read_db $results/$database.odb
read_timing_views $corner
set clock_tree_built 1
read_timing
read_spef $results/final.spef

set check [expr {$corner eq "FF" ? "min" : "max"}]
set kind [expr {$corner eq "FF" ? "hold" : "setup"}]

# Worst slack of the paths that the options select, and its far end
proc worst {args} {
  global check
  set paths [find_timing_paths -path_delay $check -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no $check path for $args"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    error "no slack on the $check path for $args"
  }
  list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "[get_full_name $pin] has no clock arrival"
  }
  return $value
}

# Registers' spread, the reference for the SRAMs' arrival
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
  lappend registers [arrival $pin]
}
set registers [lsort -real $registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

set handle [open $report.part w]
puts $handle "SRAM clocks and $kind slack of the lane at $corner ($database, ps)"
puts $handle [format "registers %d, clock arrival %.1f to %.1f, mean %.1f" \
  [llength $registers] [lindex $registers 0] [lindex $registers end] $mean]
puts $handle ""
puts $handle [format "%-34s %8s %8s %8s  %s" SRAM arrival into "out of" "worst paths"]

set memories [lsort [lmap cell [get_cells -hierarchical -filter "is_memory"] { get_full_name $cell }]]
if {[llength $memories] != 6} {
  error "the lane holds [llength $memories] SRAMs, expected 6"
}
foreach name $memories {
  set clock [get_pins $name/clk]
  set inputs [get_pins $name/* -filter "direction == input && name != clk"]
  set into [worst -to $inputs]
  set out [worst -from $clock]
  puts $handle [format "%-34s %8.1f %8.1f %8.1f  %s -> %s, %s -> %s" $name [arrival $clock] \
    [lindex $into 0] [lindex $out 0] [lindex $into 1] [lindex $into 2] [lindex $out 1] [lindex $out 2]]
}

# Bin loop
# Cycle 1 runs from the context SRAM's read to the registers that take the
# row, cycle 2 from those registers on, and cycle 3 back into the SRAM's
# address, enable and write pins. Clock arrivals only move slack between
# the three, so their sum is what skew cannot change.
set context [get_cells -hierarchical -filter "is_memory" *u_arith?u_ctx_ram*]
if {[llength $context] != 1} {
  error "no single context SRAM"
}
set context [get_full_name $context]
set read_data [get_pins $context/rd_out*]
set address [get_pins $context/* -filter "direction == input && name != clk"]

set first {}
foreach cell [get_fanout -from $read_data -endpoints_only -only_cells] {
  if {[get_full_name $cell] eq "" || [get_property $cell is_memory]} continue
  lappend first {*}[get_pins -of_objects $cell -filter "is_clock"]
}
if {[llength $first] == 0} {
  error "no register takes the row of $context"
}
set cycles [list \
  1 [worst -from [get_pins $context/clk]] \
  2 [worst -from $first] \
  3 [worst -to $address]]
puts $handle ""
puts $handle "bin loop, $kind slack of each cycle"
set sum 0.0
foreach {cycle path} $cycles {
  puts $handle [format "cycle %d %8.1f  %s -> %s" $cycle [lindex $path 0] [lindex $path 1] [lindex $path 2]]
  set sum [expr {$sum + [lindex $path 0]}]
}
puts $handle [format "sum     %8.1f" $sum]
foreach group {addr ce we wd} {
  set pins [get_pins $context/${group}_in* -quiet]
  if {[llength $pins] == 0} continue
  set path [worst -to $pins]
  puts $handle [format "into %-3s %7.1f  %s" $group [lindex $path 0] [lindex $path 1]]
}
close $handle
file rename -force $report.part $report
