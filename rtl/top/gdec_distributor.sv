// Slice distributor: takes slices from s_axis and hands each to a free lane.
// A header is checked, then waits for the lowest free lane and a free tag, and
// the lane gets the header, up to L payload words at one word a cycle and one
// end transfer that says whether tlast came with exactly the L-th word. A slice
// with a bad header is consumed up to its tlast and counted.
module gdec_distributor #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               wake,

  // Bitstream in
  input  logic [63:0]        s_axis_tdata,
  input  logic               s_axis_tvalid,
  input  logic               s_axis_tlast,
  output logic               s_axis_tready,

  // Control and order
  input  logic               run,
  input  logic [LANES-1:0]   busy,
  input  logic [2:0]         oldest_tag,

  // Slice bus to the lanes
  output logic [LANES-1:0]   slice_valid,
  input  logic [LANES-1:0]   slice_ready,
  output logic [1:0]         slice_kind,
  output logic [63:0]        slice_data,
  output logic [2:0]         slice_tag,

  // Assignment and events
  output logic [LANES-1:0]   assign_lane,
  output logic [3*LANES-1:0] lane_tag,
  output logic               header_drop,
  output logic               slice_taken,
  output logic               want
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_PAYLOAD = 2'd1;
  localparam logic [1:0] KIND_GOOD_END = 2'd2;
  localparam logic [1:0] KIND_BAD_END = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    CHOOSE,
    LEAD,
    HEADER,
    PAYLOAD,
    DISCARD
  } state_t;

  state_t state;

  // Input skid buffer
  logic        head_valid;
  logic        head_pop;
  logic [64:0] head_data;
  logic        input_empty;

  gdec_skid_buffer #(
    .WIDTH (65)
  ) u_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .accept    (wake),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tlast, s_axis_tdata}),
    .out_valid (head_valid),
    .out_ready (head_pop),
    .out_data  (head_data),
    .empty     (input_empty)
  );

  logic        head_last;
  logic [63:0] head_word;

  assign head_last = head_data[64];
  assign head_word = head_data[63:0];

  // Slice bus output stage
  // Two entries with a registered ready towards the distributor, so the
  // lane's ready only enables the register that drives the bus.
  logic [LANES-1:0] target;
  logic             push;
  logic             push_ready;
  logic [1:0]       push_kind;
  logic             out_taken;
  logic             out_free;
  logic             stage_empty;

  assign out_taken = |(slice_ready & slice_valid);
  assign out_free  = !(|slice_valid) | out_taken;

  // Header and its checks
  logic [63:0] header;
  logic        header_last;
  logic        depth_ok;
  logic        count_ok;
  logic        length_ok;
  logic        header_ok;
  logic [9:0]  header_length;
  logic [4:0]  head_depth;
  logic [9:0]  head_count;
  logic [9:0]  head_length;

  assign head_depth    = head_word[60:56];
  assign head_count    = head_word[55:46];
  assign head_length   = head_word[45:36];
  assign header_length = header[45:36];
  assign header_ok     = depth_ok & count_ok & length_ok;

  // Lane choice
  logic [LANES-1:0]     free_lane;
  logic [LANES-1:0]     chosen;
  logic [2:0]           current_tag;
  logic [2:0]           next_tag;
  logic [2:0]           tag_distance;
  logic                 tag_free;
  logic                 end_pending;
  logic                 end_good;

  assign free_lane    = ~busy & ~assign_lane;
  assign tag_distance = next_tag - oldest_tag;
  assign tag_free     = tag_distance != 3'd7;

  always_comb begin
    chosen = '0;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (free_lane[j]) begin
        chosen    = '0;
        chosen[j] = 1'b1;
      end
    end
  end

  logic do_start;
  logic do_assign;
  logic do_header;
  logic do_payload;
  logic do_end;

  assign do_start   = (state == IDLE) & run & head_valid;
  assign do_assign  = (state == CHOOSE) & (|free_lane) & tag_free & !end_pending;
  assign do_header  = (state == HEADER) & push_ready;
  assign do_end     = end_pending & push_ready & (state != HEADER) & (state != PAYLOAD);

  // Payload words beyond the L-th are dropped here without waiting for a lane
  logic [9:0] remaining;
  logic       remaining_zero;
  logic       remaining_one;

  assign do_payload = (state == PAYLOAD) & head_valid & (remaining_zero | push_ready);

  assign head_pop = do_start | do_payload | ((state == DISCARD) & head_valid);

  // Sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (do_start) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (header_ok) begin
            state <= CHOOSE;
          end else if (header_last) begin
            state <= IDLE;
          end else begin
            state <= DISCARD;
          end
        end
        CHOOSE: begin
          if (do_assign) begin
            state <= LEAD;
          end
        end
        LEAD: begin
          state <= HEADER;
        end
        HEADER: begin
          if (do_header && header_last) begin
            state <= IDLE;
          end else if (do_header) begin
            state <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (do_payload && head_last) begin
            state <= IDLE;
          end
        end
        DISCARD: begin
          if (head_valid && head_last) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Header capture and checks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header      <= '0;
      header_last <= 1'b0;
      depth_ok    <= 1'b0;
      count_ok    <= 1'b0;
      length_ok   <= 1'b0;
    end else if (do_start) begin
      header      <= head_word;
      header_last <= head_last;
      depth_ok    <= (head_depth != 5'd0) & (head_depth <= 5'd18);
      count_ok    <= (head_count != 10'd0) & (head_count <= 10'd512);
      length_ok   <= head_length != 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_drop <= 1'b0;
    end else begin
      header_drop <= (state == CHECK) & !header_ok;
    end
  end

  // Assignment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_lane <= '0;
      target      <= '0;
      current_tag <= 3'd0;
      next_tag    <= 3'd0;
    end else begin
      assign_lane <= do_assign ? chosen : '0;
      if (do_assign) begin
        target      <= chosen;
        current_tag <= next_tag;
        next_tag    <= next_tag + 3'd1;
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_tag
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_tag[3*j+2:3*j] <= 3'd0;
      end else if (do_assign && chosen[j]) begin
        lane_tag[3*j+2:3*j] <= next_tag;
      end
    end
  end

  // Length tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining      <= '0;
      remaining_zero <= 1'b1;
      remaining_one  <= 1'b0;
    end else if (do_header) begin
      remaining      <= header_length;
      remaining_zero <= 1'b0;
      remaining_one  <= header_length == 10'd1;
    end else if (do_payload && !remaining_zero) begin
      remaining      <= remaining - 10'd1;
      remaining_zero <= remaining_one;
      remaining_one  <= remaining == 10'd2;
    end
  end

  // End transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
      end_good    <= 1'b0;
    end else if (do_header && header_last) begin
      end_pending <= 1'b1;
      end_good    <= 1'b0;
    end else if (do_payload && head_last) begin
      end_pending <= 1'b1;
      end_good    <= remaining_one;
    end else if (do_end) begin
      end_pending <= 1'b0;
    end
  end

  // Transfers into the output stage
  logic load_word;

  assign load_word = do_payload & !remaining_zero;
  assign push      = do_header | load_word | do_end;

  always_comb begin
    if (do_header) begin
      push_kind = KIND_HEADER;
    end else if (load_word) begin
      push_kind = KIND_PAYLOAD;
    end else if (end_good) begin
      push_kind = KIND_GOOD_END;
    end else begin
      push_kind = KIND_BAD_END;
    end
  end

  // Output stage
  logic [LANES-1:0] spare_target;
  logic [1:0]       spare_kind;
  logic [63:0]      spare_data;
  logic [2:0]       spare_tag;
  logic             spare_valid;
  logic             spare_valid_next;
  logic [63:0]      push_data;

  assign push_data   = (state == HEADER) ? header : head_word;
  assign stage_empty = !(|slice_valid) & !spare_valid;

  always_comb begin
    spare_valid_next = spare_valid;
    if (out_free) begin
      spare_valid_next = 1'b0;
    end else if (push) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      push_ready  <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      push_ready  <= !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_target <= '0;
      spare_kind   <= KIND_HEADER;
      spare_data   <= '0;
      spare_tag    <= 3'd0;
    end else if (push && (|slice_valid)) begin
      spare_target <= target;
      spare_kind   <= push_kind;
      spare_data   <= push_data;
      spare_tag    <= current_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else if (out_free && spare_valid) begin
      slice_valid <= spare_target;
    end else if (out_free && push) begin
      slice_valid <= target;
    end else if (out_free) begin
      slice_valid <= '0;
    end
  end

  // The bus word loads whenever the register is free, valid or not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_kind <= KIND_HEADER;
      slice_data <= '0;
      slice_tag  <= 3'd0;
    end else if (out_free) begin
      slice_kind <= spare_valid ? spare_kind : push_kind;
      slice_data <= spare_valid ? spare_data : push_data;
      slice_tag  <= spare_valid ? spare_tag : current_tag;
    end
  end

  // Status and clock request
  assign slice_taken = (state != IDLE) | end_pending | !stage_empty;
  assign want        = slice_taken | !input_empty | s_axis_tready | header_drop | (|assign_lane);

  // Checks
  one_lane_at_a_time: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(slice_valid))
    else $error("%m: slice bus driven to two lanes");

  end_before_next_slice: assert property (@(posedge clk) disable iff (!rst_n)
    ((state == HEADER) | (state == PAYLOAD)) |-> !end_pending)
    else $error("%m: end transfer still pending when the next slice starts");

  assign_free_lane: assert property (@(posedge clk) disable iff (!rst_n) !(|(assign_lane & busy)))
    else $error("%m: slice assigned to a busy lane");

endmodule
