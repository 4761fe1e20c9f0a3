# Liberty view of the block at one corner, timed from its extracted database

source flow/common.tcl
set views $::env(FLOW_VIEWS)
set stage $::env(FLOW_VIEWS_STAGE)
set corner $::env(FLOW_CORNER)

read_db $results/$stage.odb
read_timing_views $corner

# As for the lane's views, the driving cell would be counted into every arc,
# and the case analysis would drop the scan arcs that shift mode needs, so
# both are left out of a copy of the SDC.
set file [open constraints/$constraints.func.sdc]
set text [read $file]
close $file
set copy [open $views/work/${design}_$corner.sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)} $line]} {
    puts $copy $line
  }
}
close $copy

set clock_tree_built 1
read_sdc $views/work/${design}_$corner.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $views/$design.spef

set library $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $library.part

# The port budgets count from the mean clock arrival at the registers, while
# the arcs count from the clock pins, so the library's comment gives the
# mean arrival at this corner.
set arrivals [lmap clock {core_clk ring_clk} { format "%s %.1f ps" $clock [mean_clock_arrival $clock] }]
set note "Port budgets count from the mean clock arrival at the top's registers, which lies this long after the clock pins: [join $arrivals {, }]"
set file [open $library.part]
set text [read $file]
close $file
if {[regsub {\n  comment : "[^"]*";} $text "\n  comment : \"$note\";" text] != 1} {
  error "$library.part has no library comment to hold the clock reference"
}
set file [open $library.part w]
puts -nonewline $file $text
close $file
file rename -force $library.part $library
