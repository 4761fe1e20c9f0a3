# Standard-cell power of one level in one bench run, at the typical corner

source [file dirname [info script]]/check_common.tcl

foreach name {POWER_SAIF POWER_SCOPE POWER_TEST POWER_INSTANCE POWER_REPORT POWER_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name must be set"
  }
}
if {![file isfile $::env(POWER_SAIF)]} {
  error "cannot read the activity file $::env(POWER_SAIF)"
}

set block [open_level]
set level [$block getName]
set platform $::env(FLOW_HOME)/platforms/asap7

# Views at TT
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set partition_masters [partitions $block]
if {[dict size $partition_masters] > 0} {
  if {![info exists ::env(POWER_LANE_LIB)] || ![file isfile $::env(POWER_LANE_LIB)]} {
    error "$level holds partitions, so POWER_LANE_LIB must name the lane's typical Liberty view"
  }
  read_liberty $::env(POWER_LANE_LIB)
}
read_sdc $::env(POWER_SDC)

# Parasitics
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  if {![file isfile $spef]} {
    error "cannot read the parasitics $spef"
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Clock network cells, found while the clocks are still defined
set clock_cells [dict create]
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
  if {[llength [get_property $pin clocks]] > 0} {
    dict set clock_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}

# While a clock is defined, the pins on it keep its full rate whatever the
# activity file says, so a lane whose clock the top has stopped would still
# count as running. The clocks are therefore removed before the activity is
# read, and every clock pin takes the toggles of the run.
delete_clock [all_clocks]
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Annotation
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pins 0
set unannotated 0
foreach {- kind count} [regexp -all -inline -line {^\s*(\S+)\s+(\d+)\s*$} $annotation] {
  incr pins $count
  if {$kind eq "unannotated"} {
    set unannotated $count
  }
}

# Register banks and clock branches of the level, when given
set bank_of [dict create]
set leaf_of [dict create]
set branch_of [dict create]
set bank_gate [dict create]
if {[info exists ::env(POWER_BANKS)] && $::env(POWER_BANKS) ne ""} {
  set handle [open $::env(POWER_BANKS)]
  set number 0
  foreach line [split [string trimright [read $handle] "\n"] "\n"] {
    incr number
    set fields [split $line "\t"]
    switch -- [lindex $fields 0]/[llength $fields] {
      flop/5 {
        dict set bank_of [lindex $fields 1] [lindex $fields 2]
        dict set leaf_of [lindex $fields 1] [lrange $fields 3 4]
      }
      clock/3 { dict set branch_of [lindex $fields 1] [lindex $fields 2] }
      bank/7 { dict set bank_gate [lindex $fields 1] [lindex $fields 2] }
      gate/4 {}
      default { error "$::env(POWER_BANKS):$number: unparsed line '$line'" }
    }
  }
  close $handle
  if {[dict size $bank_of] == 0 || [dict size $bank_gate] == 0} {
    error "$::env(POWER_BANKS) lists no flops or no banks"
  }
}

# Power by group
sta::redirect_string_begin
report_power -instances [get_cells *] -digits 6
set instances [sta::redirect_string_end]

set groups [dict create]
foreach group {clock sequential combinational macro} {
  dict set groups $group {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
}
set number {[-+0-9.e]+}
set row [string map [list N $number] {^\s*(N)\s+(N)\s+(N)\s+(N)\s+(\S+)\s*$}]
# Units by the first part of an instance's name, which flops and the RTL's
# own cells keep from the hierarchy. Tree and repair cells have none.
set units [dict create]
set registers [dict create]
set banks [dict create]
set cell_power [dict create]
foreach {- internal switching leakage total name} [regexp -all -inline -line $row $instances] {
  set cell [get_cells $name]
  set key [string map {\\ ""} $name]
  dict set cell_power $key $total
  if {[dict exists $clock_cells $name] || [get_property $cell is_clock_gate]} {
    set group clock
  } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]
            || [dict exists $partition_masters [get_property $cell ref_name]]} {
    set group macro
  } elseif {[get_property $cell is_sequential]} {
    set group sequential
  } else {
    set group combinational
  }
  foreach kind {internal switching leakage total} {
    dict set groups $group $kind [expr {[dict get $groups $group $kind] + [set $kind]}]
  }
  if {$group eq "sequential"} {
    set register [regsub {(\[\d+\])*(\$.*)?$} [string map {\\ ""} $name] ""]
    set figures [expr {[dict exists $registers $register] ? [dict get $registers $register] : {0 0.0}}]
    dict set registers $register [list [expr {[lindex $figures 0] + 1}] [expr {[lindex $figures 1] + $total}]]
    if {[dict size $bank_of] > 0} {
      if {![dict exists $bank_of $key]} {
        error "the flop $key is in no bank of $::env(POWER_BANKS)"
      }
      set bank [dict get $bank_of $key]
      if {![dict exists $banks $bank]} {
        dict set banks $bank [dict create bank_flops 0 flop_watts 0.0 clock_watts 0.0 members {}]
      }
      dict with banks $bank {
        incr bank_flops
        set flop_watts [expr {$flop_watts + $total}]
        dict incr members $register
      }
    }
  }
  if {$group ne "macro"} {
    if {[regexp {^\\?(u_[a-z_]+|g_lane\[\d+\])[./]} $name - unit]} {
    } elseif {$group eq "clock" && [dict exists $branch_of $key]} {
      set unit "clock below [regsub {\.u_icg$} [dict get $branch_of $key] {}]"
    } elseif {$group eq "clock"} {
      set unit "clock tree"
    } else {
      set unit "other logic"
    }
    if {![dict exists $units $unit]} {
      dict set units $unit 0.0
    }
    dict set units $unit [expr {[dict get $units $unit] + $total}]
  }
}

