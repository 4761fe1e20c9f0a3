# Placed layout as DEF, for the early sign-off checks

source flow/common.tcl
read_db $results/9_detail_place.odb
write_def $results/placed.def
