# Share of SLVT cells, at the level and over the block

source [file dirname [info script]]/check_common.tcl
set block [open_level]
set level [level_name $block]
set most 35.0

# Standard cells by threshold voltage. Taps, fill and decaps are left out,
# as are the macros.
set counts [dict create RVT 0 LVT 0 SLVT 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    error "[$inst getName] is a $name, whose threshold voltage is unknown"
  }
  dict incr counts [dict get {R RVT L LVT SL SLVT} $flavor]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  error "$level holds no standard cells"
}

puts "Threshold voltages of $level"
puts ""
puts [format "level %s: %d of %d cells are SLVT (%.2f%%), %d LVT, %d RVT" $level \
  [dict get $counts SLVT] $cells [percent [dict get $counts SLVT] $cells] [dict get $counts LVT] [dict get $counts RVT]]

# Whole block: each partition counts once for every instance
set total_cells $cells
set total_slvt [dict get $counts SLVT]
dict for {name instances} [partitions $block] {
  lassign [partition_figures $name {(\d+) of (\d+) cells are SLVT}] inner_slvt inner_cells
  set copies [llength $instances]
  puts [format "%d instances of %s, %d cells each, %d of them SLVT" $copies $name $inner_cells $inner_slvt]
  incr total_cells [expr {$copies * $inner_cells}]
  incr total_slvt [expr {$copies * $inner_slvt}]
}

set share [percent [dict get $counts SLVT] $cells]
set verdict [format "SLVT share %.2f%% at %s" $share $level]
set passed [expr {$share <= $most}]
if {$total_cells > $cells} {
  set total_share [percent $total_slvt $total_cells]
  puts [format "Whole block: %d of %d cells are SLVT (%.2f%%)" $total_slvt $total_cells $total_share]
  append verdict [format " and %.2f%% over the block" $total_share]
  set passed [expr {$passed && $total_share <= $most}]
}
puts ""
if {!$passed} {
  puts [format "FAIL: %s, at most %.0f%% allowed" $verdict $most]
  exit 1
}
puts [format "PASS: %s, at most %.0f%% allowed" $verdict $most]
