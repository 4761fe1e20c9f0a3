# Synthesis of one level, flat, at the slow corner
#
# gatesyn tools/synth.tcl top NAME sdc FILE out DIR files {RTL..} [blackbox MODULE] [macro_libs {LIB..}]
#   [defines {NAME=VALUE..}] [gating banks]

set options [dict merge {blackbox {} macro_libs {} defines {} gating none} $argv]
foreach key {top sdc out files} {
  if {![dict exists $options $key]} { error "synth.tcl: missing $key" }
}
set top [dict get $options top]
set out [dict get $options out]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# Libraries
# RVT comes first and sets the units. Macros are read last.
set corner SS
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
foreach lib [dict get $options macro_libs] {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}

# Cells kept out
# Scan flops come in after the floorplan, and DFFHQx4 and DFFLQx4 have no scan
# twin. The smallest drives and the delay cells are barred for congestion.
# The bank gate is the RTL's own gate cell, so it alone stays free.
set bank_gate ICGx2_ASAP7_75t_R
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*}
if {[dict get $options gating] eq "banks"} {
  unset_dont_use $bank_gate
}

# Design
set rtl_options {}
foreach module [dict get $options blackbox] {
  lappend rtl_options -blackbox $module
}
foreach define [dict get $options defines] {
  lappend rtl_options -define $define
}
read_rtl -top $top {*}$rtl_options -ignore_assertions {*}[dict get $options files]

# Registers stay as written so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register-bank gates
# Banks of 8 to 32 flops that share a load enable get a gate of their own.
# Banks whose enable comes straight from a lane input stay on their
# multiplexers: the gate's clock pin sees the clock earlier than a flop's,
# which would take that margin from the input budget (point_ready, cal_valid).
set ungated_banks {
  point_data point_drop point_last point_tag
  u_queue.u_copy_stream.head_index u_queue.u_copy_stream.read_pointer
  cal_write_addr cal_write_data
}
switch [dict get $options gating] {
  banks {
    set_clock_gating -cells $bank_gate -min_bits 8 -max_bits 32 -except $ungated_banks
  }
  none {}
  default { error "synth.tcl: gating is banks or none" }
}

read_sdc -read_dir /opt/signoff [dict get $options sdc]

file mkdir $out
synthesize -stages $out/stages

# Results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
write_netlist $out/synth.v
