// Ring half of the ring write crossing
module gdec_write_sender (
  input  logic       ring_clk,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cross_rst_n,

  input  logic       launch,
  input  logic [2:0] launch_register,
  input  logic [7:0] launch_data,

  input  logic       ack,
  output logic       req,
  output logic [2:0] register_out,
  output logic [7:0] data_out,
  output logic       busy
);

  logic ack_seen;
  logic clear;

  gdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign clear = !rst_n | !cross_rst_n;

  always_ff @(posedge clk) begin
    if (clear) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (ack_seen) begin
      req <= 1'b0;
    end
  end

  // A reset clears the held word only after the request has dropped, so the
  // core never samples it while it changes.
  always_ff @(posedge clk) begin
    if (clear && !req) begin
      register_out <= '0;
      data_out     <= '0;
    end else if (launch && !clear) begin
      register_out <= launch_register;
      data_out     <= launch_data;
    end
  end

  assign busy = req | ack_seen;

  // Checks
  launch_when_free: assert property (@(posedge clk) disable iff (clear) launch |-> !busy)
    else $error("%m: write launched into a busy crossing");

  held_while_requested: assert property (@(posedge clk) disable iff (clear)
    req |=> (!req || ($stable(register_out) && $stable(data_out))))
    else $error("%m: write word changed while the request is up");

endmodule
