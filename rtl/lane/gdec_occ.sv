// Occupancy atlas of one 32-cube of the current level, one bit a node.
// Row {qz[4:1], qy[4:2], qx[4]} holds bit {qz[0], qy[1:0], qx[3:0]}, so
// siblings share a row, and a group fill in Morton order mostly stays in one
// open row held in a register. A row whose valid flop is low reads as zeros
// and is never read, which makes a clear take one cycle. A neighbor request
// reads the node's row and at most one row across each face.
module gdec_occ (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,

  // Group fill
  input  logic        fill_valid,
  output logic        fill_ready,
  input  logic [14:0] fill_position,
  input  logic        fill_flush,
  output logic        fill_busy,

  // Neighbor pattern
  input  logic        neighbor_start,
  input  logic [14:0] neighbor_position,
  output logic        neighbor_done,
  output logic [5:0]  neighbor_bits
);

  typedef enum logic [1:0] {
    IDLE,
    OPEN_READ,
    NEIGHBOR
  } state_t;

  state_t state;

  function automatic logic [7:0] row_of(input logic [14:0] q);
    row_of = {q[14:11], q[9:7], q[4]};
  endfunction

  function automatic logic [6:0] bit_of(input logic [14:0] q);
    bit_of = {q[10], q[6:5], q[3:0]};
  endfunction

  // Row-valid flags
  // Fills look up their own row, and a neighbor read the row chosen in the
  // cycle before, so that no lookup waits for a select.
  logic [255:0] row_valid;
  logic [7:0]   fill_row;
  logic         lookup_valid;
  logic         select_valid;
  logic [7:0]   select_row;
  logic [1:0]   select_slot;
  logic         neighbor_valid;
  logic         set_valid;

  assign lookup_valid = row_valid[fill_row];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 256'd0;
    end else if (clear) begin
      row_valid <= 256'd0;
    end else if (set_valid) begin
      row_valid[fill_row] <= 1'b1;
    end
  end

  // SRAM
  logic         ram_ce;
  logic         ram_enable;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_rdata;
  logic         read_q;

  // Open row during a fill, the row just read during a neighbor request
  logic         open_valid;
  logic [7:0]   open_row;
  logic [127:0] row_data;

  // No access in the first cycle of a reset, whose take would be cleared.
  assign ram_enable = rst_n & ram_ce;

  gdec_sram_256x128 u_atlas_ram (
    .clk     (clk),
    .ce      (ram_enable),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (row_data),
    .rdata   (ram_rdata),
    .rd_take (read_q)
  );

  // Fill input
  logic       fill_held;
  logic [6:0] fill_bit;
  logic       fill_hit;
  logic       fill_done_now;
  logic       write_back;

  assign fill_hit = open_valid & (open_row == fill_row);
  assign fill_ready = ~fill_held | fill_done_now;
  assign fill_busy = fill_held | open_valid | (state == OPEN_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_held <= 1'b0;
      fill_row <= 8'd0;
      fill_bit <= 7'd0;
    end else if (clear) begin
      fill_held <= 1'b0;
    end else if (fill_valid && fill_ready) begin
      fill_held <= 1'b1;
      fill_row <= row_of(fill_position);
      fill_bit <= bit_of(fill_position);
    end else if (fill_done_now) begin
      fill_held <= 1'b0;
    end
  end

  logic [127:0] fill_mask;

  always_comb begin
    fill_mask = 128'd0;
    fill_mask[fill_bit] = 1'b1;
  end

  // Neighbor request
  // Reads: 0 the node's own row, then the rows across the x, y and z faces
  // where the neighbor lies in another row of the cube.
  logic [4:0]  qx;
  logic [4:0]  qy;
  logic [4:0]  qz;
  logic [3:0]  reads_left;
  logic [1:0]  read_slot;
  logic [7:0]  slot_row;
  logic        slot_issue;
  logic        data_pending;
  logic [1:0]  data_slot;
  logic        extract;
  logic [1:0]  extract_slot;
  logic [5:0]  bits;
  logic        neighbor_busy;

  always_comb begin
    read_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (reads_left[s]) begin
        read_slot = 2'(s);
      end
    end
  end

  always_comb begin
    case (read_slot)
      2'd1: slot_row = {qz[4:1], qy[4:2], ~qx[4]};
      2'd2: slot_row = {qz[4:1], qy[1] ? qy[4:2] + 3'd1 : qy[4:2] - 3'd1, qx[4]};
      2'd3: slot_row = {qz[0] ? qz[4:1] + 4'd1 : qz[4:1] - 4'd1, qy[4:2], qx[4]};
      default: slot_row = {qz[4:1], qy[4:2], qx[4]};
    endcase
  end

  // Neighbor bits from the registered row
  // A row is two z planes of four y lines of sixteen x bits.
  logic [15:0] line;
  logic [7:0]  column;
  logic [2:0]  line_index;
  logic [5:0]  found;

  assign line_index = {qz[0], qy[1:0]};
  assign line = row_data[16 * line_index +: 16];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      column[l] = row_data[16 * l + qx[3:0]];
    end
  end

  always_comb begin
    found = 6'd0;
    case (extract_slot)
      2'd0: begin
        found[0] = (qx[3:0] != 4'd0) & line[qx[3:0] - 4'd1];
        found[1] = (qx[3:0] != 4'd15) & line[qx[3:0] + 4'd1];
        found[2] = (qy[1:0] != 2'd0) & column[{qz[0], qy[1:0] - 2'd1}];
        found[3] = (qy[1:0] != 2'd3) & column[{qz[0], qy[1:0] + 2'd1}];
        found[4] = qz[0] & column[{1'b0, qy[1:0]}];
        found[5] = ~qz[0] & column[{1'b1, qy[1:0]}];
      end
      2'd1: begin
        found[0] = qx[4] & line[15];
        found[1] = ~qx[4] & line[0];
      end
      2'd2: begin
        found[2] = ~qy[1] & column[{qz[0], 2'b11}];
        found[3] = qy[1] & column[{qz[0], 2'b00}];
      end
      default: begin
        found[4] = ~qz[0] & column[{1'b1, qy[1:0]}];
        found[5] = qz[0] & column[{1'b0, qy[1:0]}];
      end
    endcase
  end

  // Sequencer
  assign slot_issue = (state == NEIGHBOR) & (reads_left != 4'd0);
  assign neighbor_busy = (reads_left != 4'd0) | select_valid | data_pending | extract;
  assign write_back = (state == IDLE) & open_valid & ((fill_held & ~fill_hit) | (~fill_held & fill_flush));
  assign fill_done_now = ((state == IDLE) & fill_held & (fill_hit | (~open_valid & ~lookup_valid)))
                       | (state == OPEN_READ);
  assign set_valid = (state == IDLE) & fill_held & ~open_valid & ~lookup_valid;

  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = fill_row;
    case (state)
      IDLE: begin
        if (write_back) begin
          ram_ce = 1'b1;
          ram_we = 1'b1;
          ram_addr = open_row;
        end else if (fill_held && !open_valid && lookup_valid) begin
          ram_ce = 1'b1;
        end
      end
      NEIGHBOR: begin
        ram_ce = select_valid & neighbor_valid;
        ram_addr = select_row;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ram_enable & ~ram_we;
    end
  end

  // Open row and read data
  // A fill that opens a row which already holds bits reads it first, and the
  // bit goes in as the data is registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_row <= 8'd0;
      row_data <= 128'd0;
    end else if (clear) begin
      open_valid <= 1'b0;
    end else if (state == OPEN_READ) begin
      open_valid <= 1'b1;
      open_row <= fill_row;
      row_data <= ram_rdata | fill_mask;
    end else if (state == NEIGHBOR) begin
      if (read_q) begin
        row_data <= ram_rdata;
      end
    end else if (write_back) begin
      open_valid <= 1'b0;
    end else if (fill_held && fill_hit) begin
      row_data <= row_data | fill_mask;
    end else if (fill_held && !open_valid) begin
      // A row that holds bits is read into row_data in the next cycle, so the
      // register is loaded here without waiting for the row-valid lookup.
      open_valid <= ~lookup_valid;
      open_row <= fill_row;
      row_data <= fill_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      qx <= 5'd0;
      qy <= 5'd0;
      qz <= 5'd0;
      reads_left <= 4'd0;
      select_valid <= 1'b0;
      select_row <= 8'd0;
      select_slot <= 2'd0;
      neighbor_valid <= 1'b0;
      data_pending <= 1'b0;
      data_slot <= 2'd0;
      extract <= 1'b0;
      extract_slot <= 2'd0;
      bits <= 6'd0;
      neighbor_done <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      reads_left <= 4'd0;
      select_valid <= 1'b0;
      data_pending <= 1'b0;
      extract <= 1'b0;
      neighbor_done <= 1'b0;
    end else begin
      neighbor_done <= 1'b0;
      case (state)
        IDLE: begin
          if (fill_held && !open_valid && lookup_valid) begin
            state <= OPEN_READ;
          end else if (neighbor_start && !fill_busy) begin
            state <= NEIGHBOR;
            qx <= neighbor_position[4:0];
            qy <= neighbor_position[9:5];
            qz <= neighbor_position[14:10];
            reads_left <= {neighbor_position[10] ? neighbor_position[14:11] != 4'hF : neighbor_position[14:11] != 4'h0,
                           neighbor_position[6] ? neighbor_position[6:5] == 2'd3 && neighbor_position[9:7] != 3'd7
                                                : neighbor_position[6:5] == 2'd0 && neighbor_position[9:7] != 3'd0,
                           neighbor_position[4] ? neighbor_position[3:0] == 4'd0 : neighbor_position[3:0] == 4'hF,
                           1'b1};
            bits <= 6'd0;
          end
        end
        OPEN_READ: begin
          state <= IDLE;
        end
        default: begin
          if (slot_issue) begin
            reads_left[read_slot] <= 1'b0;
          end
          select_valid <= slot_issue;
          select_row <= slot_row;
          neighbor_valid <= row_valid[slot_row];
          select_slot <= read_slot;
          data_pending <= select_valid & neighbor_valid;
          data_slot <= select_slot;
          extract <= data_pending;
          extract_slot <= data_slot;
          if (extract) begin
            bits <= bits | found;
          end
          if (!neighbor_busy) begin
            state <= IDLE;
            neighbor_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign neighbor_bits = bits;

  // Checks
  neighbor_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    neighbor_start |-> state == IDLE && !fill_busy)
    else $error("%m: neighbor request during a fill");

endmodule
