// Two-entry skid buffer with a registered ready
module gdec_skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // Ready may rise in the next cycle only while this is set
  input  logic             accept,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take_in;
  logic             out_free;
  logic             spare_valid_next;
  logic             refill_valid;
  logic [WIDTH-1:0] refill_data;

  assign take_in  = in_valid & in_ready;
  assign out_free = !out_valid | out_ready;
  assign empty    = !out_valid & !spare_valid;

  // The output word loads whenever the entry is free, valid or not, so that
  // out_ready and in_valid reach the wide enables through one gate only. The
  // spare entry is empty whenever in_ready is set.
  assign refill_valid = spare_valid | take_in;
  assign refill_data  = spare_valid ? spare_data : in_data;

  // Spare entry
  always_comb begin
    spare_valid_next = spare_valid;
    if (out_free) begin
      spare_valid_next = 1'b0;
    end else if (take_in) begin
      spare_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      in_ready    <= accept & !spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else if (take_in && out_valid) begin
      spare_data <= in_data;
    end
  end

  // Output entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= refill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else if (out_free) begin
      out_data <= refill_data;
    end
  end

endmodule
