# The route and ECO verdicts on a small layout of tests/cases/route_checks

source flow/route_checks.tcl

proc case_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name must be set"
  }
  return $::env($name)
}

set platform $::env(FLOW_HOME)/platforms/asap7
set out [case_input CASE_OUT]
file mkdir $out

# With constraints the case is judged as an ECO stage, slack included
set constrained [expr {[info exists ::env(CASE_SDC)] && $::env(CASE_SDC) ne ""}]
if {$constrained} {
  define_corners slow fast
  foreach {corner scene} {SS slow FF fast} {
    read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
    read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  }
}
foreach lef [case_input CASE_LEFS] {
  read_lef $lef
}
read_def [case_input CASE_DEF]

set antennas [check_antennas -report_file $out/antenna.rpt]
set wiring_faults [check_wiring]
set items [router_faults [case_input CASE_DRC] $out/antenna.rpt $antennas $wiring_faults]

if {$constrained} {
  read_sdc $::env(CASE_SDC)
  set design [[ord::get_db_block] getName]
  lappend items {*}[slack_faults ${design}_routed [routed_slacks] [case_input CASE_PENDING]]
}
route_verdict Case $items
