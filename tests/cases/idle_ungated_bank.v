// Register bank on an ungated clock
module ungated_bank (clk, d, q);
  input clk;
  input [7:0] d;
  output [7:0] q;
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clk), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(clk), .D(d[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_flop4 (.CLK(clk), .D(d[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R u_flop5 (.CLK(clk), .D(d[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R u_flop6 (.CLK(clk), .D(d[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R u_flop7 (.CLK(clk), .D(d[7]), .QN(q[7]));
endmodule
