# Global placement, timed at the slow corner

source flow/common.tcl
source [level_script place]
open_stage 6_grid

global_placement -timing_driven -routability_driven -density $place_density

save_stage 7_global_place
