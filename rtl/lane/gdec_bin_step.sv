// Next step of the node decode for one assumed bin value: the following bin
// of the node, its end, or the start of its direct point. The sequencer
// evaluates it for a value of 0 and of 1 while a bin is in flight, and outside
// a bin it names the bin waiting to be issued. The contexts are looked up a
// cycle later, once the node's own context fields are in place.
module gdec_bin_step (
  // Decode state
  input  logic [1:0]  phase,
  input  logic [1:0]  kind,
  input  logic [2:0]  index,
  input  logic [2:0]  flags,
  input  logic [2:0]  planes,
  input  logic [7:0]  occupied,
  input  logic [7:0]  pending,
  input  logic        value,

  input  logic        planar_on,

  output logic        request_valid,
  output logic [1:0]  request_count,
  output logic [1:0]  step_kind,
  output logic [2:0]  step_index,
  output logic [2:0]  step_flags,
  output logic [2:0]  step_planes,
  output logic [7:0]  step_occupied,
  output logic [7:0]  step_pending,
  output logic        node_end,
  output logic [2:0]  end_flags,
  output logic [2:0]  end_planes,
  output logic [7:0]  end_occupied,
  output logic [3:0]  end_children,
  output logic        direct_start
);

  localparam logic [1:0] PHASE_BIN = 2'd1;
  localparam logic [1:0] PHASE_ISSUE = 2'd2;

  localparam logic [1:0] KIND_DIRECT = 2'd0;
  localparam logic [1:0] KIND_FLAG = 2'd1;
  localparam logic [1:0] KIND_PLANE = 2'd2;
  localparam logic [1:0] KIND_CHILD = 2'd3;

  function automatic logic [7:0] allowed_children(input logic [2:0] f, input logic [2:0] p);
    logic [2:0] side;
    for (int i = 0; i < 8; i++) begin
      side = {i[0], i[1], i[2]};
      allowed_children[i] = &(~f | ~(side ^ p));
    end
  endfunction

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    lowest = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        lowest = 3'(i);
      end
    end
  endfunction

  function automatic logic [3:0] ones(input logic [7:0] mask);
    ones = 4'd0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'd0, mask[i]};
    end
  endfunction

  // Decode state after this bin
  logic [2:0] flags_after;
  logic [2:0] planes_after;
  logic [7:0] occupied_after;
  logic       to_direct;
  logic       to_flag;
  logic       to_plane;
  logic       to_children;
  logic       after_child;
  logic [2:0] axis_next;

  always_comb begin
    flags_after = flags;
    planes_after = planes;
    occupied_after = occupied;
    to_direct = 1'b0;
    to_flag = 1'b0;
    to_plane = 1'b0;
    to_children = 1'b0;
    after_child = 1'b0;
    axis_next = index;
    case (kind)
      KIND_DIRECT: begin
        to_direct = value;
        to_flag = ~value & planar_on;
        to_children = ~value & ~planar_on;
        axis_next = 3'd0;
      end
      KIND_FLAG: begin
        flags_after[index[1:0]] = value;
        to_plane = value;
        to_flag = ~value & (index != 3'd2);
        to_children = ~value & (index == 3'd2);
        axis_next = value ? index : index + 3'd1;
      end
      KIND_PLANE: begin
        planes_after[index[1:0]] = value;
        to_flag = index != 3'd2;
        to_children = index == 3'd2;
        axis_next = index + 3'd1;
      end
      default: begin
        occupied_after[index] = value;
        after_child = 1'b1;
      end
    endcase
  end

  // Occupancy order
  // pending holds the allowed children after the one in flight. The last of
  // them is inferred when no earlier child is occupied.
  logic [7:0] remaining;
  logic [2:0] child_next;
  logic [7:0] rest;
  logic       none_yet;
  logic       child_inferred;
  logic       children_done;
  logic [7:0] occupied_final;

  assign remaining = after_child ? pending : allowed_children(flags_after, planes_after);
  assign child_next = lowest(remaining);
  assign rest = remaining & (remaining - 8'd1);
  assign none_yet = (occupied == 8'd0) & ~(after_child & value);
  assign child_inferred = (remaining != 8'd0) & (rest == 8'd0) & none_yet;
  assign children_done = (after_child | to_children) & ((remaining == 8'd0) | child_inferred);

  always_comb begin
    occupied_final = occupied_after;
    if (child_inferred) begin
      occupied_final[child_next] = 1'b1;
    end
  end

  // Children found so far, for the occupancy context
  logic [3:0] count_after;
  logic [3:0] count_before;
  logic [1:0] context_count_after;
  logic [1:0] context_count_before;

  assign count_after = ones(occupied_after);
  assign count_before = ones(occupied);
  assign context_count_after = (count_after >= 4'd3) ? 2'd3 : count_after[1:0];
  assign context_count_before = (count_before >= 4'd3) ? 2'd3 : count_before[1:0];

  // The count of the occupied children before this bin comes from the
  // registers alone, so only the bin and the inferred child are added late.
  assign end_children = count_before + {3'd0, after_child & value} + {3'd0, child_inferred};

  always_comb begin
    request_valid = 1'b0;
    request_count = context_count_after;
    step_kind = kind;
    step_index = index;
    step_flags = flags_after;
    step_planes = planes_after;
    step_occupied = occupied_after;
    step_pending = rest;
    node_end = 1'b0;
    end_flags = flags_after;
    end_planes = planes_after;
    end_occupied = occupied_final;
    direct_start = 1'b0;

    case (phase)
      PHASE_BIN: begin
        if (to_direct) begin
          direct_start = 1'b1;
        end else if (to_flag) begin
          request_valid = 1'b1;
          step_kind = KIND_FLAG;
          step_index = axis_next;
        end else if (to_plane) begin
          request_valid = 1'b1;
          step_kind = KIND_PLANE;
          step_index = axis_next;
        end else if (!children_done) begin
          request_valid = 1'b1;
          step_kind = KIND_CHILD;
          step_index = child_next;
        end else begin
          node_end = 1'b1;
        end
      end
      PHASE_ISSUE: begin
        request_valid = 1'b1;
        step_flags = flags;
        step_planes = planes;
        step_occupied = occupied;
        step_pending = pending;
        request_count = context_count_before;
      end
      default: begin
      end
    endcase
  end

endmodule
