# Plain flops become mux-D scan flops

source flow/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Only flops without a set or clear have a scan twin, so the reset
# synchronizers and any other asynchronous flop stay plain and out of the chains.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} continue
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Gates that synthesis inferred come with their test pin tied low. They open
# on test_mode like the RTL's own gates, so that shift reaches every flop.
set test_mode [[$block findBTerm test_mode] getNet]
set rewired 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $test_mode} continue
  if {$net ne "NULL" && $net ni $old_nets} {
    lappend old_nets $net
  }
  $pin disconnect
  $pin connect $test_mode
  incr rewired
}

# Tie cells left without a load go with their nets.
foreach net $old_nets {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  foreach driver $drivers {
    if {![string match TIE* [[$driver getMaster] getName]]} {
      error "[$net getName] drove gate test pins from [$driver getName]"
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}
puts "Connected the test pins of $rewired inferred clock gates to test_mode"

save_stage 2_scan_swap
