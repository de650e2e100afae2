// Scan chains with two faults
module scan_broken (clk,
    scan_en,
    d,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire gated_clk;
 wire tie_low;
 wire si_0;
 wire qn_a0;
 wire qn_a0_n;
 wire qn_a1;
 wire qn_a2;
 wire qn_b0;
 wire qn_b1;
 wire qn_c0;
 wire qn_c1;

 // chain 0: the last flop sits behind a clock gate whose SE is tied low
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(tie_low),
    .SE(tie_low),
    .GCLK(gated_clk));
 HB1xp67_ASAP7_75t_R hold_pad0 (.A(scan_in[0]),
    .Y(si_0));
 SDFHx1_ASAP7_75t_R a0 (.CLK(clk),
    .D(d),
    .QN(qn_a0),
    .SE(scan_en),
    .SI(si_0));
 INVx1_ASAP7_75t_R a0_inv (.A(qn_a0),
    .Y(qn_a0_n));
 SDFHx1_ASAP7_75t_R a1 (.CLK(clk),
    .D(d),
    .QN(qn_a1),
    .SE(scan_en),
    .SI(qn_a0_n));
 SDFHx1_ASAP7_75t_R a2 (.CLK(gated_clk),
    .D(d),
    .QN(qn_a2),
    .SE(scan_en),
    .SI(qn_a1));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(qn_a2),
    .Y(scan_out[0]));

 // chain 1: the second flop's SI is tied low, so the chain breaks after b0
 SDFHx1_ASAP7_75t_R b0 (.CLK(clk),
    .D(d),
    .QN(qn_b0),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R b1 (.CLK(clk),
    .D(qn_b0),
    .QN(qn_b1),
    .SE(scan_en),
    .SI(tie_low));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(qn_b1),
    .Y(scan_out[1]));

 // chain 2: intact
 SDFHx1_ASAP7_75t_R c0 (.CLK(clk),
    .D(d),
    .QN(qn_c0),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R c1 (.CLK(clk),
    .D(qn_c0),
    .QN(qn_c1),
    .SE(scan_en),
    .SI(qn_c0));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(qn_c1),
    .Y(scan_out[2]));
endmodule
