// A lane reset behind two bypass multiplexers, as the top had it before the
// second rank took the first rank's own output. The reset bypass check must fail.
module gdec_lane (core_clk, core_rst_n);
  input core_clk;
  input core_rst_n;
endmodule

module gdec (core_clk, core_rst_n, test_mode);
  input core_clk;
  input core_rst_n;
  input test_mode;
  wire test_mode_n;
  wire one;
  wire held1;
  wire rank1_n;
  wire held2;
  wire lane_rst_n;

  TIEHIx1_ASAP7_75t_R u_tie (.H(one));
  INVx1_ASAP7_75t_R u_select (.A(test_mode), .Y(test_mode_n));
  DFFASRHQNx1_ASAP7_75t_R u_held1 (.CLK(core_clk), .D(one), .RESETN(core_rst_n), .SETN(one), .QN(held1));
  AO22x1_ASAP7_75t_R u_bypass1 (.A1(test_mode), .A2(core_rst_n), .B1(test_mode_n), .B2(held1), .Y(rank1_n));
  DFFASRHQNx1_ASAP7_75t_R u_held2 (.CLK(core_clk), .D(one), .RESETN(rank1_n), .SETN(one), .QN(held2));
  AO22x1_ASAP7_75t_R u_bypass2 (.A1(test_mode), .A2(rank1_n), .B1(test_mode_n), .B2(held2), .Y(lane_rst_n));
  gdec_lane u_lane (.core_clk(core_clk), .core_rst_n(lane_rst_n));
endmodule
