// Core half of the ring write crossing.
// The acknowledge resets to 1 and falls only once the synchronized request is
// seen low, and after a core reset only once the ring has also been seen to
// pass through that reset, so a request launched before either reset is never
// taken. A write that was taken is applied even if the ring resets.
module gdec_write_receiver (
  input  logic       core_clk,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cross_rst_n,
  input  logic       ring_aligned,

  input  logic       req,
  input  logic [2:0] register_in,
  input  logic [7:0] data_in,
  output logic       ack,

  output logic       apply_valid,
  output logic [2:0] apply_register,
  output logic [7:0] apply_data,
  output logic       busy
);

  logic req_seen;
  logic accept;

  // The synchronizer resets to 1 so that a reset cannot fake a request at rest
  gdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign accept = req_seen & !ack;

  always_ff @(posedge clk) begin
    if (!rst_n || !cross_rst_n) begin
      ack <= 1'b1;
    end else if (accept) begin
      ack <= 1'b1;
    end else if (!req_seen && ring_aligned) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= accept & cross_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_register <= '0;
      apply_data     <= '0;
    end else if (accept && cross_rst_n) begin
      apply_register <= register_in;
      apply_data     <= data_in;
    end
  end

  assign busy = req_seen | ack | apply_valid;

  // Checks
  logic request_was_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_was_low <= 1'b0;
    end else if (accept) begin
      request_was_low <= 1'b0;
    end else if (!req_seen) begin
      request_was_low <= 1'b1;
    end
  end

  write_taken_once: assert property (@(posedge clk) disable iff (!rst_n) accept && cross_rst_n |-> request_was_low)
    else $error("%m: ring write taken twice");

endmodule
