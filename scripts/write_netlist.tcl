# Netlist of a level's database, for simulation

source [file dirname [info script]]/check_common.tcl
open_level
if {![info exists ::env(CHECK_NETLIST)] || $::env(CHECK_NETLIST) eq ""} {
  error "CHECK_NETLIST must name the netlist to write"
}
write_verilog $::env(CHECK_NETLIST)
