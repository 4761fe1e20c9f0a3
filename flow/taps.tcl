# Well taps and end caps

source flow/common.tcl
open_stage 4_pins

# Taps every 25 um keep every cell within the kit's 30 um of one. Rows stop
# one micron short of each macro, and row pieces under 8 um are dropped.
setting macro_halo_x 1.08
setting macro_halo_y 0.54
setting row_min_width 8.0
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y \
  -row_min_width $row_min_width

save_stage 5_taps
