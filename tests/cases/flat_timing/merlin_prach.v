module merlin_prach (core_clk, d, q);
  input core_clk;
  input [3:0] d;
  output [3:0] q;
  prach_lane u_lane0 (.core_clk(core_clk), .in_d(d[0]), .out_q(q[0]));
  prach_lane u_lane1 (.core_clk(core_clk), .in_d(d[1]), .out_q(q[1]));
  prach_lane u_lane2 (.core_clk(core_clk), .in_d(d[2]), .out_q(q[2]));
  prach_lane u_lane3 (.core_clk(core_clk), .in_d(d[3]), .out_q(q[3]));
endmodule
