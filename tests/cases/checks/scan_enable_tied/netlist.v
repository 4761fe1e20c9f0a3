module gdec_lane (core_clk,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0_qn;
 wire a1_qn;
 wire a2_qn;
 wire b0_qn;
 wire b1_qn;
 wire b2_qn;
 wire scan_in_b;
 wire scan_out_0;
 wire scan_out_1;

 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(core_clk),
    .D(a2_qn),
    .QN(a0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \a[1]$_DFF_P_  (.CLK(core_clk),
    .D(a0_qn),
    .QN(a1_qn),
    .SE(scan_en),
    .SI(a0_qn));
 SDFHx1_ASAP7_75t_SL \a[2]$_DFF_P_  (.CLK(core_clk),
    .D(a1_qn),
    .QN(a2_qn),
    .SE(scan_en),
    .SI(a1_qn));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(a2_qn),
    .B(scan_en),
    .Y(scan_out_0));
 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[1]),
    .Y(scan_in_b));
 SDFHx1_ASAP7_75t_R \b[0]$_DFF_P_  (.CLK(core_clk),
    .D(b2_qn),
    .QN(b0_qn),
    .SE(scan_en),
    .SI(scan_in_b));
 SDFHx1_ASAP7_75t_R \b[1]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(b1_qn),
    .SE(1'b0),
    .SI(b0_qn));
 SDFHx1_ASAP7_75t_R \b[2]$_DFF_P_  (.CLK(core_clk),
    .D(b1_qn),
    .QN(b2_qn),
    .SE(scan_en),
    .SI(b1_qn));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(b2_qn),
    .B(scan_en),
    .Y(scan_out_1));
 assign scan_out[0] = scan_out_0;
 assign scan_out[1] = scan_out_1;
endmodule
