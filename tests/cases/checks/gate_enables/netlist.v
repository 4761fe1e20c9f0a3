// A core_clk bank gate whose enable comes from a ring_clk flop, and which
// also clocks the first rank of a request synchronizer
module gdec (core_clk, ring_clk, scan_en, test_mode, ring_in_valid, data_in);
  input core_clk;
  input ring_clk;
  input scan_en;
  input test_mode;
  input ring_in_valid;
  input data_in;
  wire ring_state_n;
  wire enable;
  wire gated_clk;
  wire meta_n;
  wire word_n;

  DFFHQNx1_ASAP7_75t_R \u_ring_node.pending$_DFF_P_  (.CLK(ring_clk), .D(ring_in_valid), .QN(ring_state_n));
  INVx1_ASAP7_75t_R _1_ (.A(ring_state_n), .Y(enable));
  ICGx2_ASAP7_75t_R \clockgate$_1  (.CLK(core_clk), .ENA(enable), .SE(test_mode), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R \u_write_receiver.u_req_sync.meta$_DFF_P_  (.CLK(gated_clk), .D(data_in), .QN(meta_n));
  DFFHQNx1_ASAP7_75t_R \u_write_receiver.apply_data[0]$_DFFE_PP_  (.CLK(gated_clk), .D(data_in), .QN(word_n));
endmodule
