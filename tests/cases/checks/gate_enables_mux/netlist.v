// A bank gate whose enable is a synchronized reset, taken from a
// multiplexer that test_mode holds on the synchronizer. The multiplexer
// repeats both data nets in its consensus term, as synthesis writes it.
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
  INVx1_ASAP7_75t_R _2_ (.A(test_mode), .Y(mode));
  OA222x2_ASAP7_75t_R _3_ (.A1(mode), .A2(pin), .B1(test_mode), .B2(held), .C1(pin), .C2(held), .Y(reset));
  ICGx2_ASAP7_75t_R \clockgate$_1  (.CLK(core_clk), .ENA(reset), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \u_merger.word[0]$_DFFE_PP_  (.CLK(gated_clk), .D(data_in), .QN(word_n));
endmodule
