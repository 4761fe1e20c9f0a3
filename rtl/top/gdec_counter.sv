// Wrapping event counter in 8-bit segments with registered carries
module gdec_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [STEP_BITS-1:0] step,
  output logic [WIDTH-1:0]     value
);

  localparam int SEGMENTS = WIDTH / 8;

  // Each segment adds the carry that the segment below produced a cycle
  // earlier, so no carry chain is longer than 8 bits. A value read while a
  // carry is pending is short, but a snapshot that takes segment k exactly k
  // cycles after segment 0 is exact. A segment is clocked only when it adds
  // something.
  logic [SEGMENTS-1:1] carry;

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_segment
    logic [7:0] sum;
    logic       carry_out;
    logic       adds;
    logic       segment_clk;

    if (s == 0) begin : g_low
      assign {carry_out, sum} = {1'b0, value[7:0]} + {{(9 - STEP_BITS){1'b0}}, step};
      assign adds = |step;
    end else begin : g_high
      assign {carry_out, sum} = {1'b0, value[8*s+7:8*s]} + {8'd0, carry[s]};
      assign adds = carry[s];
    end

    gdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (adds | !rst_n),
      .test_enable (test_mode),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      if (!rst_n) begin
        value[8*s+7:8*s] <= 8'd0;
      end else begin
        value[8*s+7:8*s] <= sum;
      end
    end

    if (s < SEGMENTS - 1) begin : g_carry
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          carry[s+1] <= 1'b0;
        end else begin
          carry[s+1] <= carry_out;
        end
      end
    end
  end

endmodule
