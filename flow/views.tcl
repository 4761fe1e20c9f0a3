# Hand-off views of a level from its final database

source flow/common.tcl
set views $::env(FLOW_VIEWS)
set stage $::env(FLOW_VIEWS_STAGE)
file mkdir $views/work

read_db $results/$stage.odb
set block [ord::get_db_block]

# DEF, which the GDS is streamed from
write_def $views/work/$design.def

# Netlists, with fill, taps and supplies for layout checks and without them
# for simulation and timing
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] { expr {[$term getSigType] ni {POWER GROUND}} }]
    if {1 ni $signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd $views/$design.physical.v
write_verilog -remove_cells $physical $views/$design.v

# Abstract of the block. The bumps land on the M9 straps, which are the
# supply pins already. The M8 straps under them join the pins as well, so
# that the abstract shows the whole mesh that the chip connects to.
if {$design in $lane_levels} {
  foreach name {VDD VSS} {
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    $bpin setPlacementStatus FIRM
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
          odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# Parasitics from the kit's single set of rules. The timing set-up of the
# layout stages is loaded first, as for the detailed route's extraction,
# because without it the same wires come out cut into other segments.
set clock_tree_built 1
read_timing_views SS
read_timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$design.spef
