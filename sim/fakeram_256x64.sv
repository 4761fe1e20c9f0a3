// Behavioral model of the kit's fakeram_256x64 macro, pin-compatible with its LEF.
// Writes replace the row, a read gives the row before the write, and the read
// data is unknown after a cycle without ce_in. An unknown clock, ce_in, we_in
// or address bit makes unknown every row that the write may hit and the read data.
module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  function automatic bit may_hit(input int row, input logic [7:0] address);
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if ((address[bit_index] === 1'b0 || address[bit_index] === 1'b1) && address[bit_index] !== row[bit_index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (clk === 1'b1 && ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (clk !== 1'b0 && ce_in !== 1'b0 && we_in !== 1'b0) begin
      for (int row = 0; row < 256; row++) begin
        if (may_hit(row, addr_in)) begin
          mem[row] <= 'x;
        end
      end
    end

    if (clk === 1'b1 && ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
