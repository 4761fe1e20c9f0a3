// In-order reader of the current level queue. A row read brings two entries
// into a small entry queue, and with room for four a read can be in flight
// while the last entry is used, which gives one entry a cycle.
module gdec_queue_stream #(
  parameter int ENTRIES = 4,
  parameter bit KEEP_LASER = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         restart,
  input  logic [8:0]   restart_index,
  input  logic [9:0]   limit,
  input  logic         enable,

  // Row reads
  output logic         read_request,
  output logic [7:0]   read_row,
  input  logic         read_grant,
  input  logic         read_return,
  input  logic [127:0] read_data,

  // Entries
  output logic         valid,
  output logic [63:0]  entry,
  output logic [8:0]   index,
  input  logic         take,
  output logic         done
);

  localparam int POINTER = $clog2(ENTRIES);

  // Bit 63 of an entry is always 0, and the laser is dropped where unused.
  localparam int WIDTH = KEEP_LASER ? 63 : 56;

  function automatic logic [WIDTH-1:0] pack(input logic [63:0] word);
    if (KEEP_LASER) begin
      pack = WIDTH'(word[62:0]);
    end else begin
      pack = WIDTH'({word[62:61], word[53:0]});
    end
  endfunction

  function automatic logic [63:0] unpack(input logic [WIDTH-1:0] stored);
    if (KEEP_LASER) begin
      unpack = 64'(stored);
    end else begin
      unpack = {1'b0, stored[55:54], 7'd0, stored[53:0]};
    end
  endfunction

  logic [WIDTH-1:0]   queue [ENTRIES];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;
  logic [9:0]         fetch_index;
  logic [8:0]         head_index;
  logic               in_flight;
  logic               want_high;
  logic               want_low;
  logic [9:0]         fetch_pair_end;
  logic               more;
  logic               landing;
  logic [POINTER:0]   arriving;
  logic               popping;
  logic [POINTER:0]   count_after_hold;
  logic [POINTER:0]   count_after_pop;

  assign fetch_pair_end = {fetch_index[9:1], 1'b1};
  assign landing = read_return & ~restart;
  assign arriving = landing ? (POINTER + 1)'({1'b0, want_high} + {1'b0, want_low}) : '0;
  assign popping = take & valid;

  // The take comes late (from the point port in a drain), so both counts
  // are ready before it.
  assign count_after_hold = count + arriving;
  assign count_after_pop = count + arriving - (POINTER + 1)'(1);

  assign read_request = enable & ~restart & ~in_flight & more & (count <= (POINTER + 1)'(ENTRIES - 2));
  assign read_row = fetch_index[8:1];

  // Fetch
  // more is registered. After a read the next one waits for the data, which
  // leaves a cycle for the compare. A restart (which may come with a new
  // limit) holds the first read back by a cycle.
  logic settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      more <= 1'b0;
      settled <= 1'b0;
    end else if (restart) begin
      more <= 1'b0;
      settled <= 1'b0;
    end else begin
      more <= fetch_index < limit;
      settled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index <= 10'd0;
      in_flight <= 1'b0;
      want_high <= 1'b0;
      want_low <= 1'b0;
    end else if (restart) begin
      fetch_index <= {1'b0, restart_index};
      in_flight <= 1'b0;
    end else if (read_grant) begin
      fetch_index <= fetch_pair_end + 10'd1;
      in_flight <= 1'b1;
      want_high <= ~fetch_index[0];
      want_low <= fetch_pair_end < limit;
    end else if (read_return) begin
      in_flight <= 1'b0;
    end
  end

  // Entry queue
  // The even entry of a row sits in its upper half and comes first. Data that
  // returns across a restart is written but never counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        queue[i] <= '0;
      end
    end else if (read_return) begin
      if (want_high) begin
        queue[write_pointer] <= pack(read_data[127:64]);
      end
      if (want_high && want_low) begin
        queue[write_pointer + POINTER'(1)] <= pack(read_data[63:0]);
      end else if (want_low) begin
        queue[write_pointer] <= pack(read_data[63:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_index <= 9'd0;
    end else if (restart) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_index <= restart_index;
    end else begin
      write_pointer <= write_pointer + arriving[POINTER-1:0];
      if (popping) begin
        read_pointer <= read_pointer + POINTER'(1);
        head_index <= head_index + 9'd1;
      end
      count <= popping ? count_after_pop : count_after_hold;
    end
  end

  assign valid = count != '0;
  assign entry = unpack(queue[read_pointer]);
  assign index = head_index;
  assign done = settled & ~in_flight & ~valid & ~more;

  take_valid: assert property (@(posedge clk) disable iff (!rst_n) take |-> valid)
    else $error("%m: take without an entry");

endmodule
