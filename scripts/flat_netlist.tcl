# Netlist of a level's database without its fill, tap and decap cells

source [file dirname [info script]]/check_common.tcl
set block [open_level]
if {![info exists ::env(FLAT_NETLIST)] || $::env(FLAT_NETLIST) eq ""} {
  error "FLAT_NETLIST must name the netlist to write"
}

# Cells with no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
    if {1 ni $signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
