# Input handling shared by the checks that read a level's database

proc open_level {} {
  if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} {
    error "CHECK_DB must name the database to check"
  }
  set path $::env(CHECK_DB)
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read the database $path"
  }
  read_db $path
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$path holds no design"
  }
  return $block
}

# Instances of hardened blocks, by master. A kit SRAM is a block too, but it
# counts as a macro of the level that holds it.
proc partitions {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} {
      dict lappend found [$master getName] $inst
    }
  }
  return $found
}

# A partition's own figures, from the line "level NAME: ..." that the same
# check printed for it. The figures are the numbers that the pattern captures.
proc partition_figures {name pattern} {
  if {![info exists ::env(CHECK_LANE_REPORT)] || $::env(CHECK_LANE_REPORT) eq ""} {
    error "the level holds instances of $name, so CHECK_LANE_REPORT must name the report of its own check"
  }
  set path $::env(CHECK_LANE_REPORT)
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read the partition report $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set match [regexp -line -inline "^level $name: $pattern" $text]
  if {[llength $match] == 0} {
    error "$path has no line 'level $name: ...' with the figures of $name"
  }
  return [lrange $match 1 end]
}

proc percent {part whole} {
  expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}
}

# Name of the level in the reports: CHECK_LEVEL, else the design's own name,
# which both tops share
proc level_name {block} {
  if {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) ne ""} {
    return $::env(CHECK_LEVEL)
  }
  return [$block getName]
}
