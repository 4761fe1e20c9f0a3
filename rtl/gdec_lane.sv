// Decode lane: one slice at a time, from header to the last point.
module gdec_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Slice input from the distributor
  input  logic        slice_valid,
  output logic        slice_ready,
  input  logic [1:0]  slice_kind,
  input  logic [63:0] slice_data,
  input  logic [2:0]  slice_tag,

  // Points to the merger
  output logic        point_valid,
  input  logic        point_ready,
  output logic [63:0] point_data,
  output logic        point_last,
  output logic        point_drop,
  output logic [2:0]  point_tag,

  // Calibration row writes
  input  logic        cal_valid,
  input  logic [6:0]  cal_addr,
  input  logic [23:0] cal_data,

  // Coding tools
  input  logic [2:0]  cfg_profile,

  // Status
  output logic        status_idle,
  output logic        status_done,
  output logic        status_busy,
  output logic        status_bin,
  output logic        status_node,

  // Scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
