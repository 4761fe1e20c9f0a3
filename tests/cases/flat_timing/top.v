module flat_case (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;
  wire a;
  wire b;
  DFFHQNx1_ASAP7_75t_R u_source (.CLK(core_clk), .D(din), .QN(a));
  gdec_lane u_lane (.clk(core_clk), .d(a), .q(b));
  DFFHQNx1_ASAP7_75t_R u_sink (.CLK(core_clk), .D(b), .QN(dout));
endmodule
