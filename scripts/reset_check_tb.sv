`timescale 1ns / 1ps
// No control output of gdec is unknown once both resets have been released
`ifdef GDEC_X4
`define GDEC_TOP gdec_x4
`else
`define GDEC_TOP gdec
`endif

module reset_check_tb;

  import gdec_tb_pkg::LANES;

  localparam int SCAN_CHAINS = 8 * LANES + 5;
  localparam realtime CORE_PERIOD = 0.8333;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_PHASE = 3.217;

  // Ring cycles between the release of ring_rst_n and the first check, and
  // then the ring cycles over which every clock edge is checked
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 20;

  logic                   core_clk;
  logic                   ring_clk;
  logic                   core_rst_n;
  logic                   ring_rst_n;
  logic [63:0]            s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tlast;
  logic                   s_axis_tready;
  logic [63:0]            m_axis_tdata;
  logic                   m_axis_tvalid;
  logic                   m_axis_tlast;
  logic                   m_axis_tready;
  logic [7:0]             ring_in_data;
  logic                   ring_in_valid;
  logic [7:0]             ring_out_data;
  logic                   ring_out_valid;
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  bit checking;
  int checks;
  int unknown;

  `GDEC_TOP dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks as the testbench runs them, the ring clock off the core grid
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2);
      core_clk = ~core_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  function automatic void check_outputs(input string clock);
    checks++;
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_out_valid, scan_out})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%t at %s: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, ring_out_valid %b, scan_out %b",
                 $realtime, clock, s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_out_valid, scan_out);
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs("core_clk");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_outputs("ring_clk");
    end
  end

  // Reset sequence of the testbench: both resets from time zero, the core's
  // released on a falling core_clk edge after four ring cycles, then the ring's
  initial begin
    $timeformat(-9, 3, " ns", 12);
    checking = 1'b0;
    checks = 0;
    unknown = 0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    ring_in_data = '0;
    ring_in_valid = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    repeat (4) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge ring_clk);
    checking = 1'b0;

    if (checks == 0) begin
      $error("RESET CHECK FAIL: no clock edge was checked");
    end else if (unknown > 0) begin
      $error("RESET CHECK FAIL: control outputs unknown at %0d of %0d clock edges after reset", unknown, checks);
    end else begin
      $display("RESET CHECK PASS: control outputs known at all %0d clock edges from %0d ring cycles after reset, %0d lanes",
               checks, SETTLE_CYCLES, LANES);
    end
    $finish;
  end

endmodule
