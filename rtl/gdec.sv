// Octree geometry decoder top: distributor, lanes, merger and register ring.

// Lane count and module name: three lanes under the name gdec in the released
// block. The four-lane derivative's design file defines GDEC_LANES=4 and
// GDEC_X4, so that its netlist and views carry a name of their own. Each name
// is spelled out, because sign-off finds the top module by its name in the
// source.
`ifndef GDEC_LANES
`define GDEC_LANES 3
`endif

`ifdef GDEC_X4
module gdec_x4 #(
`else
module gdec #(
`endif
  parameter int LANES = `GDEC_LANES,
  parameter logic [5:0] RING_ID = 6'h21,
  localparam int SCAN_CHAINS = 8 * LANES + 5
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Compressed geometry in
  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  // Points out
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,

  // Register ring
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,

  // Scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAINS = 5;

  // Clocks and resets
  logic             block_clk;
  logic             dist_clk;
  logic             merge_clk;
  logic             snap_clk;
  logic             ring_unit_clk;
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_rst_n;
  logic             block_rst_n;
  logic             dist_rst_n;
  logic             merge_rst_n;
  logic [LANES-1:0] port_rst_n;
  logic             ring_rst_sync_n;
  logic             ring_rst_core_n;
  logic             core_rst_ring_n;
  logic             ring_aligned;
  logic             wake;

  logic             slice_in_flight;
  logic             points_pending;
  logic             ring_access;
  logic             handshake_busy;
  logic             status_differs;
  logic             dist_want;
  logic             merge_want;
  logic             snap_want;
  logic [LANES-1:0] lane_want;
  logic             ring_want;

  gdec_clock_reset #(
    .LANES (LANES)
  ) u_clock_reset (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .s_axis_tvalid   (s_axis_tvalid),
    .slice_in_flight (slice_in_flight),
    .points_pending  (points_pending),
    .ring_access     (ring_access),
    .handshake_busy  (handshake_busy),
    .status_differs  (status_differs),
    .dist_want       (dist_want),
    .merge_want      (merge_want),
    .snap_want       (snap_want),
    .lane_want       (lane_want),
    .ring_want       (ring_want),
    .block_clk       (block_clk),
    .dist_clk        (dist_clk),
    .merge_clk       (merge_clk),
    .snap_clk        (snap_clk),
    .ring_unit_clk   (ring_unit_clk),
    .lane_enable     (lane_enable),
    .lane_rst_n      (lane_rst_n),
    .block_rst_n     (block_rst_n),
    .dist_rst_n      (dist_rst_n),
    .merge_rst_n     (merge_rst_n),
    .port_rst_n      (port_rst_n),
    .ring_rst_sync_n (ring_rst_sync_n),
    .ring_rst_core_n (ring_rst_core_n),
    .core_rst_ring_n (core_rst_ring_n),
    .ring_aligned    (ring_aligned),
    .wake            (wake)
  );

  // Lane ports
  logic [LANES-1:0]    slice_valid;
  logic [LANES-1:0]    slice_ready;
  logic [1:0]          slice_kind;
  logic [63:0]         slice_data;
  logic [2:0]          slice_tag;
  logic [LANES-1:0]    point_valid;
  logic [LANES-1:0]    point_ready;
  logic [64*LANES-1:0] point_data;
  logic [LANES-1:0]    point_last;
  logic [LANES-1:0]    point_drop;
  logic [3*LANES-1:0]  point_tag;
  logic                cal_valid;
  logic [6:0]          cal_addr;
  logic [23:0]         cal_data;
  logic [2:0]          profile;
  logic [LANES-1:0]    status_idle;
  logic [LANES-1:0]    status_done;
  logic [LANES-1:0]    status_busy;
  logic [LANES-1:0]    status_bin;
  logic [LANES-1:0]    status_node;
  logic [8*LANES-1:0]  lane_scan_out;

  // Slice distributor
  logic               stream_ready;
  logic               run;
  logic [LANES-1:0]   busy;
  logic [2:0]         oldest_tag;
  logic [LANES-1:0]   assign_lane;
  logic [3*LANES-1:0] lane_tag;
  logic               header_drop;
  logic               slice_taken;

  gdec_distributor #(
    .LANES (LANES)
  ) u_distributor (
    .clk           (dist_clk),
    .rst_n         (dist_rst_n),
    .wake          (wake),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (stream_ready),
    .run           (run),
    .busy          (busy),
    .oldest_tag    (oldest_tag),
    .slice_valid   (slice_valid),
    .slice_ready   (slice_ready),
    .slice_kind    (slice_kind),
    .slice_data    (slice_data),
    .slice_tag     (slice_tag),
    .assign_lane   (assign_lane),
    .lane_tag      (lane_tag),
    .header_drop   (header_drop),
    .slice_taken   (slice_taken),
    .want          (dist_want)
  );

  // The stream ports drop as soon as their unit's synchronized reset asserts,
  // since their flops clear only at the next clock edge. That reset stays low
  // until it has been released through its synchronizer, by when the flops
  // have cleared, so a pulse that holds no clock edge lets no stale value out.
  // The path from the reset pin is bounded with the resets.
  assign s_axis_tready = stream_ready & dist_rst_n;

  // Lane status
  logic [2:0] busy_sum;
  logic [2:0] bin_sum;
  logic [2:0] node_sum;
  logic       tracker_active;

  gdec_lane_tracker #(
    .LANES (LANES)
  ) u_lane_tracker (
    .clk         (block_clk),
    .rst_n       (block_rst_n),
    .assign_lane (assign_lane),
    .status_done (status_done),
    .status_busy (status_busy),
    .status_bin  (status_bin),
    .status_node (status_node),
    .busy        (busy),
    .busy_sum    (busy_sum),
    .bin_sum     (bin_sum),
    .node_sum    (node_sum),
    .active      (tracker_active)
  );

  // Point merger
  logic        points_valid;
  logic        lane_drop;
  logic        slice_sent;
  logic        merger_empty;

  gdec_merger #(
    .LANES (LANES)
  ) u_merger (
    .clk         (merge_clk),
    .rst_n       (merge_rst_n),
    .port_rst_n  (port_rst_n),
    .test_mode   (test_mode),
    .lane_enable (lane_enable),
    .point_valid (point_valid),
    .point_ready (point_ready),
    .point_data  (point_data),
    .point_last  (point_last),
    .point_drop  (point_drop),
    .point_tag   (point_tag),
    .busy        (busy),
    .lane_tag    (lane_tag),
    .expected    (oldest_tag),
    .out_valid   (points_valid),
    .out_data    (m_axis_tdata),
    .out_last    (m_axis_tlast),
    .out_ready   (m_axis_tready),
    .lane_drop   (lane_drop),
    .slice_sent  (slice_sent),
    .empty       (merger_empty),
    .want        (merge_want)
  );

  assign m_axis_tvalid = points_valid & merge_rst_n;

  // Core registers
  logic        apply_valid;
  logic [2:0]  apply_register;
  logic [7:0]  apply_data;
  logic        cal_window;
  logic [29:0] fields;
  logic [31:0] count16;
  logic [95:0] count32;
  logic        changing;

  gdec_core_regs #(
    .LANES (LANES)
  ) u_core_regs (
    .clk            (block_clk),
    .rst_n          (block_rst_n),
    .test_mode      (test_mode),
    .apply_valid    (apply_valid),
    .apply_register (apply_register),
    .apply_data     (apply_data),
    .busy           (busy),
    .slice_taken    (slice_taken),
    .merger_empty   (merger_empty),
    .header_drop    (header_drop),
    .lane_drop      (lane_drop),
    .slice_sent     (slice_sent),
    .busy_sum       (busy_sum),
    .bin_sum        (bin_sum),
    .node_sum       (node_sum),
    .run            (run),
    .profile        (profile),
    .cal_valid      (cal_valid),
    .cal_addr       (cal_addr),
    .cal_data       (cal_data),
    .cal_window     (cal_window),
    .fields         (fields),
    .count16        (count16),
    .count32        (count32),
    .changing       (changing)
  );

  // Write crossing
  logic       write_req;
  logic       write_ack;
  logic [2:0] write_register;
  logic [7:0] write_data;
  logic       receiver_busy;
  logic       launch;
  logic [2:0] launch_register;
  logic [7:0] launch_data;
  logic       sender_busy;

  gdec_write_receiver u_write_receiver (
    .core_clk       (core_clk),
    .clk            (block_clk),
    .rst_n          (block_rst_n),
    .cross_rst_n    (ring_rst_core_n),
    .ring_aligned   (ring_aligned),
    .req            (write_req),
    .register_in    (write_register),
    .data_in        (write_data),
    .ack            (write_ack),
    .apply_valid    (apply_valid),
    .apply_register (apply_register),
    .apply_data     (apply_data),
    .busy           (receiver_busy)
  );

  gdec_write_sender u_write_sender (
    .ring_clk        (ring_clk),
    .clk             (ring_unit_clk),
    .rst_n           (ring_rst_sync_n),
    .cross_rst_n     (core_rst_ring_n),
    .launch          (launch),
    .launch_register (launch_register),
    .launch_data     (launch_data),
    .ack             (write_ack),
    .req             (write_req),
    .register_out    (write_register),
    .data_out        (write_data),
    .busy            (sender_busy)
  );

  // Status crossing
  logic        status_req;
  logic        status_ack;
  logic [29:0] snap_fields;
  logic [31:0] snap_count16;
  logic [95:0] snap_count32;
  logic        status_busy_core;
  logic [29:0] shadow_fields;
  logic [31:0] shadow_count16;
  logic [95:0] shadow_count32;
  logic        shadow_valid;
  logic        hold;
  logic        status_busy_ring;

  gdec_status_sender u_status_sender (
    .core_clk     (core_clk),
    .clk          (block_clk),
    .snap_clk     (snap_clk),
    .rst_n        (block_rst_n),
    .cross_rst_n  (ring_rst_core_n),
    .ring_aligned (ring_aligned),
    .fields       (fields),
    .count16      (count16),
    .count32      (count32),
    .changing     (changing),
    .ack          (status_ack),
    .req          (status_req),
    .snap_fields  (snap_fields),
    .snap_count16 (snap_count16),
    .snap_count32 (snap_count32),
    .snap_want    (snap_want),
    .busy         (status_busy_core),
    .differs      (status_differs)
  );

  gdec_status_receiver u_status_receiver (
    .ring_clk     (ring_clk),
    .clk          (ring_unit_clk),
    .rst_n        (ring_rst_sync_n),
    .cross_rst_n  (core_rst_ring_n),
    .req          (status_req),
    .fields_in    (snap_fields),
    .count16_in   (snap_count16),
    .count32_in   (snap_count32),
    .ack          (status_ack),
    .hold         (hold),
    .fields       (shadow_fields),
    .count16      (shadow_count16),
    .count32      (shadow_count32),
    .shadow_valid (shadow_valid),
    .busy         (status_busy_ring)
  );

  // Register ring node
  logic forward_valid;
  logic node_want;

  gdec_ring_node #(
    .RING_ID (RING_ID)
  ) u_ring_node (
    .ring_clk        (ring_clk),
    .clk             (ring_unit_clk),
    .rst_n           (ring_rst_sync_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (forward_valid),
    .core_ready      (core_rst_ring_n),
    .shadow_valid    (shadow_valid),
    .fields          (shadow_fields),
    .count16         (shadow_count16),
    .count32         (shadow_count32),
    .sender_busy     (sender_busy),
    .launch          (launch),
    .launch_register (launch_register),
    .launch_data     (launch_data),
    .hold            (hold),
    .want            (node_want)
  );

  assign ring_out_valid = forward_valid & ring_rst_sync_n;

  // Gate requests
  assign lane_want       = busy | assign_lane | {LANES{cal_window}};
  assign slice_in_flight = dist_want | (|lane_want) | tracker_active;
  assign points_pending  = merge_want;
  assign ring_access     = receiver_busy | cal_window;
  // The crossing halves must also see the other domain's reset
  assign handshake_busy  = receiver_busy | status_busy_core | !ring_rst_core_n | !ring_aligned;
  assign ring_want       = node_want | sender_busy | status_busy_ring | !core_rst_ring_n;

  // Lanes
  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic lane_clk;

    gdec_clock_gate u_gate_lane (
      .clk         (block_clk),
      .enable      (lane_enable[j]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    gdec_lane u_lane (
      .core_clk    (lane_clk),
      .core_rst_n  (lane_rst_n[j]),
      .slice_valid (slice_valid[j]),
      .slice_ready (slice_ready[j]),
      .slice_kind  (slice_kind),
      .slice_data  (slice_data),
      .slice_tag   (slice_tag),
      .point_valid (point_valid[j]),
      .point_ready (point_ready[j]),
      .point_data  (point_data[64*j+63:64*j]),
      .point_last  (point_last[j]),
      .point_drop  (point_drop[j]),
      .point_tag   (point_tag[3*j+2:3*j]),
      .cal_valid   (cal_valid),
      .cal_addr    (cal_addr),
      .cal_data    (cal_data),
      .cfg_profile (profile),
      .status_idle (status_idle[j]),
      .status_done (status_done[j]),
      .status_busy (status_busy[j]),
      .status_bin  (status_bin[j]),
      .status_node (status_node[j]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[8*j+7:8*j]),
      .scan_out    (lane_scan_out[8*j+7:8*j])
    );

    // Checks
    gate_open_while_busy: assert property (@(posedge core_clk) disable iff (!lane_rst_n[j]) busy[j] |-> lane_enable[j])
      else $error("%m: lane gate closed while the lane holds a slice");

    lead_before_transfer: assert property (@(posedge core_clk) disable iff (!lane_rst_n[j])
      slice_valid[j] |-> (lane_enable[j] && $past(lane_enable[j])))
      else $error("%m: slice transfer without a lead edge on the lane gate");

    calibration_window: assert property (@(posedge core_clk) disable iff (!lane_rst_n[j])
      (cal_valid || $past(cal_valid) || $past(cal_valid, 2) || $past(cal_valid, 3) || $past(cal_valid, 4))
        |-> (lane_enable[j] && $past(lane_enable[j])))
      else $error("%m: lane gate shut around a calibration write");

    idle_when_free: assert property (@(posedge core_clk) disable iff (!lane_rst_n[j])
      (!lane_enable[j] && $past(!lane_enable[j]))
        |-> (status_idle[j] && !status_done[j] && !status_busy[j] && !status_bin[j] && !status_node[j]))
      else $error("%m: lane reports work while its gate is shut");
  end

  // Scan
  // The top's own chains are stitched in the layout. Every output is held at 0
  // in functional mode.
  assign scan_out[8*LANES-1:0] = lane_scan_out & {(8*LANES){scan_en}};
  assign scan_out[8*LANES+TOP_CHAINS-1:8*LANES] = '0;

endmodule
