// Bin sequencer: closes the context loop with the arithmetic decoder. While a
// bin is in flight, the requests for a result of 0 and of 1 are worked out
// over two cycles and registered, so the decoded value only selects one. A
// node's end pushes its child record and its context-unit update, and issues
// the next node's first bin in the same cycle when that node is prepared.
module gdec_bin_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        level_start,
  input  logic        run,
  input  logic [2:0]  profile,
  input  logic [4:0]  level,
  input  logic [4:0]  size_log,

  // Arithmetic decoder
  output logic        req_valid,
  output logic [9:0]  req_ctx,
  input  logic        req_ready,
  input  logic        bin_valid,
  input  logic        bin_value,

  // Next node
  input  logic        next_ready,
  input  logic [53:0] next_corner,
  input  logic        next_only,
  input  logic [5:0]  next_neighbors,
  input  logic        next_dense,
  input  logic [7:0]  next_planar_index,
  input  logic [15:0] next_position_x,
  input  logic [9:0]  next_terminals,
  output logic        next_take,

  // Context unit
  input  logic [6:0]  ctx_laser,
  input  logic        ctx_zpred,
  input  logic        ctx_last_valid,
  input  logic        ctx_last_x_high,
  input  logic        ctx_last_y_high,
  input  logic        ctx_plane_hit,
  input  logic [2:0]  ctx_planar,
  input  logic [2:0]  ctx_plane,
  input  logic [2:0]  ctx_near,
  output logic        ctx_take,
  output logic        update_valid,
  output logic        update_planar,
  output logic [2:0]  update_flags,
  output logic [2:0]  update_plane,
  output logic [17:0] update_last_x,
  output logic [17:0] update_last_y,

  // Direct decoder
  output logic        direct_start,
  output logic [53:0] direct_corner,
  input  logic        direct_done,
  input  logic [53:0] direct_point,
  output logic        direct_phase,
  output logic        direct_wanted,

  // Child records
  output logic        record_push,
  output logic        record_direct,
  output logic        record_only,
  output logic [7:0]  record_occupied,
  output logic [6:0]  record_laser,
  output logic [53:0] record_point,
  input  logic        record_room,

  output logic        node_start,
  output logic        overflow,
  output logic        idle
);

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_BIN = 2'd1;
  localparam logic [1:0] PHASE_ISSUE = 2'd2;
  localparam logic [1:0] PHASE_DIRECT = 2'd3;

  localparam logic [1:0] KIND_DIRECT = 2'd0;
  localparam logic [1:0] KIND_FLAG = 2'd1;
  localparam logic [1:0] KIND_PLANE = 2'd2;
  localparam logic [1:0] KIND_CHILD = 2'd3;

  // Node step for one bin value, registered halfway
  typedef struct packed {
    logic       request_valid;
    logic [1:0] request_count;
    logic [1:0] step_kind;
    logic [2:0] step_index;
    logic [2:0] step_flags;
    logic [2:0] step_planes;
    logic [7:0] step_occupied;
    logic [7:0] step_pending;
    logic       node_end;
    logic [2:0] end_flags;
    logic [2:0] end_planes;
    logic [7:0] end_occupied;
    logic [3:0] end_children;
    logic       direct_start;
  } node_step_t;

  // Candidate for one bin value, with the next node's start worked in
  typedef struct packed {
    logic       request_valid;
    logic [9:0] request_context;
    logic       request_start;
    logic [1:0] step_kind;
    logic [2:0] step_index;
    logic [2:0] step_flags;
    logic [2:0] step_planes;
    logic [7:0] step_occupied;
    logic [7:0] step_pending;
    logic       node_end;
    logic [2:0] end_flags;
    logic [2:0] end_planes;
    logic [7:0] end_occupied;
    logic [3:0] end_children;
    logic [10:0] entries_after_end;
    logic [10:0] entries_after_start;
    logic       direct_start;
    logic       overflow;
  } step_t;

  // Decode state
  logic [1:0] phase;
  logic [1:0] kind;
  logic [2:0] index;
  logic [2:0] flags;
  logic [2:0] planes;
  logic [7:0] occupied;
  logic [7:0] children_left;

  // Node being decoded
  logic        cur_valid;
  logic        cur_direct;
  logic [4:0]  cur_level;
  logic [53:0] cur_corner;
  logic [5:0]  cur_neighbors;
  logic        cur_dense;
  logic [7:0]  cur_planar_index;
  logic [15:0] cur_position_x;
  logic [6:0]  cur_laser;
  logic [8:0]  cur_flag_context;
  logic [14:0] cur_plane_context;

  // Queue space
  // entries_node counts the next queue's entries ahead of the node being
  // decoded's children. The sums with the next node's leading terminals are
  // registered, two cycles deep for start_room: a node ends at least two bins
  // after it started, and the next node is ready only cycles after its
  // terminal count is known. At a node end the count for a later start is
  // loaded directly.
  logic [10:0] entries_node;
  logic [10:0] start_base;
  logic [11:0] start_room;
  logic [10:0] idle_start;

  // Candidates
  node_step_t step_zero;
  node_step_t step_one;
  node_step_t node_zero;
  node_step_t node_one;
  step_t      candidate_zero_next;
  step_t      candidate_one_next;
  step_t      candidate_zero;
  step_t      candidate_one;
  step_t      chosen;

  // First bin of the next node
  logic [1:0] first_kind;
  logic [9:0] first_context;

  // Events
  logic start_q;
  logic event_now;
  logic event_q1;
  logic event_q2;
  logic fresh;

  logic ready_for_next;

  assign ready_for_next = next_ready & ~start_q;

  gdec_bin_step u_step0 (
    .phase           (phase),
    .kind            (kind),
    .index           (index),
    .flags           (flags),
    .planes          (planes),
    .occupied        (occupied),
    .pending         (children_left),
    .value           (1'b0),
    .planar_on       (profile[0]),
    .request_valid   (step_zero.request_valid),
    .request_count   (step_zero.request_count),
    .step_kind       (step_zero.step_kind),
    .step_index      (step_zero.step_index),
    .step_flags      (step_zero.step_flags),
    .step_planes     (step_zero.step_planes),
    .step_occupied   (step_zero.step_occupied),
    .step_pending    (step_zero.step_pending),
    .node_end        (step_zero.node_end),
    .end_flags       (step_zero.end_flags),
    .end_planes      (step_zero.end_planes),
    .end_occupied    (step_zero.end_occupied),
    .end_children    (step_zero.end_children),
    .direct_start    (step_zero.direct_start)
  );

  gdec_bin_step u_step1 (
    .phase           (phase),
    .kind            (kind),
    .index           (index),
    .flags           (flags),
    .planes          (planes),
    .occupied        (occupied),
    .pending         (children_left),
    .value           (1'b1),
    .planar_on       (profile[0]),
    .request_valid   (step_one.request_valid),
    .request_count   (step_one.request_count),
    .step_kind       (step_one.step_kind),
    .step_index      (step_one.step_index),
    .step_flags      (step_one.step_flags),
    .step_planes     (step_one.step_planes),
    .step_occupied   (step_one.step_occupied),
    .step_pending    (step_one.step_pending),
    .node_end        (step_one.node_end),
    .end_flags       (step_one.end_flags),
    .end_planes      (step_one.end_planes),
    .end_occupied    (step_one.end_occupied),
    .end_children    (step_one.end_children),
    .direct_start    (step_one.direct_start)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_zero <= '0;
      node_one <= '0;
    end else begin
      node_zero <= step_zero;
      node_one <= step_one;
    end
  end

  // Contexts of the node's bins
  logic [9:0] direct_context;

  assign direct_context = (size_log >= 5'd9) ? 10'd7 : {5'd0, size_log - 5'd2};

  function automatic logic [9:0] bin_context(input logic [1:0] bin_kind, input logic [2:0] bin_index,
                                             input logic [1:0] count);
    logic [2:0] flag_low;
    logic [4:0] plane_low;
    case (bin_index[1:0])
      2'd0: begin
        flag_low = cur_flag_context[2:0];
        plane_low = cur_plane_context[4:0];
      end
      2'd1: begin
        flag_low = cur_flag_context[5:3];
        plane_low = cur_plane_context[9:5];
      end
      default: begin
        flag_low = cur_flag_context[8:6];
        plane_low = cur_plane_context[14:10];
      end
    endcase
    case (bin_kind)
      KIND_DIRECT: bin_context = direct_context;
      KIND_FLAG: bin_context = {4'd0, {1'b0, bin_index[1:0]} + 3'd2, flag_low};
      KIND_PLANE: bin_context = {2'd0, {1'b0, bin_index[1:0]} + 3'd2, plane_low};
      default: bin_context = {1'b1, cur_dense, cur_neighbors[{2'd0, bin_index[2]}], cur_neighbors[{2'd1, bin_index[1]}],
                              cur_neighbors[{2'd2, bin_index[0]}], count, bin_index};
    endcase
  endfunction

  // Next node start
  // When the node ends, the next node starts in the same cycle if it is
  // prepared and the next queue still has room for the entries ahead of it.
  // start_base is the count ahead of the next node's first child, before the
  // ending node's own children, and start_room what is left of 512 above it.
  function automatic step_t combine(input node_step_t node, input logic [1:0] phase_now,
                                    input logic ready, input logic room_for_record,
                                    input logic [1:0] first_kind_now, input logic [9:0] first_context_now,
                                    input logic [10:0] entries, input logic [10:0] base,
                                    input logic [11:0] room, input logic [10:0] idle_count);
    logic fits;
    combine.request_valid = node.request_valid;
    combine.request_context = bin_context(node.step_kind, node.step_index, node.request_count);
    combine.request_start = 1'b0;
    combine.step_kind = node.step_kind;
    combine.step_index = node.step_index;
    combine.step_flags = node.step_flags;
    combine.step_planes = node.step_planes;
    combine.step_occupied = node.step_occupied;
    combine.step_pending = node.step_pending;
    combine.node_end = node.node_end;
    combine.end_flags = node.end_flags;
    combine.end_planes = node.end_planes;
    combine.end_occupied = node.end_occupied;
    combine.end_children = node.end_children;
    combine.direct_start = node.direct_start;
    case (phase_now)
      PHASE_IDLE: begin
        fits = (idle_count[10:9] == 2'd0) | (idle_count == 11'd512);
        combine.request_valid = 1'b0;
        combine.node_end = 1'b0;
        combine.direct_start = 1'b0;
        combine.entries_after_end = entries;
        combine.entries_after_start = idle_count;
      end
      PHASE_DIRECT: begin
        fits = ~room[11] & (room != 12'd0);
        combine.request_valid = 1'b0;
        combine.node_end = 1'b1;
        combine.direct_start = 1'b0;
        combine.entries_after_end = entries + 11'd1;
        combine.entries_after_start = base + 11'd1;
      end
      default: begin
        fits = ~room[11] & ((room[10:4] != 7'd0) | (node.end_children <= room[3:0]));
        combine.entries_after_end = entries + {7'd0, node.end_children};
        combine.entries_after_start = base + {7'd0, node.end_children};
      end
    endcase
    combine.overflow = ready & ~fits & ((phase_now != PHASE_BIN) | node.node_end) & (phase_now != PHASE_ISSUE);
    if (ready && room_for_record && fits && (phase_now != PHASE_ISSUE) && (phase_now != PHASE_BIN || node.node_end)) begin
      combine.request_valid = 1'b1;
      combine.request_start = 1'b1;
      combine.request_context = first_context_now;
      combine.step_kind = first_kind_now;
      combine.step_index = 3'd0;
      combine.step_flags = 3'd0;
      combine.step_planes = 3'd0;
      combine.step_occupied = 8'd0;
      combine.step_pending = 8'hFE;
    end
  endfunction

  // always_comb, because the context lookup reads the node's fields.
  always_comb begin
    candidate_zero_next = combine(node_zero, phase, ready_for_next, record_room, first_kind, first_context,
                                  entries_node, start_base, start_room, idle_start);
    candidate_one_next = combine(node_one, phase, ready_for_next, record_room, first_kind, first_context,
                                 entries_node, start_base, start_room, idle_start);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_zero <= '0;
      candidate_one <= '0;
    end else begin
      candidate_zero <= candidate_zero_next;
      candidate_one <= candidate_one_next;
    end
  end

  // Request
  // The value picks the candidate, and the context path to the SRAM address
  // is this one multiplexer. Outside a bin the two candidates are equal. A
  // direct node ends with its last bypass run, which can also start the next
  // node. A candidate is used only once it was worked out from the current
  // state, one cycle after a change (two for a bin waiting to be issued).
  logic resolve;
  logic pending;
  logic direct_end;
  logic accept;

  assign resolve = (phase == PHASE_BIN) & bin_valid & run;
  assign pending = ((phase == PHASE_IDLE) | (phase == PHASE_ISSUE)) & fresh & run;
  assign direct_end = (phase == PHASE_DIRECT) & direct_done & run;
  assign chosen = (resolve & bin_value) ? candidate_one : candidate_zero;
  assign req_ctx = bin_value ? candidate_one.request_context : candidate_zero.request_context;
  assign req_valid = (resolve | pending | (direct_end & fresh)) & chosen.request_valid;
  assign accept = req_valid & req_ready;

  // Node end
  logic        bin_end;
  logic        start_now;
  logic [17:0] half;

  assign bin_end = resolve & chosen.node_end & ~chosen.overflow;
  assign start_now = accept & chosen.request_start;

  always_comb begin
    for (int i = 0; i < 18; i++) begin
      half[i] = size_log == 5'(i + 1);
    end
  end

  assign update_valid = bin_end | direct_end;
  assign update_planar = profile[0] & ~direct_end;
  assign update_flags = direct_end ? 3'd0 : chosen.end_flags;
  assign update_plane = direct_end ? 3'd0 : chosen.end_planes;
  assign update_last_x = direct_end ? direct_point[17:0] : cur_corner[17:0] | half;
  assign update_last_y = direct_end ? direct_point[35:18] : cur_corner[35:18] | half;

  assign record_push = bin_end | direct_end;
  assign record_direct = direct_end;
  assign record_only = chosen.end_children == 4'd1;
  assign record_occupied = chosen.end_occupied;
  assign record_laser = cur_laser;
  assign record_point = direct_point;

  assign overflow = (resolve | pending | direct_end) & chosen.overflow;
  assign node_start = start_now;

  // Sequence
  assign event_now = resolve | accept | direct_end | level_start | overflow;
  assign fresh = ~event_q1 & (~event_q2 | (phase != PHASE_ISSUE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      kind <= KIND_DIRECT;
      index <= 3'd0;
      flags <= 3'd0;
      planes <= 3'd0;
      occupied <= 8'd0;
      children_left <= 8'd0;
      start_q <= 1'b0;
      event_q1 <= 1'b0;
      event_q2 <= 1'b0;
    end else if (clear) begin
      phase <= PHASE_IDLE;
      start_q <= 1'b0;
      event_q1 <= 1'b1;
      event_q2 <= 1'b1;
    end else begin
      start_q <= start_now;
      event_q1 <= event_now;
      event_q2 <= event_q1;

      if (resolve) begin
        kind <= chosen.step_kind;
        index <= chosen.step_index;
        flags <= chosen.step_flags;
        planes <= chosen.step_planes;
        occupied <= chosen.step_occupied;
        children_left <= chosen.step_pending;
        if (chosen.direct_start) begin
          phase <= PHASE_DIRECT;
        end else if (chosen.node_end && !start_now) begin
          // The ended node's flags stay for the next node's forwarded context.
          phase <= PHASE_IDLE;
          flags <= chosen.end_flags;
        end else if (accept) begin
          phase <= PHASE_BIN;
        end else begin
          phase <= PHASE_ISSUE;
        end
      end else if (pending && accept) begin
        phase <= PHASE_BIN;
        kind <= chosen.step_kind;
        index <= chosen.step_index;
        flags <= chosen.step_flags;
        planes <= chosen.step_planes;
        occupied <= chosen.step_occupied;
        children_left <= chosen.step_pending;
      end else if (direct_end && start_now) begin
        phase <= PHASE_BIN;
        kind <= chosen.step_kind;
        index <= chosen.step_index;
        flags <= chosen.step_flags;
        planes <= chosen.step_planes;
        occupied <= chosen.step_occupied;
        children_left <= chosen.step_pending;
      end else if (direct_end) begin
        phase <= PHASE_IDLE;
      end
    end
  end

  // Queue space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_node <= 11'd0;
      start_base <= 11'd0;
      start_room <= 12'd0;
      idle_start <= 11'd0;
    end else if (clear || level_start) begin
      entries_node <= 11'd0;
      start_base <= 11'd0;
      start_room <= 12'd0;
      idle_start <= 11'd0;
    end else begin
      start_base <= entries_node + {1'b0, next_terminals};
      start_room <= 12'd512 - {1'b0, start_base};
      if (bin_end || direct_end) begin
        idle_start <= chosen.entries_after_start;
      end else if (phase == PHASE_IDLE) begin
        idle_start <= entries_node + {1'b0, next_terminals};
      end
      if (start_now) begin
        entries_node <= chosen.entries_after_start;
      end else if (bin_end || direct_end) begin
        entries_node <= chosen.entries_after_end;
      end
    end
  end

  // First bin of the next node
  // The first bin never depends on the ending node's last bin. Its x planar
  // context does depend on that node's x flag when both share a planar entry,
  // and the context unit learns it only at the node's end, so it is
  // forwarded here.
  logic        eligible;
  logic        forward;
  logic [15:0] step_x;
  logic        near_forward;
  logic [1:0]  ptype_x;
  logic        near_x;

  assign eligible = profile[2] & (next_neighbors == 6'd0) & next_only & (size_log >= 5'd2);
  assign step_x = next_position_x - cur_position_x;

  // The compare is registered: both nodes' positions are in place long before
  // the next node is ready, and the node being decoded turns direct at least
  // three bins before its end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward <= 1'b0;
      near_forward <= 1'b0;
    end else begin
      forward <= cur_valid & profile[0] & ~cur_direct & (cur_level == level)
               & (cur_planar_index == next_planar_index);
      near_forward <= (step_x[15:1] == 15'd0) | (step_x == 16'hFFFF);
    end
  end

  always_comb begin
    if (forward) begin
      ptype_x = {flags[0], ~flags[0]};
      near_x = near_forward;
    end else begin
      ptype_x = ctx_plane_hit ? {ctx_planar[0], ~ctx_planar[0]} : 2'd0;
      near_x = ctx_plane_hit & ctx_near[0];
    end
  end

  always_comb begin
    if (eligible) begin
      first_kind = KIND_DIRECT;
      first_context = (size_log >= 5'd9) ? 10'd7 : {5'd0, size_log - 5'd2};
    end else if (profile[0]) begin
      first_kind = KIND_FLAG;
      first_context = {7'd2, ptype_x, near_x};
    end else begin
      first_kind = KIND_CHILD;
      first_context = {1'b1, next_dense, next_neighbors[0], next_neighbors[2], next_neighbors[4], 5'd0};
    end
  end

  // Node capture
  // The decode stage takes the node in the cycle after its first request, so
  // the context unit has seen the previous node's update a cycle earlier.
  logic [8:0]  flag_context_now;
  logic [14:0] plane_context_now;
  logic [2:0]  ptype_high;
  logic [2:0]  ptype_low;
  logic [2:0]  near_now;
  logic [2:0]  plane_high;
  logic [2:0]  plane_low;
  logic [2:0]  angle_high;
  logic [2:0]  angle_low;

  assign ptype_high = {3{ctx_plane_hit}} & ctx_planar;
  assign ptype_low = {3{ctx_plane_hit}} & ~ctx_planar;
  assign near_now = {3{ctx_plane_hit}} & ctx_near;
  assign plane_high = {3{ctx_plane_hit}} & ctx_planar & ctx_plane;
  assign plane_low = {3{ctx_plane_hit}} & ctx_planar & ~ctx_plane;

  // Angular bin: 1 + zpred for z, 1 + (last azimuth >= center) for x and y
  assign angle_high = {3{profile[1]}} & {ctx_zpred, {2{ctx_last_valid}} & {ctx_last_y_high, ctx_last_x_high}};
  assign angle_low = {3{profile[1]}} & {~ctx_zpred, {2{ctx_last_valid}} & ~{ctx_last_y_high, ctx_last_x_high}};

  assign flag_context_now = {ptype_high[2], ptype_low[2], near_now[2],
                             ptype_high[1], ptype_low[1], near_now[1],
                             ptype_high[0], ptype_low[0], near_now[0]};
  assign plane_context_now = {angle_high[2], angle_low[2], plane_high[2], plane_low[2], near_now[2],
                              angle_high[1], angle_low[1], plane_high[1], plane_low[1], near_now[1],
                              angle_high[0], angle_low[0], plane_high[0], plane_low[0], near_now[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_direct <= 1'b0;
      cur_level <= 5'd0;
      cur_corner <= 54'd0;
      cur_neighbors <= 6'd0;
      cur_dense <= 1'b0;
      cur_planar_index <= 8'd0;
      cur_position_x <= 16'd0;
      cur_laser <= 7'd0;
      cur_flag_context <= 9'd0;
      cur_plane_context <= 15'd0;
    end else if (clear) begin
      cur_valid <= 1'b0;
      cur_direct <= 1'b0;
    end else if (start_q) begin
      cur_valid <= 1'b1;
      cur_direct <= 1'b0;
      cur_level <= level;
      cur_corner <= next_corner;
      cur_neighbors <= next_neighbors;
      cur_dense <= next_dense;
      cur_planar_index <= next_planar_index;
      cur_position_x <= next_position_x;
      cur_laser <= ctx_laser;
      cur_flag_context <= flag_context_now;
      cur_plane_context <= plane_context_now;
    end else if (resolve && chosen.direct_start) begin
      cur_direct <= 1'b1;
    end
  end

  assign ctx_take = start_q;
  assign next_take = start_q;

  // Direct decoder
  assign direct_start = resolve & chosen.direct_start;
  assign direct_corner = cur_corner;
  assign direct_phase = phase == PHASE_DIRECT;
  assign direct_wanted = ((phase == PHASE_BIN) & (kind == KIND_DIRECT)) | (phase == PHASE_DIRECT);

  assign idle = (phase == PHASE_IDLE) & ~start_q;

  // Checks
  one_bin: assert property (@(posedge clk) disable iff (!rst_n) bin_valid |-> phase == PHASE_BIN || !run)
    else $error("%m: bin result outside a bin");

endmodule
