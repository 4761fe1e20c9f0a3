// Lane control: slice load, level sequencing, aborts and the point drain.
// A header starts the units and writes the root entry, and each level then
// runs node preparation, bin sequencing and the queue copy until it is empty.
// After the last level the count is checked, and the points go out once the
// end transfer said the slice was good. Any abort waits for the end transfer
// and then sends a single drop.
module gdec_lane_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // Slice transfers from the port registers
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [63:0] in_data,
  input  logic [2:0]  in_tag,
  input  logic        in_valid_next,
  output logic        slice_ready_next,

  // Points to the port registers
  output logic        point_valid,
  output logic [63:0] point_data,
  output logic        point_last,
  output logic        point_drop,
  output logic [2:0]  point_tag,
  input  logic        point_take,
  input  logic        point_port_valid,
  input  logic        point_sent_final,

  input  logic [2:0]  cfg_profile,

  // Status, registered at the ports
  output logic        status_idle_next,
  output logic        status_done_next,
  output logic        status_busy_next,
  output logic        status_bin_next,
  output logic        status_node_next,

  // Gate enables
  output logic        busy,
  output logic        point_wanted,
  output logic        direct_wanted,

  // Arithmetic decoder
  output logic        arith_start,
  output logic [9:0]  arith_length,
  output logic        arith_word_valid,
  input  logic        arith_word_ready,
  output logic [63:0] arith_word_data,
  output logic        arith_req_valid,
  input  logic        arith_req_ready,
  output logic [9:0]  arith_req_ctx,
  output logic        arith_req_bypass,
  output logic [4:0]  arith_req_count,
  input  logic        arith_bin_valid,
  input  logic        arith_bin_value,
  input  logic        arith_overread,
  input  logic        arith_busy,
  input  logic        arith_bin_pulse,

  // Context unit
  output logic        ctx_start,
  output logic        prep_valid,
  input  logic        prep_ready,
  output logic [53:0] prep_corner,
  output logic [4:0]  prep_level,
  output logic [4:0]  prep_depth,
  input  logic        ctx_valid,
  output logic        ctx_take,
  input  logic [6:0]  ctx_laser,
  input  logic        ctx_zpred,
  input  logic        ctx_last_valid,
  input  logic        ctx_last_x_high,
  input  logic        ctx_last_y_high,
  input  logic        ctx_plane_hit,
  input  logic [2:0]  ctx_planar,
  input  logic [2:0]  ctx_plane,
  input  logic [2:0]  ctx_near,
  output logic        update_valid,
  output logic        update_planar,
  output logic [2:0]  update_flags,
  output logic [2:0]  update_plane,
  output logic [17:0] update_last_x,
  output logic [17:0] update_last_y,

  // Atlas
  output logic        atlas_clear,
  output logic        atlas_fill_valid,
  input  logic        atlas_fill_ready,
  output logic [14:0] atlas_fill_position,
  output logic        atlas_fill_flush,
  input  logic        atlas_fill_busy,
  output logic        atlas_neighbor_start,
  output logic [14:0] atlas_neighbor_position,
  input  logic        atlas_neighbor_done,
  input  logic [5:0]  atlas_neighbor_bits,

  // Node queue
  output logic        queue_init,
  output logic        queue_swap,
  input  logic [9:0]  queue_current_count,
  output logic        queue_write_valid,
  output logic [63:0] queue_write_entry,
  output logic        queue_write_flush,
  input  logic        queue_write_overflow,
  input  logic        prep_stream_valid,
  input  logic [63:0] prep_stream_entry,
  input  logic [8:0]  prep_stream_index,
  output logic        prep_stream_take,
  input  logic        prep_stream_done,
  output logic        fill_restart,
  output logic [8:0]  fill_restart_index,
  input  logic        fill_stream_valid,
  input  logic [63:0] fill_stream_entry,
  output logic        fill_stream_take,
  input  logic        fill_stream_done,
  input  logic        copy_stream_valid,
  input  logic [63:0] copy_stream_entry,
  input  logic [8:0]  copy_stream_index,
  output logic        copy_stream_take,
  input  logic        copy_stream_done,

  // Direct decoder
  output logic        direct_start,
  output logic [53:0] direct_corner,
  output logic [4:0]  direct_count,
  input  logic        direct_req_valid,
  input  logic [4:0]  direct_req_count,
  input  logic        direct_done,
  input  logic [53:0] direct_point
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_WORD = 2'd1;
  localparam logic [1:0] KIND_BAD = 2'd3;

  localparam logic [63:0] ROOT_ENTRY = 64'h4000_0000_0000_0000;

  typedef enum logic [3:0] {
    IDLE,
    START,
    ROOT_WRITE,
    ROOT_FLUSH,
    ROOT_SWAP,
    LEVEL,
    LEVEL_FLUSH,
    LEVEL_CHECK,
    FINAL,
    DRAIN,
    ABORT,
    DROP,
    DROP_SENT,
    DONE
  } state_t;

  state_t state;

  // Slice transfer queue
  // The port's ready is registered, so a word may arrive while the one before
  // it still waits here. Two places take one word every other cycle, which the
  // payload ring does not outrun. The tag stays in its port register, since
  // only a header carries it.
  logic [65:0] in_queue [2];
  logic        in_write;
  logic        in_read;
  logic [1:0]  in_count;
  logic        in_pop;
  logic [1:0]  in_count_next;
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [63:0] head_data;

  assign head_valid = in_count != 2'd0;
  assign head_kind = in_queue[in_read][65:64];
  assign head_data = in_queue[in_read][63:0];
  assign in_count_next = in_count + {1'b0, in_valid} - {1'b0, in_pop};
  assign slice_ready_next = ({1'b0, in_count_next} + {2'd0, in_valid_next}) <= 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_write <= 1'b0;
      in_read <= 1'b0;
      in_count <= 2'd0;
    end else begin
      if (in_valid) begin
        in_write <= ~in_write;
      end
      if (in_pop) begin
        in_read <= ~in_read;
      end
      in_count <= in_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        in_queue[i] <= 66'd0;
      end
    end else if (in_valid) begin
      in_queue[in_write] <= {in_kind, in_data};
    end
  end

  // Slice fields
  logic [2:0] sensor;
  logic [4:0] depth;
  logic [9:0] point_count;
  logic [9:0] length;
  logic [2:0] tag;
  logic [2:0] profile;
  logic [4:0] level;
  logic [4:0] size_log;
  logic [9:0] words;
  logic       end_seen;
  logic       end_bad;

  logic header_now;
  logic slice_start;
  logic word_now;
  logic end_now;
  logic feeding;
  logic discarding;

  assign header_now = head_valid & (head_kind == KIND_HEADER) & (state == IDLE);
  assign end_now = head_valid & head_kind[1];
  assign feeding = (state == ROOT_WRITE) | (state == ROOT_FLUSH) | (state == ROOT_SWAP) | (state == LEVEL)
                 | (state == LEVEL_FLUSH) | (state == LEVEL_CHECK);
  assign discarding = (state == FINAL) | (state == DRAIN) | (state == ABORT) | (state == DROP)
                    | (state == DROP_SENT) | (state == DONE);
  assign word_now = head_valid & (head_kind == KIND_WORD) & ((feeding & arith_word_ready) | discarding);
  assign in_pop = header_now | word_now | end_now;

  assign arith_word_valid = head_valid & (head_kind == KIND_WORD) & feeding;
  assign arith_word_data = head_data;
  // The units start in the cycle after the header, from a register.
  assign slice_start = state == START;
  assign arith_start = slice_start;
  assign arith_length = length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor <= 3'd0;
      depth <= 5'd0;
      point_count <= 10'd0;
      length <= 10'd0;
      tag <= 3'd0;
      profile <= 3'd0;
      words <= 10'd0;
      end_seen <= 1'b0;
      end_bad <= 1'b0;
    end else if (header_now) begin
      sensor <= head_data[63:61];
      depth <= head_data[60:56];
      point_count <= head_data[55:46];
      length <= head_data[45:36];
      tag <= in_tag;
      profile <= cfg_profile;
      words <= 10'd0;
      end_seen <= 1'b0;
      end_bad <= 1'b0;
    end else begin
      if (word_now && words != 10'h3FF) begin
        words <= words + 10'd1;
      end
      if (end_now) begin
        end_seen <= 1'b1;
        end_bad <= (head_kind == KIND_BAD) | (words != length);
      end
    end
  end

  assign size_log = depth - level;

  // Units
  logic run;
  logic slice_clear;
  logic level_start;
  logic level_complete;
  logic seq_idle;
  logic seq_overflow;
  logic seq_node_start;
  logic prep_empty;
  logic copy_idle;
  logic direct_phase;
  logic seq_req_valid;

  assign run = state == LEVEL;
  assign slice_clear = slice_start;
  assign level_start = (state == ROOT_SWAP) | ((state == LEVEL_CHECK) & ~queue_write_overflow);

  // Next node
  logic        next_ready;
  logic [53:0] next_corner;
  logic        next_only;
  logic [5:0]  next_neighbors;
  logic        next_dense;
  logic [7:0]  next_planar_index;
  logic [15:0] next_position_x;
  logic [9:0]  next_terminals;
  logic        next_take;

  // Child records
  logic        record_push;
  logic        record_direct;
  logic        record_only;
  logic [7:0]  record_occupied;
  logic [6:0]  record_laser;
  logic [53:0] record_point;
  logic        record_room;

  logic        prep_atlas_clear;

  gdec_node_prep u_prep (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .clear                   (slice_clear),
    .level_start             (level_start),
    .run                     (run),
    .level                   (level),
    .depth                   (depth),
    .size_log                (size_log),
    .stream_valid            (prep_stream_valid),
    .stream_entry            (prep_stream_entry),
    .stream_index            (prep_stream_index),
    .stream_take             (prep_stream_take),
    .stream_done             (prep_stream_done),
    .fill_restart            (fill_restart),
    .fill_restart_index      (fill_restart_index),
    .fill_valid              (fill_stream_valid),
    .fill_entry              (fill_stream_entry),
    .fill_take               (fill_stream_take),
    .fill_done               (fill_stream_done),
    .atlas_clear             (prep_atlas_clear),
    .atlas_fill_valid        (atlas_fill_valid),
    .atlas_fill_ready        (atlas_fill_ready),
    .atlas_fill_position     (atlas_fill_position),
    .atlas_fill_flush        (atlas_fill_flush),
    .atlas_fill_busy         (atlas_fill_busy),
    .atlas_neighbor_start    (atlas_neighbor_start),
    .atlas_neighbor_position (atlas_neighbor_position),
    .atlas_neighbor_done     (atlas_neighbor_done),
    .atlas_neighbor_bits     (atlas_neighbor_bits),
    .prep_valid              (prep_valid),
    .prep_ready              (prep_ready),
    .prep_corner             (prep_corner),
    .prep_level              (prep_level),
    .prep_depth              (prep_depth),
    .ctx_valid               (ctx_valid),
    .next_ready              (next_ready),
    .next_corner             (next_corner),
    .next_only               (next_only),
    .next_neighbors          (next_neighbors),
    .next_dense              (next_dense),
    .next_planar_index       (next_planar_index),
    .next_position_x         (next_position_x),
    .next_terminals          (next_terminals),
    .next_take               (next_take),
    .empty                   (prep_empty)
  );

  assign atlas_clear = prep_atlas_clear | slice_clear;

  gdec_bin_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (slice_clear),
    .level_start       (level_start),
    .run               (run),
    .profile           (profile),
    .level             (level),
    .size_log          (size_log),
    .req_valid         (seq_req_valid),
    .req_ctx           (arith_req_ctx),
    .req_ready         (arith_req_ready),
    .bin_valid         (arith_bin_valid),
    .bin_value         (arith_bin_value),
    .next_ready        (next_ready),
    .next_corner       (next_corner),
    .next_only         (next_only),
    .next_neighbors    (next_neighbors),
    .next_dense        (next_dense),
    .next_planar_index (next_planar_index),
    .next_position_x   (next_position_x),
    .next_terminals    (next_terminals),
    .next_take         (next_take),
    .ctx_laser         (ctx_laser),
    .ctx_zpred         (ctx_zpred),
    .ctx_last_valid    (ctx_last_valid),
    .ctx_last_x_high   (ctx_last_x_high),
    .ctx_last_y_high   (ctx_last_y_high),
    .ctx_plane_hit     (ctx_plane_hit),
    .ctx_planar        (ctx_planar),
    .ctx_plane         (ctx_plane),
    .ctx_near          (ctx_near),
    .ctx_take          (ctx_take),
    .update_valid      (update_valid),
    .update_planar     (update_planar),
    .update_flags      (update_flags),
    .update_plane      (update_plane),
    .update_last_x     (update_last_x),
    .update_last_y     (update_last_y),
    .direct_start      (direct_start),
    .direct_corner     (direct_corner),
    .direct_done       (direct_done),
    .direct_point      (direct_point),
    .direct_phase      (direct_phase),
    .direct_wanted     (direct_wanted),
    .record_push       (record_push),
    .record_direct     (record_direct),
    .record_only       (record_only),
    .record_occupied   (record_occupied),
    .record_laser      (record_laser),
    .record_point      (record_point),
    .record_room       (record_room),
    .node_start        (seq_node_start),
    .overflow          (seq_overflow),
    .idle              (seq_idle)
  );

  logic        copy_point_valid;
  logic [63:0] copy_point_data;
  logic        copy_point_last;
  logic        copy_write_valid;
  logic [63:0] copy_write_entry;

  gdec_node_copy u_copy (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (slice_clear),
    .run             (run),
    .drain           (state == DRAIN),
    .size_log        (size_log),
    .sensor          (sensor),
    .point_count     (point_count),
    .record_push     (record_push),
    .record_direct   (record_direct),
    .record_only     (record_only),
    .record_occupied (record_occupied),
    .record_laser    (record_laser),
    .record_point    (record_point),
    .record_room     (record_room),
    .stream_valid    (copy_stream_valid),
    .stream_entry    (copy_stream_entry),
    .stream_index    (copy_stream_index),
    .stream_take     (copy_stream_take),
    .stream_done     (copy_stream_done),
    .write_valid     (copy_write_valid),
    .write_entry     (copy_write_entry),
    .point_valid     (copy_point_valid),
    .point_data      (copy_point_data),
    .point_last      (copy_point_last),
    .point_take      (point_take),
    .idle            (copy_idle)
  );

  // Arithmetic decoder requests
  assign arith_req_valid = seq_req_valid | (direct_phase & direct_req_valid & run);
  assign arith_req_bypass = direct_phase & direct_req_valid;
  assign arith_req_count = direct_req_count;

  assign direct_count = size_log;
  assign ctx_start = slice_start;

  // Queue writes: the root entry, then the copy unit
  assign queue_init = slice_start;
  assign queue_write_valid = (state == ROOT_WRITE) | copy_write_valid;
  assign queue_write_entry = (state == ROOT_WRITE) ? ROOT_ENTRY : copy_write_entry;
  assign queue_write_flush = (state == ROOT_FLUSH) | (state == LEVEL_FLUSH);
  assign queue_swap = (state == ROOT_SWAP) | ((state == LEVEL_CHECK) & ~queue_write_overflow);

  // Sequence
  logic abort_now;
  logic drop_offer;

  assign level_complete = seq_idle & prep_empty & copy_idle;
  assign abort_now = seq_overflow | arith_overread | (end_seen & end_bad);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      level <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (header_now) begin
            state <= START;
            level <= 5'd0;
          end
        end
        START: begin
          state <= ROOT_WRITE;
        end
        ROOT_WRITE: begin
          state <= ROOT_FLUSH;
        end
        ROOT_FLUSH: begin
          state <= ROOT_SWAP;
        end
        ROOT_SWAP: begin
          state <= LEVEL;
        end
        LEVEL: begin
          if (abort_now) begin
            state <= ABORT;
          end else if (level_complete) begin
            state <= LEVEL_FLUSH;
          end
        end
        LEVEL_FLUSH: begin
          state <= LEVEL_CHECK;
        end
        LEVEL_CHECK: begin
          if (queue_write_overflow) begin
            state <= ABORT;
          end else if (level + 5'd1 == depth) begin
            state <= FINAL;
          end else begin
            state <= LEVEL;
            level <= level + 5'd1;
          end
        end
        FINAL: begin
          if (queue_current_count != point_count || arith_overread) begin
            state <= ABORT;
          end else if (end_seen && end_bad) begin
            state <= ABORT;
          end else if (end_seen) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (point_sent_final) begin
            state <= DONE;
          end
        end
        ABORT: begin
          if (end_seen) begin
            state <= DROP;
          end
        end
        DROP: begin
          if (drop_offer) begin
            state <= DROP_SENT;
          end
        end
        DROP_SENT: begin
          if (point_sent_final) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Points
  // The drop goes out only into an empty port register, so its take needs no
  // point_ready.
  assign drop_offer = (state == DROP) & ~point_port_valid;
  assign point_valid = drop_offer | copy_point_valid;
  assign point_data = (state == DROP) ? 64'd0 : copy_point_data;
  assign point_last = (state != DROP) & copy_point_last;
  assign point_drop = state == DROP;
  assign point_tag = tag;

  // Status
  logic node_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_start_q <= 1'b0;
    end else begin
      node_start_q <= seq_node_start;
    end
  end

  // A node started in the cycle of the bin that read past the payload does not
  // count, and the decoder shows that bin's overread only a cycle later.
  assign status_idle_next = (state == IDLE) & ~head_valid & ~in_valid;
  assign status_done_next = state == DONE;
  assign status_busy_next = arith_busy & run;
  assign status_bin_next = arith_bin_pulse & run;
  assign status_node_next = node_start_q & ~arith_overread;

  assign busy = (state != IDLE) | head_valid | in_valid;
  assign point_wanted = (state == FINAL) | (state == DRAIN) | (state == ABORT) | (state == DROP) | (state == DROP_SENT);

  // Checks
  header_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    head_valid && head_kind == KIND_HEADER |-> state == IDLE)
    else $error("%m: header while a slice is in the lane");

endmodule
