// Reset synchronizers, the wake flop, and the block, unit and ring clock gates.
// Every gate enable is a flop on the ungated clock, set one cycle before the
// edge it lets through and reset to 1, so each gate is open while its
// domain's reset is active.
module gdec_clock_reset #(
  parameter int LANES = 4
) (
  input  logic             core_clk,
  input  logic             ring_clk,
  input  logic             core_rst_n,
  input  logic             ring_rst_n,
  input  logic             test_mode,
  input  logic             s_axis_tvalid,

  // Block gate terms
  input  logic             slice_in_flight,
  input  logic             points_pending,
  input  logic             ring_access,
  input  logic             handshake_busy,
  input  logic             status_differs,

  // Unit gate requests
  input  logic             dist_want,
  input  logic             merge_want,
  input  logic             snap_want,
  input  logic [LANES-1:0] lane_want,
  input  logic             ring_want,

  output logic             block_clk,
  output logic             dist_clk,
  output logic             merge_clk,
  output logic             snap_clk,
  output logic             ring_unit_clk,
  output logic [LANES-1:0] lane_enable,
  output logic [LANES-1:0] lane_rst_n,
  output logic             block_rst_n,
  output logic             dist_rst_n,
  output logic             merge_rst_n,
  output logic [LANES-1:0] port_rst_n,

  output logic             ring_rst_sync_n,
  output logic             ring_rst_core_n,
  output logic             core_rst_ring_n,
  output logic             ring_aligned,
  output logic             wake
);

  // Own resets
  logic core_rst_sync_n;
  logic core_rst_held_n;
  logic ring_rst_held_n;

  gdec_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .bypass_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n),
    .held_n    (core_rst_held_n)
  );

  gdec_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .bypass_n  (ring_rst_n),
    .rst_out_n (ring_rst_sync_n),
    .held_n    (ring_rst_held_n)
  );

  // Resets of the other domain
  // Each is taken from the other domain's synchronized reset, so that it
  // asserts as soon as the pin falls but releases only after the other domain
  // has left reset. Taken from the pin, the core would see a ring reset end
  // two ring edges early and could start a handshake with a half still in
  // reset. The synchronizer asserts asynchronously, but the crossing flops it
  // clears have synchronous resets, so two more flops make the assertion
  // synchronous too. They reset to inactive under their own domain's reset, so
  // that after it they show the other domain's real state.
  logic ring_rst_core_async_n;
  logic ring_rst_core_stage_n;
  logic core_rst_ring_async_n;
  logic core_rst_ring_stage_n;

  gdec_reset_sync u_ring_reset_core_sync (
    .clk       (core_clk),
    .rst_in_n  (ring_rst_held_n),
    .test_mode (test_mode),
    .bypass_n  (ring_rst_n),
    .rst_out_n (ring_rst_core_async_n),
    .held_n    ()
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      ring_rst_core_stage_n <= 1'b1;
      ring_rst_core_n       <= 1'b1;
    end else begin
      ring_rst_core_stage_n <= ring_rst_core_async_n;
      ring_rst_core_n       <= ring_rst_core_stage_n;
    end
  end

  gdec_reset_sync u_core_reset_ring_sync (
    .clk       (ring_clk),
    .rst_in_n  (core_rst_held_n),
    .test_mode (test_mode),
    .bypass_n  (core_rst_n),
    .rst_out_n (core_rst_ring_async_n),
    .held_n    ()
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      core_rst_ring_stage_n <= 1'b1;
      core_rst_ring_n       <= 1'b1;
    end else begin
      core_rst_ring_stage_n <= core_rst_ring_async_n;
      core_rst_ring_n       <= core_rst_ring_stage_n;
    end
  end

  // Unit and lane resets
  // A second rank of synchronizers after the core's own gives each unit and
  // each lane its own reset tree with a whole cycle. They share one
  // synchronous input, so all of them release on the same edge.
  gdec_reset_sync u_block_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_held_n),
    .test_mode (test_mode),
    .bypass_n  (core_rst_n),
    .rst_out_n (block_rst_n),
    .held_n    ()
  );

  gdec_reset_sync u_dist_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_held_n),
    .test_mode (test_mode),
    .bypass_n  (core_rst_n),
    .rst_out_n (dist_rst_n),
    .held_n    ()
  );

  gdec_reset_sync u_merge_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_held_n),
    .test_mode (test_mode),
    .bypass_n  (core_rst_n),
    .rst_out_n (merge_rst_n),
    .held_n    ()
  );

  for (genvar j = 0; j < LANES; j++) begin : g_lane_reset
    gdec_reset_sync u_lane_reset_sync (
      .clk       (core_clk),
      .rst_in_n  (core_rst_held_n),
      .test_mode (test_mode),
      .bypass_n  (core_rst_n),
      .rst_out_n (lane_rst_n[j]),
      .held_n    ()
    );

    gdec_reset_sync u_port_reset_sync (
      .clk       (core_clk),
      .rst_in_n  (core_rst_held_n),
      .test_mode (test_mode),
      .bypass_n  (core_rst_n),
      .rst_out_n (port_rst_n[j]),
      .held_n    ()
    );
  end

  // Echo of a core reset
  // The ring can still launch a write in the cycles before it sees a core
  // reset, and a short reset can end before that write reaches the core. After
  // its own reset the core therefore takes no request until the ring's view of
  // the reset has come back through a synchronizer, low and then high again.
  // The echo is also low while the ring itself is in reset.
  logic core_rst_echo_n;
  logic echo_core;
  logic echo_low_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      core_rst_echo_n <= 1'b0;
    end else begin
      core_rst_echo_n <= core_rst_ring_n;
    end
  end

  gdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_echo_sync (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (core_rst_echo_n),
    .q     (echo_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      echo_low_seen <= 1'b0;
      ring_aligned  <= 1'b0;
    end else begin
      echo_low_seen <= echo_low_seen | !echo_core;
      ring_aligned  <= ring_aligned | (echo_low_seen & echo_core);
    end
  end

  // Wake flop
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      wake <= 1'b0;
    end else begin
      wake <= s_axis_tvalid;
    end
  end

  // Core gate enables
  logic block_enable;
  logic dist_enable;
  logic merge_enable;
  logic snap_enable;

  always_ff @(posedge core_clk) begin
    if (!block_rst_n) begin
      block_enable <= 1'b1;
      snap_enable  <= 1'b1;
    end else begin
      block_enable <= wake | slice_in_flight | points_pending | ring_access | handshake_busy | status_differs;
      snap_enable  <= snap_want;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!dist_rst_n) begin
      dist_enable <= 1'b1;
    end else begin
      dist_enable <= wake | dist_want;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!merge_rst_n) begin
      merge_enable <= 1'b1;
    end else begin
      merge_enable <= merge_want;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane_enable
    always_ff @(posedge core_clk) begin
      if (!lane_rst_n[j]) begin
        lane_enable[j] <= 1'b1;
      end else begin
        lane_enable[j] <= lane_want[j];
      end
    end
  end

  // Ring gate enable
  logic ring_enable;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_enable <= 1'b1;
    end else begin
      ring_enable <= ring_want;
    end
  end

  // Gates
  gdec_clock_gate u_gate_block (
    .clk         (core_clk),
    .enable      (block_enable),
    .test_enable (test_mode),
    .gated_clk   (block_clk)
  );

  gdec_clock_gate u_gate_dist (
    .clk         (block_clk),
    .enable      (dist_enable),
    .test_enable (test_mode),
    .gated_clk   (dist_clk)
  );

  gdec_clock_gate u_gate_merge (
    .clk         (block_clk),
    .enable      (merge_enable),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  gdec_clock_gate u_gate_snap (
    .clk         (block_clk),
    .enable      (snap_enable),
    .test_enable (test_mode),
    .gated_clk   (snap_clk)
  );

  gdec_clock_gate u_gate_ring (
    .clk         (ring_clk),
    .enable      (ring_enable),
    .test_enable (test_mode),
    .gated_clk   (ring_unit_clk)
  );

  // Unit gates sit below the block gate
  unit_inside_block: assert property (@(posedge core_clk) disable iff (!block_rst_n)
    (dist_enable | merge_enable | snap_enable | (|lane_enable)) |-> block_enable)
    else $error("%m: a unit gate is open while the block gate is closed");

endmodule
