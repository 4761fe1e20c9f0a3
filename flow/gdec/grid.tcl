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

save_stage 6_grid
