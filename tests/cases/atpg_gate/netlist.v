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

 wire addr0_q;
 wire addr0_qn;
 wire data0_q;
 wire data0_qn;
 wire ce_q;
 wire ce_qn;
 wire we_q;
 wire we_qn;
 wire count_q;
 wire count_qn;
 wire kept_q;
 wire kept_qn;
 wire gated_clk;
 wire low;
 wire [63:0] read_data;

 SDFHx1_ASAP7_75t_R \addr[0]$_DFF_P_  (.CLK(core_clk),
    .D(addr0_q),
    .QN(addr0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \data[0]$_DFF_P_  (.CLK(core_clk),
    .D(data0_q),
    .QN(data0_qn),
    .SE(scan_en),
    .SI(addr0_qn));
 SDFHx1_ASAP7_75t_R \ce$_DFF_P_  (.CLK(core_clk),
    .D(ce_q),
    .QN(ce_qn),
    .SE(scan_en),
    .SI(data0_qn));
 SDFHx1_ASAP7_75t_R \we$_DFF_P_  (.CLK(core_clk),
    .D(we_q),
    .QN(we_qn),
    .SE(scan_en),
    .SI(ce_qn));
 SDFHx1_ASAP7_75t_R \count$_DFF_P_  (.CLK(core_clk),
    .D(count_qn),
    .QN(count_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \kept$_DFF_P_  (.CLK(gated_clk),
    .D(count_q),
    .QN(kept_qn),
    .SE(scan_en),
    .SI(count_qn));
 INVx1_ASAP7_75t_R u_hold_addr0 (.A(addr0_qn),
    .Y(addr0_q));
 INVx1_ASAP7_75t_R u_hold_data0 (.A(data0_qn),
    .Y(data0_q));
 INVx1_ASAP7_75t_R u_hold_ce (.A(ce_qn),
    .Y(ce_q));
 INVx1_ASAP7_75t_R u_hold_we (.A(we_qn),
    .Y(we_q));
 INVx1_ASAP7_75t_R u_count (.A(count_qn),
    .Y(count_q));
 INVx1_ASAP7_75t_R u_kept (.A(kept_qn),
    .Y(kept_q));
 AND2x2_ASAP7_75t_R u_out (.A(kept_q),
    .B(data_in),
    .Y(data_out));
 TIELOx1_ASAP7_75t_R u_tie (.L(low));
 ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk),
    .ENA(read_data[0]),
    .SE(scan_en),
    .CLK(core_clk));
 fakeram7_128x64 \u_ram.u_macro  (.rd_out(read_data),
    .wd_in({low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      low, data0_q}),
    .addr_in({low, low, low, low, low, low, addr0_q}),
    .we_in(we_q),
    .ce_in(ce_q),
    .clk(core_clk));
 assign scan_out[0] = we_qn;
 assign scan_out[1] = kept_qn;
endmodule
