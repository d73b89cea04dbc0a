// Top whose path into the block is longer than the period

module dcp_tile (core_clk, d_in, q_out);
  input core_clk;
  input d_in;
  output q_out;
  wire l1, l2, l3, l4, l5, s_in, s_out;

  DFFHQNx1_ASAP7_75t_L launch (.CLK(core_clk), .D(d_in), .QN(l1));
  BUFx2_ASAP7_75t_L chain_a (.A(l1), .Y(l2));
  BUFx2_ASAP7_75t_L chain_b (.A(l2), .Y(l3));
  BUFx2_ASAP7_75t_L chain_c (.A(l3), .Y(l4));
  BUFx2_ASAP7_75t_L chain_d (.A(l4), .Y(l5));
  BUFx2_ASAP7_75t_L chain_e (.A(l5), .Y(s_in));
  dcp_slice u_slice0 (.core_clk(core_clk), .d_in(s_in), .q_out(s_out));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(core_clk), .D(s_out), .QN(q_out));
endmodule
