// Lane busy flags and the registered status pulses of every lane
module gdec_lane_tracker #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] assign_lane,
  input  logic [LANES-1:0] status_done,
  input  logic [LANES-1:0] status_busy,
  input  logic [LANES-1:0] status_bin,
  input  logic [LANES-1:0] status_node,

  output logic [LANES-1:0] busy,
  output logic [2:0]       busy_sum,
  output logic [2:0]       bin_sum,
  output logic [2:0]       node_sum,
  output logic             active
);

  // Port registers
  logic [LANES-1:0] done_in;
  logic [LANES-1:0] busy_in;
  logic [LANES-1:0] bin_in;
  logic [LANES-1:0] node_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_in <= '0;
      busy_in <= '0;
      bin_in  <= '0;
      node_in <= '0;
    end else begin
      done_in <= status_done;
      busy_in <= status_busy;
      bin_in  <= status_bin;
      node_in <= status_node;
    end
  end

  // Busy flags
  // A flag is set by the assignment and cleared only by the lane's done pulse,
  // never by its idle report, because the idle report of a lane whose gate is
  // still shut stays 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy | assign_lane) & ~done_in;
    end
  end

  // Pulse sums
  function automatic logic [2:0] count_ones(input logic [LANES-1:0] bits);
    logic [2:0] total;
    total = 3'd0;
    for (int j = 0; j < LANES; j++) begin
      total = total + {2'd0, bits[j]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_sum <= 3'd0;
      bin_sum  <= 3'd0;
      node_sum <= 3'd0;
    end else begin
      busy_sum <= count_ones(busy_in);
      bin_sum  <= count_ones(bin_in);
      node_sum <= count_ones(node_in);
    end
  end

  assign active = (|done_in) | (|busy_in) | (|bin_in) | (|node_in) | (|busy_sum) | (|bin_sum) | (|node_sum);

  // Checks
  done_only_when_busy: assert property (@(posedge clk) disable iff (!rst_n) !(|(done_in & ~busy)))
    else $error("%m: done pulse from a lane that holds no slice");

endmodule
