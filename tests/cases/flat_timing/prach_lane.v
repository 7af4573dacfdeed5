module prach_lane (core_clk, in_d, out_q);
  input core_clk;
  input in_d;
  output out_q;
  wire n1, n2, n3;
  DFFHQNx1_ASAP7_75t_L r_in (.CLK(core_clk), .D(in_d), .QN(n1));
  INVx1_ASAP7_75t_L u1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L r_out (.CLK(core_clk), .D(n3), .QN(out_q));
endmodule
