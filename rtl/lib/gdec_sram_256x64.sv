// Single-port SRAM wrapper around the kit's fakeram_256x64 macro
module gdec_sram_256x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  // Asserted by the consumer in the cycle after a read whose data it registers
  input  logic         rd_take
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Enable only with an access
  read_used: assert property (@(posedge clk) $past(ce && !we) |-> rd_take)
    else $error("%m: read data of the previous cycle was not used");

endmodule
