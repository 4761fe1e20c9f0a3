# Synthesis of one level, flat, at the slow corner
#
# gatesyn tools/synth.tcl top NAME sdc FILE out DIR files {RTL..} [blackbox MODULE] [macro_libs {LIB..}]
#   [defines {NAME=VALUE..}] [gating banks|none]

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
# Banks whose enable comes straight from an input of the level, or at the tops
# from a lane output pin, stay on their multiplexers: the gate's clock pin sees
# the clock earlier than a flop's, which would take that margin from the port
# budget or the lane boundary path. In the lane these load on point_ready and
# cal_valid. At the tops the output stage loads on m_axis_tready, the input
# stage's spare word on s_axis_tvalid, the slice bus on the lanes'
# slice_ready, and the merger's port spare words on the lanes' point_valid.
set ungated_banks {
  gdec_lane {
    point_data point_drop point_last point_tag
    u_queue.u_copy_stream.head_index u_queue.u_copy_stream.read_pointer
    cal_write_addr cal_write_data
  }
  gdec {
    u_merger.u_output.out_data u_merger.u_output.out_valid
    u_merger.g_port*.u_skid.spare_data
    u_distributor.u_input.spare_data
    u_distributor.slice_data u_distributor.slice_kind u_distributor.slice_tag u_distributor.slice_valid
  }
}
dict set ungated_banks gdec_x4 [dict get $ungated_banks gdec]
switch [dict get $options gating] {
  banks {
    set_clock_gating -cells $bank_gate -min_bits 8 -max_bits 32 -except [dict get $ungated_banks $top]
  }
  none {}
  default { error "synth.tcl: gating is banks or none" }
}

read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Synthesis timing of the top's reset bypass
# The reset bypass puts core_rst_n and test_mode into every synchronous reset
# of the top, and so into the enable of every bank gate. This tool applies
# case analysis at the pin alone and takes an input with path exceptions as
# asynchronous, so it infers no gate at all. For synthesis alone both pins are
# timed as core_clk inputs without exceptions, since in functional mode the
# bypass passes the synchronizer's flop. Layout and sign-off keep the
# constraints as written.
if {[dict get $options gating] eq "banks" && $top ne "gdec_lane"} {
  unset_path_exceptions -from [get_ports core_rst_n]
  set_input_delay -clock core_clk -max 0 [get_ports {core_rst_n test_mode}]
}

file mkdir $out
synthesize -stages $out/stages

# Results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
write_netlist $out/synth.v