# Each flop's share of the clock cell that drives its clock pin, split evenly
# over that cell's loads
dict for {flop bank} $bank_of {
  lassign [dict get $leaf_of $flop] driver loads
  if {![dict exists $banks $bank]} {
    error "the flop $flop of $::env(POWER_BANKS) has no power in the report"
  }
  if {$driver eq "" || ![dict exists $cell_power $driver] || $loads < 1} {
    error "no power of the clock driver '$driver' of $flop"
  }
  dict with banks $bank {
    set clock_watts [expr {$clock_watts + [dict get $cell_power $driver] / $loads}]
  }
}

# Every instance must have been counted once
sta::redirect_string_begin
report_power -digits 6
set design [sta::redirect_string_end]
set row [string map [list N $number] {^Total\s+N\s+N\s+N\s+(N)}]
if {![regexp -line $row $design - design_total]} {
  error "no total in the power report"
}
set sum 0.0
dict for {group figures} $groups {
  set sum [expr {$sum + [dict get $figures total]}]
}
if {abs($sum - $design_total) > 1e-3 * $design_total + 1e-9} {
  error "the instances add up to $sum W, but the design's total is $design_total W"
}

# Report
set lines {}
dict for {group figures} $groups {
  set values {}
  dict for {kind value} $figures {
    lappend values [format {"%s": %.6e} $kind $value]
  }
  lappend lines [format {  "%s": {%s}} $group [join $values ", "]]
}
set handle [open $::env(POWER_REPORT) w]
puts $handle "\{"
puts $handle [format {"test": "%s", "instance": "%s", "level": "%s", "parasitics": "%s",} \
  $::env(POWER_TEST) $::env(POWER_INSTANCE) $level $parasitics]
puts $handle [format {"pins": %d, "annotated_pins": %d, "clock_cells": %d,} \
  $pins [expr {$pins - $unannotated}] [dict size $clock_cells]]
puts $handle "\"groups\": \{\n[join $lines ",\n"]\n\},"
set lines [lmap unit [lsort [dict keys $units]] { format {  "%s": %.6e} $unit [dict get $units $unit] }]
puts $handle "\"units\": \{\n[join $lines ",\n"]\n\},"
set lines [lmap register [lsort [dict keys $registers]] {
  lassign [dict get $registers $register] flops watts
  format {  "%s": [%d, %.6e]} $register $flops $watts
}]
puts $handle "\"registers\": \{\n[join $lines ",\n"]\n\},"
set lines [lmap bank [lsort [dict keys $banks]] {
  dict with banks $bank {
    set names [lmap {register bits} [lsort -stride 2 -index 1 -integer -decreasing $members] {
      expr {$bits > 1 ? "$register ($bits)" : $register}
    }]
    format {  "%s": {"gate": "%s", "flops": %d, "flop_watts": %.6e, "clock_watts": %.6e, "registers": "%s"}} \
      $bank [dict get $bank_gate $bank] $bank_flops $flop_watts $clock_watts [join $names ", "]
  }
}]
puts $handle "\"banks\": \{\n[join $lines ",\n"]\n\}\n\}"
close $handle

puts "$::env(POWER_TEST) $::env(POWER_INSTANCE): [expr {$pins - $unannotated}] of $pins pins annotated"
