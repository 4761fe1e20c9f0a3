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
 wire addr1_q;
 wire addr1_qn;
 wire data0_q;
 wire data0_qn;
 wire data1_q;
 wire data1_qn;
 wire ce_q;
 wire ce_qn;
 wire we_q;
 wire we_qn;
 wire mask_q;
 wire mask_qn;
 wire result0_qn;
 wire result1_qn;
 wire result0_d;
 wire result1_d;
 wire write_mix;
 wire low;
 wire [63:0] read_data;

 SDFHx1_ASAP7_75t_R \addr[0]$_DFF_P_  (.CLK(core_clk),
    .D(addr0_q),
    .QN(addr0_qn),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \addr[1]$_DFF_P_  (.CLK(core_clk),
    .D(addr1_q),
    .QN(addr1_qn),
    .SE(scan_en),
    .SI(addr0_qn));
 SDFHx1_ASAP7_75t_R \data[0]$_DFF_P_  (.CLK(core_clk),
    .D(data0_q),
    .QN(data0_qn),
    .SE(scan_en),
    .SI(addr1_qn));
 SDFHx1_ASAP7_75t_R \data[1]$_DFF_P_  (.CLK(core_clk),
    .D(data1_q),
    .QN(data1_qn),
    .SE(scan_en),
    .SI(data0_qn));
 SDFHx1_ASAP7_75t_R \ce$_DFF_P_  (.CLK(core_clk),
    .D(ce_q),
    .QN(ce_qn),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \we$_DFF_P_  (.CLK(core_clk),
    .D(we_q),
    .QN(we_qn),
    .SE(scan_en),
    .SI(ce_qn));
 SDFHx1_ASAP7_75t_R \mask$_DFF_P_  (.CLK(core_clk),
    .D(mask_q),
    .QN(mask_qn),
    .SE(scan_en),
    .SI(we_qn));
 SDFHx1_ASAP7_75t_R \result[0]$_DFF_P_  (.CLK(core_clk),
    .D(result0_d),
    .QN(result0_qn),
    .SE(scan_en),
    .SI(mask_qn));
 SDFHx1_ASAP7_75t_R \result[1]$_DFF_P_  (.CLK(core_clk),
    .D(result1_d),
    .QN(result1_qn),
    .SE(scan_en),
    .SI(result0_qn));
 INVx1_ASAP7_75t_R u_hold_addr0 (.A(addr0_qn),
    .Y(addr0_q));
 INVx1_ASAP7_75t_R u_hold_addr1 (.A(addr1_qn),
    .Y(addr1_q));
 INVx1_ASAP7_75t_R u_hold_data0 (.A(data0_qn),
    .Y(data0_q));
 INVx1_ASAP7_75t_R u_hold_data1 (.A(data1_qn),
    .Y(data1_q));
 INVx1_ASAP7_75t_R u_hold_ce (.A(ce_qn),
    .Y(ce_q));
 INVx1_ASAP7_75t_R u_hold_we (.A(we_qn),
    .Y(we_q));
 INVx1_ASAP7_75t_R u_hold_mask (.A(mask_qn),
    .Y(mask_q));
 TIELOx1_ASAP7_75t_R u_tie (.L(low));
 XOR2x2_ASAP7_75t_R u_write_mix (.A(data0_q),
    .B(data1_q),
    .Y(write_mix));
 fakeram7_128x64 \u_ram.u_macro  (.rd_out(read_data),
    .wd_in({low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      low, low, low, low, low, low, low, low, low,
      data1_q, write_mix}),
    .addr_in({low, low, low, low, low, addr1_q, addr0_q}),
    .we_in(we_q),
    .ce_in(ce_q),
    .clk(core_clk));
 XOR2x2_ASAP7_75t_R u_read_mix (.A(read_data[0]),
    .B(mask_q),
    .Y(result0_d));
 NAND2x1_ASAP7_75t_R u_read_gate (.A(read_data[1]),
    .B(data_in),
    .Y(result1_d));
 NOR2x1_ASAP7_75t_R u_out (.A(mask_qn),
    .B(result1_qn),
    .Y(data_out));
 assign scan_out[0] = data1_qn;
 assign scan_out[1] = result1_qn;
endmodule
