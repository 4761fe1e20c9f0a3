// Next-queue writes in current-queue order: a terminal entry is copied, and a
// decoded node's entry is replaced by its children (or by its direct point)
// from the child record that the sequencer pushed when the node ended. After
// the last level the same stream drains the points.
module gdec_node_copy (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        run,
  input  logic        drain,
  input  logic [4:0]  size_log,
  input  logic [2:0]  sensor,
  input  logic [9:0]  point_count,

  // Child records
  input  logic        record_push,
  input  logic        record_direct,
  input  logic        record_only,
  input  logic [7:0]  record_occupied,
  input  logic [6:0]  record_laser,
  input  logic [53:0] record_point,
  output logic        record_room,

  // Copy stream
  input  logic        stream_valid,
  input  logic [63:0] stream_entry,
  input  logic [8:0]  stream_index,
  output logic        stream_take,
  input  logic        stream_done,

  // Next queue
  output logic        write_valid,
  output logic [63:0] write_entry,

  // Points
  output logic        point_valid,
  output logic [63:0] point_data,
  output logic        point_last,
  input  logic        point_take,

  output logic        idle
);

  typedef struct packed {
    logic        direct;
    logic        only;
    logic [7:0]  occupied;
    logic [6:0]  laser;
    logic [53:0] point;
  } record_t;

  // Record queue
  // A node may start while at most one record waits, so the one it pushes at
  // its end always finds a place.
  record_t    records [3];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  logic       pop;
  record_t    head;

  always_comb begin
    case (read_pointer)
      2'd1: head = records[1];
      2'd2: head = records[2];
      default: head = records[0];
    endcase
  end
  assign record_room = count <= 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else if (clear) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (record_push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + {1'b0, record_push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        records[i] <= '0;
      end
    end else if (record_push) begin
      records[write_pointer] <= {record_direct, record_only, record_occupied, record_laser, record_point};
    end
  end

  // Copy
  logic        terminal;
  logic        child_active;
  logic [7:0]  child_mask;
  logic        child_last;
  logic        last_now;
  logic [7:0]  mask_now;
  logic [2:0]  child;
  logic [7:0]  rest;
  logic [17:0] half;
  logic [53:0] child_corner;
  logic        copy_go;
  logic        node_go;

  assign terminal = stream_entry[61];
  assign copy_go = run & ~drain & stream_valid;
  assign node_go = copy_go & ~terminal & (count != 2'd0);
  assign mask_now = child_active ? child_mask : head.occupied;

  // The child written now is the node's last: from the record for the first
  // child, and from a flag kept with the mask for the others.
  assign last_now = child_active ? child_last : head.only;

  always_comb begin
    child = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask_now[i]) begin
        child = 3'(i);
      end
    end
  end

  always_comb begin
    rest = mask_now;
    rest[child] = 1'b0;
  end

  always_comb begin
    for (int i = 0; i < 18; i++) begin
      half[i] = size_log == 5'(i + 1);
    end
  end

  assign child_corner = stream_entry[53:0] | {child[0] ? half : 18'd0, child[1] ? half : 18'd0, child[2] ? half : 18'd0};

  always_comb begin
    write_valid = 1'b0;
    write_entry = stream_entry;
    pop = 1'b0;
    stream_take = 1'b0;
    if (copy_go && terminal) begin
      write_valid = 1'b1;
      stream_take = 1'b1;
    end else if (node_go && head.direct) begin
      write_valid = 1'b1;
      write_entry = {3'b001, head.laser, head.point};
      pop = 1'b1;
      stream_take = 1'b1;
    end else if (node_go) begin
      write_valid = 1'b1;
      write_entry = {1'b0, head.only, 1'b0, head.laser, child_corner};
      pop = last_now;
      stream_take = last_now;
    end else if (drain && stream_valid) begin
      stream_take = point_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      child_active <= 1'b0;
      child_mask <= 8'd0;
      child_last <= 1'b0;
    end else if (clear) begin
      child_active <= 1'b0;
    end else if (node_go && !head.direct) begin
      child_active <= ~last_now;
      child_mask <= rest;
      child_last <= (rest & (rest - 8'd1)) == 8'd0;
    end
  end

  // Points
  assign point_valid = drain & stream_valid;
  assign point_data = {sensor, stream_entry[60:0]};
  assign point_last = {1'b0, stream_index} == point_count - 10'd1;

  assign idle = stream_done & (count == 2'd0) & ~child_active;

  // Checks
  record_space: assert property (@(posedge clk) disable iff (!rst_n) record_push |-> count != 2'd3 || pop)
    else $error("%m: child record queue overflow");

  children_present: assert property (@(posedge clk) disable iff (!rst_n)
    node_go && !head.direct && !child_active |-> head.occupied != 8'd0)
    else $error("%m: decoded node without children");

endmodule
