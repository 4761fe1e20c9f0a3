// The same gate and multiplexer with its select on data_in, which no case
// analysis holds, so the enable follows the core_rst_n port through the
// consensus term as well as through the multiplexer's own input.
module gdec (core_clk, ring_clk, scan_en, test_mode, core_rst_n, data_in);
  input core_clk;
  input ring_clk;
  input scan_en;
  input test_mode;
  input core_rst_n;
  input data_in;
  wire held;
  wire pin;
  wire mode;
  wire reset;
  wire gated_clk;
  wire word_n;

  DFFHQNx1_ASAP7_75t_R \u_clock_reset.u_merge_reset_sync.held_n$_DFF_PN0_  (.CLK(core_clk), .D(data_in), .QN(held));
  INVx1_ASAP7_75t_R _1_ (.A(core_rst_n), .Y(pin));
  INVx1_ASAP7_75t_R _2_ (.A(data_in), .Y(mode));
  OA222x2_ASAP7_75t_R _3_ (.A1(mode), .A2(pin), .B1(data_in), .B2(held), .C1(pin), .C2(held), .Y(reset));
  ICGx2_ASAP7_75t_R \clockgate$_1  (.CLK(core_clk), .ENA(reset), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \u_merger.word[0]$_DFFE_PP_  (.CLK(gated_clk), .D(data_in), .QN(word_n));
endmodule
