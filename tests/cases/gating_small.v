// =====================================================================
// gating_small.v : ten flops, nine of them behind clock gates
// =====================================================================

module gating_small (clk, enable, data_in, data_out);
 input clk;
 input enable;
 input data_in;
 output data_out;

 wire clk_buffered;
 wire gclk_a;
 wire gclk_a_buffered;
 wire gclk_a_inverted;
 wire gclk_b;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q6;
 wire q7;
 wire q8;

 // Clock tree
 BUFx4_ASAP7_75t_L root_0 (.A(clk), .Y(clk_buffered));
 ICGx2_ASAP7_75t_L gate_a (.CLK(clk_buffered), .ENA(enable), .SE(1'b0), .GCLK(gclk_a));
 ICGx2_ASAP7_75t_SL gate_b (.CLK(clk), .ENA(q0), .SE(1'b0), .GCLK(gclk_b));
 BUFx2_ASAP7_75t_L leaf_0 (.A(gclk_a), .Y(gclk_a_buffered));
 INVx2_ASAP7_75t_L leaf_1 (.A(gclk_a_buffered), .Y(gclk_a_inverted));

 // Flops
 DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(gclk_a), .D(data_in), .QN(q0));
 DFFHQNx1_ASAP7_75t_L flop_1 (.CLK(gclk_a), .D(q0), .QN(q1));
 DFFHQNx1_ASAP7_75t_L flop_2 (.CLK(gclk_a_buffered), .D(q1), .QN(q2));
 DFFHQNx1_ASAP7_75t_L flop_3 (.CLK(gclk_a_buffered), .D(q2), .QN(q3));
 DFFLQNx1_ASAP7_75t_L flop_4 (.CLK(gclk_a_inverted), .D(q3), .QN(q4));
 SDFHx1_ASAP7_75t_L flop_5 (.CLK(gclk_b), .D(q4), .SE(1'b0), .SI(1'b0), .QN(q5));
 SDFHx1_ASAP7_75t_L flop_6 (.CLK(gclk_b), .D(q5), .SE(1'b0), .SI(1'b0), .QN(q6));
 SDFHx1_ASAP7_75t_SL flop_7 (.CLK(gclk_b), .D(q6), .SE(1'b0), .SI(1'b0), .QN(q7));
 DFFHQNx2_ASAP7_75t_L flop_8 (.CLK(gclk_b), .D(q7), .QN(q8));
 DFFHQNx1_ASAP7_75t_L flop_9 (.CLK(clk_buffered), .D(q8), .QN(data_out));
endmodule
