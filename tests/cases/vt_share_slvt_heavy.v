// SLVT-heavy netlist
module slvt_heavy (a, b, y, z);
  input a;
  input b;
  output y;
  output z;
  wire n1;
  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_true (.A(n1), .Y(y));
  INVx1_ASAP7_75t_R u_false (.A(n1), .Y(z));
endmodule
