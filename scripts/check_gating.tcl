# Flops whose clock pin is reached through an integrated clock gate

source [file dirname [info script]]/check_common.tcl
set block [open_level]
set level [level_name $block]
set least 92.0

# Walk a clock net back through buffers and inverters. Gives the clock gate
# or port that it comes from, or the cell that stops the walk.
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list open [$net getName]]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list gate $driver]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list cell [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return [list open ""]
}

# The port at the root of a clock, through any number of gates
proc clock_port {net} {
  while 1 {
    lassign [clock_source $net] kind source
    if {$kind ne "gate"} {
      return [expr {$kind eq "port" ? $source : ""}]
    }
    set net [[$source findITerm CLK] getNet]
  }
}

# Flops of the level
set flops 0
set gated 0
set ungated [dict create]
set roots {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  incr flops
  set clock [[$inst findITerm CLK] getNet]
  lassign [clock_source $clock] kind source
  if {$kind eq "gate"} {
    incr gated
  } else {
    set name [string map {\\ ""} [$inst getName]]
    set group [expr {[string first . $name] < 0 ? "(top of $level)" : [string range $name 0 [expr {[string last . $name] - 1}]]}]
    set register [regsub {(\[\d+\])*(\$.*)?$} [string range $name [expr {[string last . $name] + 1}] end] ""]
    dict update ungated $group registers {
      dict incr registers $register
    }
  }
  set port [clock_port $clock]
  if {$port ne "" && $port ni $roots} {
    lappend roots $port
  }
}
if {$flops == 0} {
  error "$level holds no flops"
}

puts "Clock gating of $level"
puts ""
puts [format "level %s: %d of %d flops behind a clock gate (%.2f%%), clocks from %s" \
  $level $gated $flops [percent $gated $flops] [join [lsort $roots] ", "]]
puts ""
puts "Ungated flops by group"
dict for {group registers} $ungated {
  set count 0
  set names {}
  dict for {register bits} $registers {
    incr count $bits
    lappend names [expr {$bits > 1 ? "$register ($bits)" : $register}]
  }
  puts [format "  %5d  %s: %s" $count $group [join $names ", "]]
}
if {[dict size $ungated] == 0} {
  puts "  none"
}

# Whole block: a partition's flops stand behind a gate of this level when its
# clock pin does, and otherwise count as its own report gives them.
set total_flops $flops
set total_gated $gated
dict for {name instances} [partitions $block] {
  lassign [partition_figures $name {(\d+) of (\d+) flops behind a clock gate \S+, clocks from (.+)$}] \
    inner_gated inner_flops clock_pins
  puts ""
  puts "Instances of $name, $inner_gated of $inner_flops flops gated inside each"
  foreach inst $instances {
    set behind_gate 1
    foreach pin [split $clock_pins ,] {
      set iterm [$inst findITerm [string trim $pin]]
      if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin [string trim $pin]"
      }
      if {[lindex [clock_source [$iterm getNet]] 0] ne "gate"} {
        set behind_gate 0
      }
    }
    set counted [expr {$behind_gate ? $inner_flops : $inner_gated}]
    puts [format "  %s: clock pin %s, %d flops counted as gated" [string map {\\ ""} [$inst getName]] \
      [expr {$behind_gate ? "behind a gate" : "ungated"}] $counted]
    incr total_flops $inner_flops
    incr total_gated $counted
  }
}

set share [percent $gated $flops]
set verdict [format "gated share %.2f%% at %s" $share $level]
set passed [expr {$share >= $least}]
if {$total_flops > $flops} {
  set total_share [percent $total_gated $total_flops]
  puts ""
  puts [format "Whole block: %d of %d flops behind a clock gate (%.2f%%)" $total_gated $total_flops $total_share]
  append verdict [format " and %.2f%% over the block" $total_share]
  set passed [expr {$passed && $total_share >= $least}]
}
if {!$passed} {
  puts [format "FAIL: %s, at least %.0f%% required" $verdict $least]
  exit 1
}
puts [format "PASS: %s, at least %.0f%% required" $verdict $least]
