// Intact scan chains of unequal length
module scan_unbalanced (clk,
    scan_en,
    d,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire qn_a0;
 wire qn_a1;
 wire qn_a2;
 wire qn_a3;
 wire qn_b0;
 wire qn_c0;

 // chain 0: four flops, twice the mean of two
 SDFHx1_ASAP7_75t_R a0 (.CLK(clk),
    .D(d),
    .QN(qn_a0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R a1 (.CLK(clk),
    .D(qn_a0),
    .QN(qn_a1),
    .SE(scan_en),
    .SI(qn_a0));
 SDFHx1_ASAP7_75t_R a2 (.CLK(clk),
    .D(qn_a1),
    .QN(qn_a2),
    .SE(scan_en),
    .SI(qn_a1));
 SDFHx1_ASAP7_75t_R a3 (.CLK(clk),
    .D(qn_a2),
    .QN(qn_a3),
    .SE(scan_en),
    .SI(qn_a2));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(qn_a3),
    .Y(scan_out[0]));

 // chains 1 and 2: one flop each
 SDFHx1_ASAP7_75t_R b0 (.CLK(clk),
    .D(d),
    .QN(qn_b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(qn_b0),
    .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R c0 (.CLK(clk),
    .D(d),
    .QN(qn_c0),
    .SE(scan_en),
    .SI(scan_in[2]));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(qn_c0),
    .Y(scan_out[2]));
endmodule
