# Top power grid: rails and M5 to M7 straps over the top's own rows, and an M8
# and M9 mesh under the bumps that lands on the lanes' M7 pins

source flow/common.tcl
open_stage 5_taps

# Bumps stand on a 50 um grid from (25, 25), VDD and VSS alternating. M9 and
# M8 carry a mesh of 2 um straps, the widest the kit allows, with VDD and VSS
# alternating every 5 um. The pitch divides the bump pitch, so the same
# pattern lies under every bump, and each 16 um bump pad covers two straps of
# its own net. Pairs of 1.6 um straps under the bump columns alone dropped
# 3.8% at the lanes, against the 1.9% that the top may drop. The offsets count
# from the core's corner to the middle of the first strap.
setting bump_pitch 50.0
setting bump_offset 25.0
setting mesh_width 2.0
setting mesh_pitch 10.0

set core [[ord::get_db_block] getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set first [expr {$bump_offset - $mesh_pitch / 4}]
set mesh_x [expr {fmod($first - $core_left, $mesh_pitch)}]
set mesh_y [expr {fmod($first - $core_bottom, $mesh_pitch)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the mesh
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_y -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_x -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cuts on V6 and V7 at 78 nm keep the kit's 45 nm spacing, and on V8 at
# 114 nm its wider rule, which the default arrays break.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Lanes, whose M7 straps are their supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells gdec_lane -halo 0
add_pdn_connect -grid lanes -layers {M7 M8} -cut_pitch 0.078

# Merger SRAMs, whose supply stripes run on M4
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64} -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Row ends beside an SRAM
# The SRAMs' pins face west, so where rows run on east of an SRAM, the rails
# there end against its pinless east edge and are fed from their far end
# alone, up to the first M5 strap of each net. In run 011 a clock buffer on
# such a stub beside the derivative's SRAM stack dropped 1.34% of VSS at 1.25
# times full load, against 1.09% anywhere else, so no cell stands between an
# SRAM's east edge and the first strap pair east of it. Where an SRAM stands
# against the core's east edge, as at gdec, there are no such rows.
set core_right [microns [$core xMax]]
setting row_halo 0.54
set straps {}
foreach swire [[[ord::get_db_block] findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      lappend straps [microns [$box xMax]]
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  set east [microns [$box xMax]]
  if {$core_right - $east < 1.0} continue
  set strap_end ""
  foreach x $straps {
    if {$x > $east + 0.54 && ($strap_end eq "" || $x < $strap_end)} {
      set strap_end $x
    }
  }
  if {$strap_end eq ""} {
    error "no VSS strap on M5 east of [$inst getName]"
  }
  # The end caps of those rows stay where the taps stage put them.
  set start $east
  foreach cap [[ord::get_db_block] getInsts] {
    if {![string match TAPCELL* [[$cap getMaster] getName]]} continue
    set cap_box [$cap getBBox]
    if {[microns [$cap_box xMin]] >= $east && [microns [$cap_box xMax]] < $strap_end
        && [$cap_box yMin] >= [$box yMin] && [$cap_box yMax] <= [$box yMax]} {
      set start [expr {max($start, [microns [$cap_box xMax]])}]
    }
  }
  # Rows within the taps stage's halo above and below the SRAM end against it
  # too, among them those in the gap between two stacked SRAMs.
  set bottom [expr {[microns [$box yMin]] - $row_halo}]
  set top [expr {[microns [$box yMax]] + $row_halo}]
  create_blockage -region [list $start $bottom $strap_end $top]
  puts [format "%s: no cells from %.3f um, beside its east edge, to the strap at %.3f um" [$inst getName] $start $strap_end]
}

save_stage 6_grid
