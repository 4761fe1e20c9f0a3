// Ring half of the status crossing: the shadow registers that reads are served from
module gdec_status_receiver (
  input  logic        ring_clk,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,

  input  logic        req,
  input  logic [29:0] fields_in,
  input  logic [31:0] count16_in,
  input  logic [95:0] count32_in,
  output logic        ack,

  // A read is between its value byte and its response
  input  logic        hold,

  output logic [29:0] fields,
  output logic [31:0] count16,
  output logic [95:0] count32,
  output logic        shadow_valid,
  output logic        busy
);

  localparam logic [29:0] FIELDS_RESET = {16'd0, 7'd0, 1'b0, 1'b1, 1'b1, 3'b111, 1'b0};

  logic req_seen;
  logic accept;

  gdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  assign accept = req_seen & !ack & !hold;

  always_ff @(posedge clk) begin
    if (!rst_n || !cross_rst_n) begin
      ack <= 1'b1;
    end else if (accept) begin
      ack <= 1'b1;
    end else if (!req_seen) begin
      ack <= 1'b0;
    end
  end

  // Shadows
  // A core reset returns them to the core's reset values, which are then
  // valid at once. After a ring reset they wait for the core to send the word.
  always_ff @(posedge clk) begin
    if (!rst_n || !cross_rst_n) begin
      fields  <= FIELDS_RESET;
      count16 <= '0;
      count32 <= '0;
    end else if (accept) begin
      fields  <= fields_in;
      count16 <= count16_in;
      count32 <= count32_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else if (!cross_rst_n || accept) begin
      shadow_valid <= 1'b1;
    end
  end

  assign busy = req_seen | ack;

endmodule
