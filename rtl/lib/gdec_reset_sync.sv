// Reset synchronizer: asserts at once, releases after two edges of clk
module gdec_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  input  logic bypass_n,
  output logic rst_out_n,
  output logic held_n
);

  logic meta;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta   <= 1'b0;
      held_n <= 1'b0;
    end else begin
      meta   <= 1'b1;
      held_n <= meta;
    end
  end

  // Scan shift drives the reset straight from the pin. A second rank takes
  // the first rank's held_n, not its rst_out_n, so that test_mode reaches
  // every reset through this one multiplexer and a change of mode cannot
  // pulse a reset through two paths.
  assign rst_out_n = test_mode ? bypass_n : held_n;

endmodule
