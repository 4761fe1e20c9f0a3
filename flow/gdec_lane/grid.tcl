# Lane power grid: rails, M5 and M6 straps, and M7 straps that are the supply pins

source flow/common.tcl
open_stage 5_taps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name lane -voltage_domains CORE -pins M7
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
# The lane may drop only 0.5% of the supply. The single cuts from the rails
# up to M5 and the M6 straps between M7 pins are most of it, so M5 straps
# stand every 2.7 um and the M7 pins every 5.4 um, twice as dense as the
# top's straps.
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The top's M8 mesh lands on these straps, which run the full height of the lane.
add_pdn_stripe -grid lane -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}
# Cuts between M6 and M7 at 78 nm keep the 45 nm spacing of the kit's rules,
# which the default via arrays break.
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# SRAMs, whose supply stripes run on M4 across the whole macro
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_stage 6_grid
