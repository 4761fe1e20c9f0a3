// Stand-in for gdec whose s_axis_tready flop has no reset, so it stays unknown
module gdec #(
  parameter int LANES = 3,
  parameter logic [5:0] RING_ID = 6'h21,
  localparam int SCAN_CHAINS = 8 * LANES + 5
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready,
  input  logic [7:0]             ring_in_data,
  input  logic                   ring_in_valid,
  output logic [7:0]             ring_out_data,
  output logic                   ring_out_valid,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  always_ff @(posedge core_clk) begin
    s_axis_tready <= s_axis_tready | s_axis_tvalid;
  end

  assign m_axis_tdata = '0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tlast = 1'b0;
  assign ring_out_data = '0;
  assign ring_out_valid = 1'b0;
  assign scan_out = '0;

endmodule
