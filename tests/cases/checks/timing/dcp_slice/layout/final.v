// Block with a late clock branch, so that hold fails inside it

module dcp_slice (core_clk, d_in, q_out);
  input core_clk;
  input d_in;
  output q_out;
  wire c1, c2, c3, c4, q1, q2, n1;

  BUFx2_ASAP7_75t_L clkbuf_a (.A(core_clk), .Y(c1));
  BUFx2_ASAP7_75t_L clkbuf_b (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_L clkbuf_c (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_L clkbuf_d (.A(c3), .Y(c4));
  DFFHQNx1_ASAP7_75t_L first (.CLK(core_clk), .D(d_in), .QN(q1));
  DFFHQNx1_ASAP7_75t_L second (.CLK(c4), .D(q1), .QN(q2));
  BUFx2_ASAP7_75t_L out_buffer (.A(q2), .Y(n1));
  BUFx2_ASAP7_75t_L out_driver (.A(n1), .Y(q_out));
endmodule
