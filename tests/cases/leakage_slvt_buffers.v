// Register beside idle SLVT buffers
module leaky_buffers (clk, d, q);
  input clk;
  input d;
  output q;
  wire high;
  TIEHIx1_ASAP7_75t_SL u_tie (.H(high));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q));
  BUFx12f_ASAP7_75t_SL u_buffer0 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer1 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer2 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer3 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer4 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer5 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer6 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer7 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer8 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer9 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer10 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer11 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer12 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer13 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer14 (.A(high), .Y());
  BUFx12f_ASAP7_75t_SL u_buffer15 (.A(high), .Y());
endmodule
