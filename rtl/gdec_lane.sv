// Decode lane: one slice at a time, from header to the last point.
// Every port is registered here, and every unit sits behind its own clock
// gate whose enable is registered a cycle ahead and is held on during reset.
// The slice and point registers have gates of their own, so only a few port
// registers, the reset register and the gate enables run on the lane clock.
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
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched after placement.
  assign scan_out = 8'd0;

  // Reset
  logic rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rst_n <= 1'b0;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // Slice port
  // The word registers sit behind their own gate, open while slice_ready is
  // high, and take the bus in every such cycle. The tag is kept from the
  // header, the one transfer that carries it.
  logic        in_valid;
  logic [1:0]  in_kind;
  logic [63:0] in_data;
  logic [2:0]  in_tag;
  logic        in_valid_next;
  logic        slice_ready_next;
  logic        slice_enable;
  logic        clk_slice;

  assign in_valid_next = slice_valid & slice_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
      slice_enable <= 1'b1;
      in_valid <= 1'b0;
    end else begin
      slice_ready <= slice_ready_next;
      slice_enable <= slice_ready_next;
      in_valid <= in_valid_next;
    end
  end

  gdec_clock_gate u_gate_slice (
    .clk         (core_clk),
    .enable      (slice_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_slice)
  );

  always_ff @(posedge clk_slice) begin
    if (!rst_n) begin
      in_kind <= 2'd0;
      in_data <= 64'd0;
      in_tag <= 3'd0;
    end else begin
      in_kind <= slice_kind;
      in_data <= slice_data;
      if (slice_valid && slice_kind == 2'd0) begin
        in_tag <= slice_tag;
      end
    end
  end

  // Point port
  // point_ready advances the output register directly, as the handshake
  // needs within one cycle. The merger drives it from a register. The
  // registers are gated outside the drain.
  logic        offer_valid;
  logic [63:0] offer_data;
  logic        offer_last;
  logic        offer_drop;
  logic [2:0]  offer_tag;
  logic        offer_take;
  logic        point_sent_final;
  logic        point_wanted;
  logic        point_enable;
  logic        clk_point;

  // The register takes a new point when it is empty, or when its point goes
  // out this cycle. point_ready arrives late, so it enters last.
  logic offer_into_empty;
  logic offer_behind;

  assign offer_into_empty = offer_valid & ~point_valid;
  assign offer_behind = offer_valid & point_valid;
  assign offer_take = offer_into_empty | (offer_behind & point_ready);

  // The last point's or the drop's transfer reaches the control a cycle later.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      point_sent_final <= 1'b0;
    end else begin
      point_sent_final <= point_valid & point_ready & (point_last | point_drop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      point_enable <= 1'b1;
    end else begin
      point_enable <= point_wanted | point_valid;
    end
  end

  gdec_clock_gate u_gate_point (
    .clk         (core_clk),
    .enable      (point_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_point)
  );

  always_ff @(posedge clk_point) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_data <= 64'd0;
      point_last <= 1'b0;
      point_drop <= 1'b0;
      point_tag <= 3'd0;
    end else if (offer_take) begin
      point_valid <= 1'b1;
      point_data <= offer_data;
      point_last <= offer_last;
      point_drop <= offer_drop;
      point_tag <= offer_tag;
    end else if (point_ready) begin
      point_valid <= 1'b0;
    end
  end

  // Calibration and profile
  logic        cal_write;
  logic [6:0]  cal_write_addr;
  logic [23:0] cal_write_data;
  logic        cal_write_q;
  logic [2:0]  profile;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cal_write <= 1'b0;
      cal_write_addr <= 7'd0;
      cal_write_data <= 24'd0;
      cal_write_q <= 1'b0;
      profile <= 3'd0;
    end else begin
      cal_write <= cal_valid;
      cal_write_q <= cal_write;
      profile <= cfg_profile;
      if (cal_valid) begin
        cal_write_addr <= cal_addr;
        cal_write_data <= cal_data;
      end
    end
  end

  // Status
  logic status_idle_next;
  logic status_done_next;
  logic status_busy_next;
  logic status_bin_next;
  logic status_node_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_idle <= 1'b1;
      status_done <= 1'b0;
      status_busy <= 1'b0;
      status_bin <= 1'b0;
      status_node <= 1'b0;
    end else begin
      status_idle <= status_idle_next;
      status_done <= status_done_next;
      status_busy <= status_busy_next;
      status_bin <= status_bin_next;
      status_node <= status_node_next;
    end
  end

  // Clock gates
  logic ctrl_busy;
  logic direct_wanted;
  logic main_enable_next;
  logic main_enable;
  logic context_enable;
  logic direct_enable;
  logic clk_arith;
  logic clk_ctxunit;
  logic clk_occ;
  logic clk_queue;
  logic clk_direct;
  logic clk_ctrl;

  assign main_enable_next = ctrl_busy | in_valid_next;

  // The context unit also runs for a calibration row, which it writes two
  // cycles after the port register.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      main_enable <= 1'b1;
      context_enable <= 1'b1;
      direct_enable <= 1'b1;
    end else begin
      main_enable <= main_enable_next;
      context_enable <= main_enable_next | cal_valid | cal_write | cal_write_q;
      direct_enable <= direct_wanted;
    end
  end

  gdec_clock_gate u_gate_arith (
    .clk         (core_clk),
    .enable      (main_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_arith)
  );

  gdec_clock_gate u_gate_ctxunit (
    .clk         (core_clk),
    .enable      (context_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_ctxunit)
  );

  gdec_clock_gate u_gate_occ (
    .clk         (core_clk),
    .enable      (main_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_occ)
  );

  gdec_clock_gate u_gate_queue (
    .clk         (core_clk),
    .enable      (main_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_queue)
  );

  gdec_clock_gate u_gate_direct (
    .clk         (core_clk),
    .enable      (direct_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_direct)
  );

  gdec_clock_gate u_gate_ctrl (
    .clk         (core_clk),
    .enable      (main_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_ctrl)
  );

  // Arithmetic decoder
  logic        arith_start;
  logic [9:0]  arith_length;
  logic        arith_word_valid;
  logic        arith_word_ready;
  logic [63:0] arith_word_data;
  logic        arith_req_valid;
  logic        arith_req_ready;
  logic [9:0]  arith_req_ctx;
  logic        arith_req_bypass;
  logic [4:0]  arith_req_count;
  logic        arith_bin_valid;
  logic        arith_bin_value;
  logic        arith_bypass_valid;
  logic [17:0] arith_bypass_value;
  logic        arith_overread;
  logic        arith_busy;
  logic        arith_bin_pulse;

  gdec_arith u_arith (
    .clk          (clk_arith),
    .rst_n        (rst_n),
    .start        (arith_start),
    .length       (arith_length),
    .init_done    (),
    .word_valid   (arith_word_valid),
    .word_ready   (arith_word_ready),
    .word_data    (arith_word_data),
    .req_valid    (arith_req_valid),
    .req_ready    (arith_req_ready),
    .req_ctx      (arith_req_ctx),
    .req_bypass   (arith_req_bypass),
    .req_count    (arith_req_count),
    .bin_valid    (arith_bin_valid),
    .bin_value    (arith_bin_value),
    .bypass_valid (arith_bypass_valid),
    .bypass_value (arith_bypass_value),
    .overread     (arith_overread),
    .busy         (arith_busy),
    .bin_pulse    (arith_bin_pulse)
  );

  // Context unit
  logic        ctx_start;
  logic        prep_valid;
  logic        prep_ready;
  logic [53:0] prep_corner;
  logic [4:0]  prep_level;
  logic [4:0]  prep_depth;
  logic        ctx_valid;
  logic        ctx_take;
  logic [6:0]  ctx_laser;
  logic        ctx_zpred;
  logic        ctx_last_valid;
  logic        ctx_last_x_high;
  logic        ctx_last_y_high;
  logic        ctx_plane_hit;
  logic [2:0]  ctx_planar;
  logic [2:0]  ctx_plane;
  logic [2:0]  ctx_near;
  logic        update_valid;
  logic        update_planar;
  logic [2:0]  update_flags;
  logic [2:0]  update_plane;
  logic [17:0] update_last_x;
  logic [17:0] update_last_y;

  gdec_ctxunit u_ctxunit (
    .clk             (clk_ctxunit),
    .rst_n           (rst_n),
    .start           (ctx_start),
    .clear_done      (),
    .cal_valid       (cal_write),
    .cal_addr        (cal_write_addr),
    .cal_data        (cal_write_data),
    .prep_valid      (prep_valid),
    .prep_ready      (prep_ready),
    .prep_corner     (prep_corner),
    .prep_level      (prep_level),
    .prep_depth      (prep_depth),
    .ctx_valid       (ctx_valid),
    .ctx_take        (ctx_take),
    .ctx_laser       (ctx_laser),
    .ctx_zpred       (ctx_zpred),
    .ctx_last_valid  (ctx_last_valid),
    .ctx_last_x_high (ctx_last_x_high),
    .ctx_last_y_high (ctx_last_y_high),
    .ctx_plane_hit   (ctx_plane_hit),
    .ctx_planar      (ctx_planar),
    .ctx_plane       (ctx_plane),
    .ctx_near        (ctx_near),
    .update_valid    (update_valid),
    .update_planar   (update_planar),
    .update_flags    (update_flags),
    .update_plane    (update_plane),
    .update_last_x   (update_last_x),
    .update_last_y   (update_last_y)
  );

  // Atlas
  logic        atlas_clear;
  logic        atlas_fill_valid;
  logic        atlas_fill_ready;
  logic [14:0] atlas_fill_position;
  logic        atlas_fill_flush;
  logic        atlas_fill_busy;
  logic        atlas_neighbor_start;
  logic [14:0] atlas_neighbor_position;
  logic        atlas_neighbor_done;
  logic [5:0]  atlas_neighbor_bits;

  gdec_occ u_occ (
    .clk               (clk_occ),
    .rst_n             (rst_n),
    .clear             (atlas_clear),
    .fill_valid        (atlas_fill_valid),
    .fill_ready        (atlas_fill_ready),
    .fill_position     (atlas_fill_position),
    .fill_flush        (atlas_fill_flush),
    .fill_busy         (atlas_fill_busy),
    .neighbor_start    (atlas_neighbor_start),
    .neighbor_position (atlas_neighbor_position),
    .neighbor_done     (atlas_neighbor_done),
    .neighbor_bits     (atlas_neighbor_bits)
  );

  // Node queue
  logic        queue_init;
  logic        queue_swap;
  logic [9:0]  queue_current_count;
  logic        queue_write_valid;
  logic [63:0] queue_write_entry;
  logic        queue_write_flush;
  logic        queue_write_overflow;
  logic        prep_stream_valid;
  logic [63:0] prep_stream_entry;
  logic [8:0]  prep_stream_index;
  logic        prep_stream_take;
  logic        prep_stream_done;
  logic        fill_restart;
  logic [8:0]  fill_restart_index;
  logic        fill_stream_valid;
  logic [63:0] fill_stream_entry;
  logic        fill_stream_take;
  logic        fill_stream_done;
  logic        copy_stream_valid;
  logic [63:0] copy_stream_entry;
  logic [8:0]  copy_stream_index;
  logic        copy_stream_take;
  logic        copy_stream_done;

  gdec_queue u_queue (
    .clk                (clk_queue),
    .rst_n              (rst_n),
    .init               (queue_init),
    .swap               (queue_swap),
    .current_count      (queue_current_count),
    .write_valid        (queue_write_valid),
    .write_entry        (queue_write_entry),
    .write_flush        (queue_write_flush),
    .write_overflow     (queue_write_overflow),
    .prep_valid         (prep_stream_valid),
    .prep_entry         (prep_stream_entry),
    .prep_index         (prep_stream_index),
    .prep_take          (prep_stream_take),
    .prep_done          (prep_stream_done),
    .fill_restart       (fill_restart),
    .fill_restart_index (fill_restart_index),
    .fill_valid         (fill_stream_valid),
    .fill_entry         (fill_stream_entry),
    .fill_take          (fill_stream_take),
    .fill_done          (fill_stream_done),
    .copy_valid         (copy_stream_valid),
    .copy_entry         (copy_stream_entry),
    .copy_index         (copy_stream_index),
    .copy_take          (copy_stream_take),
    .copy_done          (copy_stream_done)
  );

  // Direct decoder
  logic        direct_start;
  logic [53:0] direct_corner;
  logic [4:0]  direct_count;
  logic        direct_req_valid;
  logic [4:0]  direct_req_count;
  logic        direct_done;
  logic [53:0] direct_point;

  gdec_direct u_direct (
    .clk          (clk_direct),
    .rst_n        (rst_n),
    .start        (direct_start),
    .start_corner (direct_corner),
    .start_count  (direct_count),
    .req_valid    (direct_req_valid),
    .req_count    (direct_req_count),
    .req_ready    (arith_req_ready),
    .bypass_valid (arith_bypass_valid),
    .bypass_value (arith_bypass_value),
    .done         (direct_done),
    .point        (direct_point)
  );

  // Control
  gdec_lane_ctrl u_ctrl (
    .clk                     (clk_ctrl),
    .rst_n                   (rst_n),
    .in_valid                (in_valid),
    .in_kind                 (in_kind),
    .in_data                 (in_data),
    .in_tag                  (in_tag),
    .in_valid_next           (in_valid_next),
    .slice_ready_next        (slice_ready_next),
    .point_valid             (offer_valid),
    .point_data              (offer_data),
    .point_last              (offer_last),
    .point_drop              (offer_drop),
    .point_tag               (offer_tag),
    .point_take              (offer_take),
    .point_port_valid        (point_valid),
    .point_sent_final        (point_sent_final),
    .cfg_profile             (profile),
    .status_idle_next        (status_idle_next),
    .status_done_next        (status_done_next),
    .status_busy_next        (status_busy_next),
    .status_bin_next         (status_bin_next),
    .status_node_next        (status_node_next),
    .busy                    (ctrl_busy),
    .point_wanted            (point_wanted),
    .direct_wanted           (direct_wanted),
    .arith_start             (arith_start),
    .arith_length            (arith_length),
    .arith_word_valid        (arith_word_valid),
    .arith_word_ready        (arith_word_ready),
    .arith_word_data         (arith_word_data),
    .arith_req_valid         (arith_req_valid),
    .arith_req_ready         (arith_req_ready),
    .arith_req_ctx           (arith_req_ctx),
    .arith_req_bypass        (arith_req_bypass),
    .arith_req_count         (arith_req_count),
    .arith_bin_valid         (arith_bin_valid),
    .arith_bin_value         (arith_bin_value),
    .arith_overread          (arith_overread),
    .arith_busy              (arith_busy),
    .arith_bin_pulse         (arith_bin_pulse),
    .ctx_start               (ctx_start),
    .prep_valid              (prep_valid),
    .prep_ready              (prep_ready),
    .prep_corner             (prep_corner),
    .prep_level              (prep_level),
    .prep_depth              (prep_depth),
    .ctx_valid               (ctx_valid),
    .ctx_take                (ctx_take),
    .ctx_laser               (ctx_laser),
    .ctx_zpred               (ctx_zpred),
    .ctx_last_valid          (ctx_last_valid),
    .ctx_last_x_high         (ctx_last_x_high),
    .ctx_last_y_high         (ctx_last_y_high),
    .ctx_plane_hit           (ctx_plane_hit),
    .ctx_planar              (ctx_planar),
    .ctx_plane               (ctx_plane),
    .ctx_near                (ctx_near),
    .update_valid            (update_valid),
    .update_planar           (update_planar),
    .update_flags            (update_flags),
    .update_plane            (update_plane),
    .update_last_x           (update_last_x),
    .update_last_y           (update_last_y),
    .atlas_clear             (atlas_clear),
    .atlas_fill_valid        (atlas_fill_valid),
    .atlas_fill_ready        (atlas_fill_ready),
    .atlas_fill_position     (atlas_fill_position),
    .atlas_fill_flush        (atlas_fill_flush),
    .atlas_fill_busy         (atlas_fill_busy),
    .atlas_neighbor_start    (atlas_neighbor_start),
    .atlas_neighbor_position (atlas_neighbor_position),
    .atlas_neighbor_done     (atlas_neighbor_done),
    .atlas_neighbor_bits     (atlas_neighbor_bits),
    .queue_init              (queue_init),
    .queue_swap              (queue_swap),
    .queue_current_count     (queue_current_count),
    .queue_write_valid       (queue_write_valid),
    .queue_write_entry       (queue_write_entry),
    .queue_write_flush       (queue_write_flush),
    .queue_write_overflow    (queue_write_overflow),
    .prep_stream_valid       (prep_stream_valid),
    .prep_stream_entry       (prep_stream_entry),
    .prep_stream_index       (prep_stream_index),
    .prep_stream_take        (prep_stream_take),
    .prep_stream_done        (prep_stream_done),
    .fill_restart            (fill_restart),
    .fill_restart_index      (fill_restart_index),
    .fill_stream_valid       (fill_stream_valid),
    .fill_stream_entry       (fill_stream_entry),
    .fill_stream_take        (fill_stream_take),
    .fill_stream_done        (fill_stream_done),
    .copy_stream_valid       (copy_stream_valid),
    .copy_stream_entry       (copy_stream_entry),
    .copy_stream_index       (copy_stream_index),
    .copy_stream_take        (copy_stream_take),
    .copy_stream_done        (copy_stream_done),
    .direct_start            (direct_start),
    .direct_corner           (direct_corner),
    .direct_count            (direct_count),
    .direct_req_valid        (direct_req_valid),
    .direct_req_count        (direct_req_count),
    .direct_done             (direct_done),
    .direct_point            (direct_point)
  );

endmodule
