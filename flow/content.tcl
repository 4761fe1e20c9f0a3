# The placed lane's content, cells, taps and SRAMs, which the top counts in its utilization

source flow/common.tcl
file mkdir $lane_views
read_db $results/9_detail_place.odb

set content 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set content [expr {$content + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set file [open $lane_views/gdec_lane.content w]
puts $file [format %.1f $content]
close $file
