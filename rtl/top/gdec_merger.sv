// Point merger: sends the points of every slice on m_axis in slice order.
// The lane that holds the oldest slice streams its points straight out. While
// it is still decoding, a lane that finished a younger slice can copy it into
// the 512-point buffer if that is empty, and a younger drop is noted by its
// tag. Only one lane is served at a time, and a buffered slice is played back
// when it becomes the oldest. Each lane port, the playback FIFO and the SRAM
// write data have clock gates of their own, so that only the parts in use are
// clocked.
module gdec_merger #(
  parameter int LANES = 4,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [LANES-1:0]    port_rst_n,
  input  logic                test_mode,

  // Lane clock gate enables
  input  logic [LANES-1:0]    lane_enable,

  // Points from the lanes
  input  logic [LANES-1:0]    point_valid,
  output logic [LANES-1:0]    point_ready,
  input  logic [64*LANES-1:0] point_data,
  input  logic [LANES-1:0]    point_last,
  input  logic [LANES-1:0]    point_drop,
  input  logic [3*LANES-1:0]  point_tag,

  // Slice order
  input  logic [LANES-1:0]    busy,
  input  logic [3*LANES-1:0]  lane_tag,
  output logic [2:0]          expected,

  // Points out
  output logic                out_valid,
  output logic [63:0]         out_data,
  output logic                out_last,
  input  logic                out_ready,

  // Events and status
  output logic                lane_drop,
  output logic                slice_sent,
  output logic                empty,
  output logic                want
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    STREAM,
    COPY,
    DROP,
    PLAY
  } mode_t;

  mode_t                mode;
  mode_t                mode_next;
  logic [LANE_BITS-1:0] sel;
  logic [LANE_BITS-1:0] sel_next;
  logic [LANES-1:0]     served;
  logic [LANES-1:0]     served_data;

  // Lane port skid buffers
  // A lane's ready falls once the last point or the drop of its slice is in,
  // so the transfers of a slice that the lane starts next never share the
  // buffer with it.
  logic [LANES-1:0]    pop;
  logic [LANES-1:0]    skid_valid;
  logic [LANES-1:0]    skid_empty;
  logic [LANES-1:0]    serve_next;
  logic [LANES-1:0]    ending;
  logic [LANES-1:0]    ended;
  logic [LANES-1:0]    accept;
  logic [69*LANES-1:0] skid_data;

  assign ending = point_valid & point_ready & (point_last | point_drop);
  assign accept = serve_next & ~(ended | ending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended <= '0;
    end else begin
      ended <= serve_next & (ended | ending);
    end
  end

  // A port is clocked on every edge that its lane is, and until it has
  // drained. While its gate is shut the port is empty and not ready, which is
  // the state it would hold clocked, since the merger serves only a lane that
  // holds a slice.
  logic [LANES-1:0] port_enable;

  for (genvar j = 0; j < LANES; j++) begin : g_port
    logic port_clk;

    assign port_enable[j] = lane_enable[j] | !skid_empty[j] | point_ready[j] | !port_rst_n[j];

    gdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (port_enable[j]),
      .test_enable (test_mode),
      .gated_clk   (port_clk)
    );

    gdec_skid_buffer #(
      .WIDTH (69)
    ) u_skid (
      .clk       (port_clk),
      .rst_n     (port_rst_n[j]),
      .accept    (accept[j]),
      .in_valid  (point_valid[j]),
      .in_ready  (point_ready[j]),
      .in_data   ({point_tag[3*j+2:3*j], point_drop[j], point_last[j], point_data[64*j+63:64*j]}),
      .out_valid (skid_valid[j]),
      .out_ready (pop[j]),
      .out_data  (skid_data[69*j+68:69*j]),
      .empty     (skid_empty[j])
    );
  end

  // Served lane
  logic        sel_valid;
  logic [68:0] sel_word;
  logic [2:0]  sel_tag;
  logic        sel_drop;
  logic        sel_last;
  logic [63:0] sel_data;

  // The data bits take their own copy of the select, which loads 64
  // multiplexers, so that the control bits see a light one.
  always_comb begin
    sel_word = '0;
    for (int j = 0; j < LANES; j++) begin
      sel_word[68:64] = sel_word[68:64] | (skid_data[69*j+64+:5] & {5{served[j]}});
      sel_word[63:0]  = sel_word[63:0] | (skid_data[69*j+:64] & {64{served_data[j]}});
    end
  end

  assign sel_valid = |(skid_valid & served);

  assign sel_tag  = sel_word[68:66];
  assign sel_drop = sel_word[65];
  assign sel_last = sel_word[64];
  assign sel_data = sel_word[63:0];

  // Lane offers and age
  // A lane's done pulse follows the transfer of its last point into the skid
  // buffer, so the lane can be free, and even hold its next slice, before the
  // merger has retired the slice. A lane therefore counts as retired only
  // while its tag is the one last retired from it.
  logic [LANES-1:0]   offer;
  logic [LANES-1:0]   offer_drop;
  logic [LANES-1:0]   retired;
  logic [3*LANES-1:0] retired_tag;
  logic [LANES-1:0]   active;
  logic [LANES-1:0]   oldest;
  logic [LANES-1:0]   younger;

  for (genvar j = 0; j < LANES; j++) begin : g_active
    assign active[j] = busy[j] & !(retired[j] & (retired_tag[3*j+2:3*j] == lane_tag[3*j+2:3*j]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer      <= '0;
      offer_drop <= '0;
      oldest     <= '0;
      younger    <= '0;
    end else begin
      offer      <= point_valid;
      offer_drop <= point_valid & point_drop;
      for (int j = 0; j < LANES; j++) begin
        oldest[j]  <= active[j] & (lane_tag[3*j+:3] == expected);
        younger[j] <= active[j] & (lane_tag[3*j+:3] != expected);
      end
    end
  end

  // Buffer state
  logic       buffer_full;
  logic [2:0] buffer_tag;
  logic [8:0] buffer_last;
  logic [8:0] write_index;
  logic [8:0] play_index;
  logic       issue_done;
  logic [7:0] dropped;

  // Output skid buffer in front of m_axis
  logic        push_valid;
  logic        push_ready;
  logic [64:0] push_data;
  logic        output_empty;

  gdec_skid_buffer #(
    .WIDTH (65)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .accept    (1'b1),
    .in_valid  (push_valid),
    .in_ready  (push_ready),
    .in_data   (push_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_last, out_data}),
    .empty     (output_empty)
  );

  // Playback FIFO after the buffer SRAMs
  localparam int FIFO_DEPTH = 4;

  logic [64:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  logic        fifo_pop;
  logic        fifo_last;

  assign fifo_pop  = (fifo_count != 3'd0) & push_ready;
  assign fifo_last = fifo_entry[fifo_read][64];

  // Decisions
  logic play_now;
  logic skip_now;
  logic stream_now;
  logic drop_now;
  logic copy_now;
  logic [LANES-1:0] drop_candidates;
  logic [LANES-1:0] copy_candidates;
  logic [LANE_BITS-1:0] oldest_index;
  logic [LANE_BITS-1:0] drop_index;
  logic [LANE_BITS-1:0] copy_index;

  assign drop_candidates = younger & offer_drop;
  assign copy_candidates = younger & offer & ~offer_drop;
  assign play_now        = buffer_full & (buffer_tag == expected);
  assign skip_now        = dropped[expected];
  assign stream_now      = |(oldest & offer);
  assign drop_now        = |drop_candidates;
  assign copy_now        = !buffer_full & (|copy_candidates);

  always_comb begin
    oldest_index = '0;
    drop_index   = '0;
    copy_index   = '0;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (oldest[j]) begin
        oldest_index = LANE_BITS'(j);
      end
      if (drop_candidates[j]) begin
        drop_index = LANE_BITS'(j);
      end
      if (copy_candidates[j]) begin
        copy_index = LANE_BITS'(j);
      end
    end
  end

  // Pops from the served lane
  logic take;
  logic stream_push;
  logic copy_write;
  logic slice_end;

  always_comb begin
    take = 1'b0;
    case (mode)
      STREAM: take = sel_valid & (sel_drop | push_ready);
      COPY:   take = sel_valid;
      DROP:   take = sel_valid;
      default: take = 1'b0;
    endcase
  end

  assign pop = served & {LANES{take}};

  assign stream_push = take & (mode == STREAM) & !sel_drop;
  assign copy_write  = take & (mode == COPY) & !sel_drop;
  assign slice_end   = take & (sel_drop | sel_last);

  // Playback issue
  logic ram_read;
  logic read_valid;
  logic play_issue;

  assign play_issue = (mode == PLAY) & !issue_done & ({1'b0, fifo_count} + {2'd0, ram_read} + {2'd0, read_valid} < 4'(FIFO_DEPTH));

  // Mode sequencing
  always_comb begin
    mode_next = mode;
    sel_next  = sel;
    case (mode)
      IDLE: begin
        if (play_now) begin
          mode_next = PLAY;
        end else if (skip_now) begin
          mode_next = SETTLE;
        end else if (stream_now) begin
          mode_next = STREAM;
          sel_next  = oldest_index;
        end else if (drop_now) begin
          mode_next = DROP;
          sel_next  = drop_index;
        end else if (copy_now) begin
          mode_next = COPY;
          sel_next  = copy_index;
        end
      end
      SETTLE: begin
        mode_next = IDLE;
      end
      STREAM, COPY, DROP: begin
        if (slice_end) begin
          mode_next = SETTLE;
        end
      end
      PLAY: begin
        if (fifo_pop && fifo_last) begin
          mode_next = SETTLE;
        end
      end
      default: begin
        mode_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode        <= IDLE;
      sel         <= '0;
      served      <= '0;
      served_data <= '0;
    end else begin
      mode        <= mode_next;
      sel         <= sel_next;
      served      <= serve_next;
      served_data <= serve_next;
    end
  end

  always_comb begin
    serve_next = '0;
    for (int j = 0; j < LANES; j++) begin
      serve_next[j] = ((mode_next == STREAM) | (mode_next == COPY) | (mode_next == DROP)) & (sel_next == LANE_BITS'(j));
    end
  end

  // Slice order
  logic retire;

  assign retire = (mode == IDLE & !play_now & skip_now) | (mode == STREAM & slice_end) | (mode == PLAY & fifo_pop & fifo_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 3'd0;
    end else if (retire) begin
      expected <= expected + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        if ((mode == IDLE) && !play_now && skip_now && (expected == 3'(t))) begin
          dropped[t] <= 1'b0;
        end else if ((mode == COPY || mode == DROP) && take && sel_drop && (sel_tag == 3'(t))) begin
          dropped[t] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired     <= '0;
      retired_tag <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        if (slice_end && (sel == LANE_BITS'(j))) begin
          retired[j]         <= 1'b1;
          retired_tag[3*j+:3] <= sel_tag;
        end else if (!busy[j]) begin
          retired[j] <= 1'b0;
        end
      end
    end
  end

  // Buffer fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (mode == IDLE) begin
      write_index <= '0;
    end else if (copy_write) begin
      write_index <= write_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      buffer_tag  <= 3'd0;
      buffer_last <= '0;
    end else if (copy_write && sel_last) begin
      buffer_full <= 1'b1;
      buffer_tag  <= sel_tag;
      buffer_last <= write_index;
    end else if (mode == PLAY && fifo_pop && fifo_last) begin
      buffer_full <= 1'b0;
    end
  end

  // Buffer playback
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      play_index <= '0;
      issue_done <= 1'b0;
    end else if (mode != PLAY) begin
      play_index <= '0;
      issue_done <= 1'b0;
    end else if (play_issue) begin
      play_index <= play_index + 9'd1;
      issue_done <= play_index == buffer_last;
    end
  end

  // Buffer SRAMs
  // Every pin is driven from a flop, and a read is issued only when the FIFO
  // has room for it, so each read is taken in the cycle after the access.
  logic        ram_enable_lo;
  logic        ram_enable_hi;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic        ram_read_last;
  logic        read_hi;
  logic        read_last;
  logic [63:0] lo_read_data;
  logic [63:0] hi_read_data;

  assign ram_read = (ram_enable_lo | ram_enable_hi) & !ram_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable_lo <= 1'b0;
      ram_enable_hi <= 1'b0;
      ram_write     <= 1'b0;
      ram_read_last <= 1'b0;
    end else begin
      ram_enable_lo <= (copy_write & !write_index[8]) | (play_issue & !play_index[8]);
      ram_enable_hi <= (copy_write & write_index[8]) | (play_issue & play_index[8]);
      ram_write     <= copy_write;
      ram_read_last <= play_issue & (play_index == buffer_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_address <= '0;
    end else if (copy_write) begin
      ram_address <= write_index[7:0];
    end else if (play_issue) begin
      ram_address <= play_index[7:0];
    end
  end

  // The write data follows the served lane throughout a copy, and the enable
  // flops decide what is written.
  logic copy_clk;

  gdec_clock_gate u_gate_copy (
    .clk         (clk),
    .enable      ((mode == COPY) | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      ram_write_data <= '0;
    end else if (mode == COPY) begin
      ram_write_data <= sel_data;
    end
  end

  // The enables drop with the reset itself, which asserts asynchronously,
  // since a read that starts on the edge that resets its consumer is never
  // taken.
  logic ram_ce_lo;
  logic ram_ce_hi;

  assign ram_ce_lo = ram_enable_lo & rst_n;
  assign ram_ce_hi = ram_enable_hi & rst_n;

  gdec_sram_256x64 u_buffer_lo_ram (
    .clk     (clk),
    .ce      (ram_ce_lo),
    .we      (ram_write),
    .addr    (ram_address),
    .wdata   (ram_write_data),
    .rdata   (lo_read_data),
    .rd_take (read_valid & !read_hi)
  );

  gdec_sram_256x64 u_buffer_hi_ram (
    .clk     (clk),
    .ce      (ram_ce_hi),
    .we      (ram_write),
    .addr    (ram_address),
    .wdata   (ram_write_data),
    .rdata   (hi_read_data),
    .rd_take (read_valid & read_hi)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_hi    <= 1'b0;
      read_last  <= 1'b0;
    end else begin
      read_valid <= ram_read;
      read_hi    <= ram_enable_hi;
      read_last  <= ram_read_last;
    end
  end

  // Playback FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      if (read_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, read_valid} - {2'd0, fifo_pop};
    end
  end

  logic fifo_clk;

  gdec_clock_gate u_gate_fifo (
    .clk         (clk),
    .enable      (read_valid | !rst_n),
    .test_enable (test_mode),
    .gated_clk   (fifo_clk)
  );

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    always_ff @(posedge fifo_clk) begin
      if (!rst_n) begin
        fifo_entry[e] <= '0;
      end else if (read_valid && (fifo_write == 2'(e))) begin
        fifo_entry[e] <= {read_last, read_hi ? hi_read_data : lo_read_data};
      end
    end
  end

  // Output push
  assign push_valid = stream_push | fifo_pop;
  assign push_data  = (mode == PLAY) ? fifo_entry[fifo_read] : {sel_last, sel_data};

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_drop  <= 1'b0;
      slice_sent <= 1'b0;
    end else begin
      lane_drop  <= take & sel_drop;
      slice_sent <= out_valid & out_ready & out_last;
    end
  end

  // Status and clock request
  logic reads_idle;

  assign reads_idle = !ram_read & !read_valid & (fifo_count == 3'd0);
  assign empty      = (mode == IDLE) & !buffer_full & (&skid_empty) & output_empty & reads_idle;
  assign want       = !empty | (|busy) | (|retired) | (|dropped) | (|point_ready) | lane_drop | slice_sent;

  // Checks
  one_lane_per_cycle: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pop))
    else $error("%m: points taken from two lanes in one cycle");

  one_lane_ready: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(point_ready))
    else $error("%m: two lanes may send points in one cycle");

  one_slice_per_buffer: assert property (@(posedge clk) disable iff (!rst_n) !(|(ended & point_ready)))
    else $error("%m: lane ready after the end of its slice");

  stream_in_order: assert property (@(posedge clk) disable iff (!rst_n) (take && mode == STREAM) |-> sel_tag == expected)
    else $error("%m: streamed slice is not the oldest");

  younger_drop_only: assert property (@(posedge clk) disable iff (!rst_n) (take && mode == DROP) |-> sel_drop)
    else $error("%m: a point was taken as a drop");

  buffer_bound: assert property (@(posedge clk) disable iff (!rst_n) (copy_write && !sel_last) |-> write_index != 9'd511)
    else $error("%m: slice longer than 512 points");

  for (genvar i = 0; i < LANES; i++) begin : g_unique
    buffered_tag_unique: assert property (@(posedge clk) disable iff (!rst_n)
      !(buffer_full && active[i] && (lane_tag[3*i+:3] == buffer_tag)))
      else $error("%m: buffered slice and a lane share a tag");

    dropped_tag_unique: assert property (@(posedge clk) disable iff (!rst_n)
      !(active[i] && dropped[lane_tag[3*i+:3]]))
      else $error("%m: a lane holds a slice whose tag is marked dropped");

    for (genvar k = i + 1; k < LANES; k++) begin : g_pair
      lane_tag_unique: assert property (@(posedge clk) disable iff (!rst_n)
        !(active[i] && active[k] && (lane_tag[3*i+:3] == lane_tag[3*k+:3])))
        else $error("%m: two lanes hold slices with one tag");
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_port_check
    port_rest_when_shut: assert property (@(posedge clk) disable iff (!port_rst_n[j])
      !port_enable[j] |-> (skid_empty[j] && !point_ready[j] && !point_valid[j]))
      else $error("%m: lane port shut while it holds or takes points");
  end

  tag_not_reused: assert property (@(posedge clk) disable iff (!rst_n) (take && sel_drop && mode != STREAM) |-> !dropped[sel_tag])
    else $error("%m: tag dropped twice");

endmodule
