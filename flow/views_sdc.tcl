# SDC view of one mode at one corner, its port budgets tied to registers

source flow/common.tcl
set views $::env(FLOW_VIEWS)
set stage $::env(FLOW_VIEWS_STAGE)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)

# One corner with its parasitics, as sign-off reads each mode at each corner,
# so that each budget's reference is the register nearest the mean clock
# arrival at this corner
read_db $results/$stage.odb
read_timing_views $corner
read_spef $views/$design.spef
set clock_tree_built 1
set sdc constraints/$constraints.$mode.sdc
read_sdc $sdc

# The constraints take the reference from the sign-off helper, which the chip
# does not have, so each call is replaced by the register it chose here.
set file [open $sdc]
set text [read $file]
close $file
set helper {\n[ \t]*source[ \t]+\S*/signoff/sdc\.tcl[ \t]*\n}
if {[regsub $helper $text "\n" text] != 1} {
  error "$sdc does not source the port budget helper once"
}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
  set reference [at_mean_arrival $clock]
  if {![dict exists $reference -reference_pin]} {
    error "no reference register for $clock"
  }
  set pin [get_full_name [dict get $reference -reference_pin]]
  set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
}
if {[regexp {mean_clock_arrival|at_mean_arrival} $text]} {
  error "$sdc still calls the port budget helper"
}

set file [open $views/$design.$mode.$corner.sdc w]
puts $file "# Written by flow/views_sdc.tcl from $sdc for the routed"
puts $file "# block at $corner. The port budgets count from the registers named below, the"
puts $file "# nearest to the mean clock arrival at this corner."
puts $file "current_design $design"
puts -nonewline $file $text
puts $file ""
puts $file "# The block is routed, so its clocks are propagated."
puts $file "set_propagated_clock \[all_clocks\]"
close $file
