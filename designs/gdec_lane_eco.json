{
  "top": "gdec_lane",
  "files": [
    "build/eco/rtl/lib/gdec_clock_gate.sv",
    "build/eco/rtl/lib/gdec_reset_sync.sv",
    "build/eco/rtl/lib/gdec_sram_128x64.sv",
    "build/eco/rtl/lib/gdec_sram_256x128.sv",
    "build/eco/rtl/lib/gdec_sram_256x64.sv",
    "build/eco/rtl/lib/gdec_sync.sv",
    "build/eco/rtl/lane/gdec_arith.sv",
    "build/eco/rtl/lane/gdec_bin_seq.sv",
    "build/eco/rtl/lane/gdec_bin_step.sv",
    "build/eco/rtl/lane/gdec_ctxunit.sv",
    "build/eco/rtl/lane/gdec_ctxunit_scale.sv",
    "build/eco/rtl/lane/gdec_direct.sv",
    "build/eco/rtl/lane/gdec_lane_ctrl.sv",
    "build/eco/rtl/lane/gdec_laser_search.sv",
    "build/eco/rtl/lane/gdec_node_copy.sv",
    "build/eco/rtl/lane/gdec_node_prep.sv",
    "build/eco/rtl/lane/gdec_occ.sv",
    "build/eco/rtl/lane/gdec_queue.sv",
    "build/eco/rtl/lane/gdec_queue_stream.sv",
    "build/eco/rtl/gdec_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gdec_tb",
    "files": [
      "build/eco/rtl/top/gdec_clock_reset.sv",
      "build/eco/rtl/top/gdec_core_regs.sv",
      "build/eco/rtl/top/gdec_counter.sv",
      "build/eco/rtl/top/gdec_distributor.sv",
      "build/eco/rtl/top/gdec_lane_tracker.sv",
      "build/eco/rtl/top/gdec_merger.sv",
      "build/eco/rtl/top/gdec_ring_node.sv",
      "build/eco/rtl/top/gdec_skid_buffer.sv",
      "build/eco/rtl/top/gdec_status_receiver.sv",
      "build/eco/rtl/top/gdec_status_sender.sv",
      "build/eco/rtl/top/gdec_write_receiver.sv",
      "build/eco/rtl/top/gdec_write_sender.sv",
      "build/eco/rtl/gdec.sv",
      "tb/gdec_tb_pkg.sv",
      "tb/gdec_tb_stream.sv",
      "tb/gdec_tb_ring.sv",
      "tb/gdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=sustained",
      "+test=one_lane",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_core +seed=2",
      "+test=reset_ring",
      "+test=reset_ring +seed=2",
      "+test=malformed",
      "+test=ring",
      "+test=profiles",
      "+test=shapes",
      "+test=lanes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/gdec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gdec_lane.func.sdc",
      "constraints/gdec_lane.shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
