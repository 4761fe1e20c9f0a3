// Register ring node: forwards every byte one cycle later and answers packets.
// A run of valid bytes is cut into four-byte packets. For a packet addressed
// to this block, the value of a read replaces byte 2 and the response code
// replaces byte 3 as they pass the forwarding stage, which runs ungated. The
// packet decode runs behind the ring gate, which opens on any ring byte, and
// acts on a packet once its response is in the forwarding stage: a write with
// response 0x01 enters the crossing, and a read of a low byte latches the
// upper bytes.
module gdec_ring_node #(
  parameter logic [5:0] RING_ID = 6'h21
) (
  input  logic        ring_clk,
  input  logic        clk,
  input  logic        rst_n,

  // Ring
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  // Core state
  input  logic        core_ready,
  input  logic        shadow_valid,
  input  logic [29:0] fields,
  input  logic [31:0] count16,
  input  logic [95:0] count32,

  // Write crossing
  input  logic        sender_busy,
  output logic        launch,
  output logic [2:0]  launch_register,
  output logic [7:0]  launch_data,

  output logic        hold,
  output logic        want
);

  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] IN_RESET = 8'h03;
  localparam logic [7:0] NO_REGISTER = 8'h04;

  // Shadow fields
  logic        run;
  logic [2:0]  profile;
  logic        stopped;
  logic        idle;
  logic        write_dropped;
  logic [6:0]  cal_index;
  logic [15:0] checksum;
  logic [15:0] slices_done;
  logic [15:0] slices_dropped;
  logic [31:0] bins_decoded;
  logic [31:0] busy_cycles;
  logic [31:0] nodes;

  assign run            = fields[0];
  assign profile        = fields[3:1];
  assign stopped        = fields[4];
  assign idle           = fields[5];
  assign write_dropped  = fields[6];
  assign cal_index      = fields[13:7];
  assign checksum       = fields[29:14];
  assign slices_done    = count16[15:0];
  assign slices_dropped = count16[31:16];
  assign bins_decoded           = count32[31:0];
  assign busy_cycles    = count32[63:32];
  assign nodes          = count32[95:64];

  // Forwarding stage
  logic [7:0] forward_data;
  logic       forward_valid;
  logic [1:0] position;
  logic [7:0] forward_next;

  assign ring_out_data  = forward_data;
  assign ring_out_valid = forward_valid;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      forward_data  <= '0;
      forward_valid <= 1'b0;
      position      <= '0;
    end else begin
      forward_data  <= forward_next;
      forward_valid <= ring_in_valid;
      position      <= (ring_in_valid && forward_valid) ? position + 2'd1 : 2'd0;
    end
  end

  // Packet decode
  logic       hit_read;
  logic       hit_write;
  logic [7:0] address;
  logic [7:0] value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_read  <= 1'b0;
      hit_write <= 1'b0;
    end else if (forward_valid && position == 2'd0) begin
      hit_read  <= (forward_data[7:6] == 2'b11) & (forward_data[5:0] == RING_ID);
      hit_write <= (forward_data[7:6] == 2'b10) & (forward_data[5:0] == RING_ID);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= '0;
    end else if (forward_valid && position == 2'd1) begin
      address <= forward_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value <= '0;
    end else if (forward_valid && position == 2'd2) begin
      value <= forward_data;
    end
  end

  // Register map
  function automatic logic readable(input logic [7:0] where);
    return (where <= 8'h02) | ((where >= 8'h04) & (where <= 8'h15)) | ((where >= 8'h20) & (where <= 8'h23));
  endfunction

  function automatic logic writable(input logic [7:0] where);
    return (where <= 8'h01) | ((where >= 8'h20) & (where <= 8'h23));
  endfunction

  // Latches of the upper bytes
  logic [7:0]  done_high;
  logic [7:0]  dropped_high;
  logic [23:0] bins_high;
  logic [23:0] busy_high;
  logic [23:0] nodes_high;
  logic [7:0]  checksum_high;

  logic [7:0] read_value;

  always_comb begin
    case (forward_data)
      8'h00:   read_value = {7'd0, run};
      8'h01:   read_value = {5'd0, profile};
      8'h02:   read_value = {4'd0, write_dropped, idle, stopped, run};
      8'h04:   read_value = slices_done[7:0];
      8'h05:   read_value = done_high;
      8'h06:   read_value = slices_dropped[7:0];
      8'h07:   read_value = dropped_high;
      8'h08:   read_value = bins_decoded[7:0];
      8'h09:   read_value = bins_high[7:0];
      8'h0A:   read_value = bins_high[15:8];
      8'h0B:   read_value = bins_high[23:16];
      8'h0C:   read_value = busy_cycles[7:0];
      8'h0D:   read_value = busy_high[7:0];
      8'h0E:   read_value = busy_high[15:8];
      8'h0F:   read_value = busy_high[23:16];
      8'h10:   read_value = nodes[7:0];
      8'h11:   read_value = nodes_high[7:0];
      8'h12:   read_value = nodes_high[15:8];
      8'h13:   read_value = nodes_high[23:16];
      8'h14:   read_value = checksum[7:0];
      8'h15:   read_value = checksum_high;
      8'h20:   read_value = {1'b0, cal_index};
      default: read_value = 8'h00;
    endcase
  end

  // Byte 2 of a read and byte 3 of any packet to this block
  logic       read_ready;
  logic       value_slot;
  logic       response_slot;
  logic       put_value;
  logic       value_sent;
  logic [7:0] response;

  assign read_ready    = core_ready & shadow_valid;
  assign value_slot    = ring_in_valid & forward_valid & (position == 2'd1);
  assign response_slot = ring_in_valid & forward_valid & (position == 2'd2) & (hit_read | hit_write);
  assign put_value     = value_slot & hit_read & readable(forward_data) & read_ready;

  // A read is answered as done only if byte 2 carried its value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_sent <= 1'b0;
    end else if (value_slot) begin
      value_sent <= put_value;
    end
  end

  always_comb begin
    if (hit_read && !readable(address)) begin
      response = NO_REGISTER;
    end else if (hit_write && !writable(address)) begin
      response = NO_REGISTER;
    end else if (hit_read && !(value_sent && core_ready)) begin
      response = IN_RESET;
    end else if (hit_write && !core_ready) begin
      response = IN_RESET;
    end else if (hit_write && sender_busy) begin
      response = BUSY;
    end else begin
      response = DONE;
    end
  end

  always_comb begin
    if (put_value) begin
      forward_next = read_value;
    end else if (response_slot) begin
      forward_next = response;
    end else begin
      forward_next = ring_in_data;
    end
  end

  // Packet done
  // The crossing cannot turn busy between the response and the launch,
  // because only a launch raises its request.
  logic answered;

  assign answered        = forward_valid & (position == 2'd3) & (forward_data == DONE);
  assign launch          = answered & hit_write;
  assign launch_register = {address[5], address[1:0]};
  assign launch_data     = value;

  // Reading a low byte latches the upper bytes of the same value
  logic latch_read;

  assign latch_read = answered & hit_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_high     <= '0;
      dropped_high  <= '0;
      bins_high     <= '0;
      busy_high     <= '0;
      nodes_high    <= '0;
      checksum_high <= '0;
    end else if (latch_read) begin
      case (address)
        8'h04:   done_high     <= slices_done[15:8];
        8'h06:   dropped_high  <= slices_dropped[15:8];
        8'h08:   bins_high     <= bins_decoded[31:8];
        8'h0C:   busy_high     <= busy_cycles[31:8];
        8'h10:   nodes_high    <= nodes[31:8];
        8'h14:   checksum_high <= checksum[15:8];
        default: begin
        end
      endcase
    end
  end

  // The shadows must not change between a read's value byte and its latch
  assign hold = forward_valid & ((position == 2'd1) | (position == 2'd2)) & hit_read;

  assign want = ring_in_valid | forward_valid;

endmodule
