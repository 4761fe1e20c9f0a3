# Scan chains stitched by location after the first global placement

source flow/common.tcl
source [level_script place]
open_stage 7_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Walk a pin's net back through buffers, inverters and clock gates to the port
# that drives it, which names its clock domain.
proc source_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc is_register {inst} {
  regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]
}

# A flop that samples a register of another domain within a few gates is the
# first stage of a synchronizer or a crossing capture.
proc samples_other_domain {flop domain} {
  set nets [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        if {[is_register $driver]} {
          set clock [$driver findITerm CLK]
          if {$clock ne "NULL" && [source_port $clock] ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cell and buffers that held an unused scan output low
proc remove_constant_driver {net port} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$driver eq "" || $loads > 0} {
      return
    }
    set master [[$driver getMaster] getName]
    set next "NULL"
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      error "$port is driven by [$driver getName] ($master); the RTL must tie the level's own scan outputs low"
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set domain [source_port [$inst findITerm CLK]]
  if {![dict exists $scan_chains $domain]} {
    error "scan flop [$inst getName] is clocked from '$domain', which has no chains"
  }
  dict lappend flops $domain $inst
}

# Chain ports: the level's own chains are the last ones, in the order of scan_chains
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set own 0
dict for {domain count} $scan_chains {
  incr own $count
}
set chain [expr {$ports - $own}]
if {$chain < 0} {
  error "$own chains asked for, but the design has $ports scan ports"
}
# Only chains that pass into a block may stand ahead of the level's own.
set blocks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $kit_macros} {
    incr blocks
  }
}
if {$chain > 0 && $blocks == 0} {
  error "$own chains asked for, but the design has $ports scan ports and no block to pass the others to"
}

file mkdir $results/reports
set record [open $results/reports/scan_chains.txt w]
puts $record "# chain domain flops first last"
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set row [dbu 5.4]

dict for {domain count} $scan_chains {
  set members [expr {[dict exists $flops $domain] ? [dict get $flops $domain] : {}}]
  set total [llength $members]

  # Slabs of equal count from west to east, then a serpentine in bands of 5.4 um
  set by_x [lsort -integer -index 1 [lmap inst $members { list $inst [lindex [center $inst] 0] [lindex [center $inst] 1] }]]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set slab [lrange $by_x $first $last]
    set banded [lmap entry $slab {
      lassign $entry inst x y
      set band [expr {$y / $row}]
      list $inst [expr {$band % 2 ? -$x : $x}] $band
    }]
    set order [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $banded]] { lindex $entry 0 }]

    set length [llength $order]
    if {$length > $scan_limit} {
      error "chain $chain would hold $length flops, over $scan_limit"
    }
    if {$length == 0} {
      error "chain $chain on $domain has no flops"
    }

    # Start at the end nearer the scan input
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set pin_box [$scan_in getBBox]
    lassign [center [lindex $order 0]] x0 y0
    lassign [center [lindex $order end]] x1 y1
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {abs($x1 - $px) + abs($y1 - $py) < abs($x0 - $px) + abs($y0 - $py)} {
      set order [lreverse $order]
    }

    # No chain begins or ends on a flop that samples another domain.
    foreach end {0 end} step {1 -1} {
      set index [expr {$end eq "end" ? $length - 1 : 0}]
      set swap $index
      while {[samples_other_domain [lindex $order $swap] $domain]} {
        incr swap $step
        if {$swap < 0 || $swap >= $length} {
          error "chain $chain has only flops that sample another domain"
        }
      }
      if {$swap != $index} {
        set held [lindex $order $index]
        lset order $index [lindex $order $swap]
        lset order $swap $held
      }
    }

    # Scan input, then each flop's output into the next one's scan input
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_$chain"]
      $scan_in connect $net
    }
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [output_net $flop QN]
    }

    # The scan output is gated by scan_en, so it stays low in functional mode.
    set old [$scan_out getNet]
    $scan_out disconnect
    remove_constant_driver $old "scan_out\[$chain\]"
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out connect $out_net
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    lassign [center [lindex $order end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    puts $record "$chain $domain $length [[lindex $order 0] getName] [[lindex $order end] getName]"
    puts "Chain $chain on $domain: $length flops"
    incr chain
  }
}
close $record

save_stage 8_scan_stitch
