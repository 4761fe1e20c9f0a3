module gdec_lane (core_clk,
    data_in,
    data_out,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input core_clk;
 input data_in;
 output data_out;
 input scan_en;
 input test_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0_qn;
 wire a1_qn;
 wire a2_qn;
 wire b0_qn;
 wire b1_qn;
 wire mix;
 wire tie_high;
 wire a1_d;
 wire a0_n;
 wire term_ab;
 wire term_ac;
 wire term_bc;
 wire consensus;
 wire gate_enable;
 wire gated_clk;
 wire toggle;
 wire mode_n;
 wire func;
 wire merge;
 wire spare_n;
 wire scan_out_1;

 SDFHx1_ASAP7_75t_R \a[0]$_DFF_P_  (.CLK(core_clk),
    .D(mix),
    .QN(a0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \a[1]$_DFF_P_  (.CLK(core_clk),
    .D(a1_d),
    .QN(a1_qn),
    .SE(scan_en),
    .SI(a0_qn));
 SDFHx1_ASAP7_75t_R \a[2]$_DFF_P_  (.CLK(core_clk),
    .D(consensus),
    .QN(a2_qn),
    .SE(scan_en),
    .SI(a1_qn));
 XOR2x2_ASAP7_75t_R u_mix (.A(data_in),
    .B(a2_qn),
    .Y(mix));
 TIEHIx1_ASAP7_75t_R u_tie (.H(tie_high));
 NAND2x1_ASAP7_75t_R u_tied (.A(a0_qn),
    .B(tie_high),
    .Y(a1_d));
 INVx1_ASAP7_75t_R u_select_n (.A(a0_qn),
    .Y(a0_n));
 AND2x2_ASAP7_75t_R u_term_ab (.A(a0_qn),
    .B(a1_qn),
    .Y(term_ab));
 AND2x2_ASAP7_75t_R u_term_ac (.A(a0_n),
    .B(b0_qn),
    .Y(term_ac));
 AND2x2_ASAP7_75t_R u_redundant (.A(a1_qn),
    .B(b0_qn),
    .Y(term_bc));
 OR3x1_ASAP7_75t_R u_consensus (.A(term_ab),
    .B(term_ac),
    .C(term_bc),
    .Y(consensus));
 NOR2x1_ASAP7_75t_R u_enable (.A(a2_qn),
    .B(a1_qn),
    .Y(gate_enable));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(core_clk),
    .ENA(gate_enable),
    .GCLK(gated_clk),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_R \b[0]$_DFF_P_  (.CLK(gated_clk),
    .D(toggle),
    .QN(b0_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \b[1]$_DFF_P_  (.CLK(gated_clk),
    .D(merge),
    .QN(b1_qn),
    .SE(scan_en),
    .SI(b0_qn));
 XOR2x2_ASAP7_75t_R u_toggle (.A(a2_qn),
    .B(b1_qn),
    .Y(toggle));
 INVx1_ASAP7_75t_R u_mode_n (.A(test_mode),
    .Y(mode_n));
 AND2x2_ASAP7_75t_R u_func (.A(data_in),
    .B(mode_n),
    .Y(func));
 XOR2x2_ASAP7_75t_R u_merge (.A(func),
    .B(b0_qn),
    .Y(merge));
 INVx1_ASAP7_75t_R u_spare (.A(a1_qn),
    .Y(spare_n));
 NOR2x1_ASAP7_75t_R u_out (.A(a2_qn),
    .B(b1_qn),
    .Y(data_out));
 AND2x2_ASAP7_75t_R u_out_gate (.A(b1_qn),
    .B(scan_en),
    .Y(scan_out_1));
 assign scan_out[0] = a2_qn;
 assign scan_out[1] = scan_out_1;
endmodule
