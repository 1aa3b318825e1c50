// =====================================================================
// scan_spares.v : two short scan chains and a spare cluster
// =====================================================================

module scan_spares (clk, rst_n, scan_en, data_in, data_out, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clk;
 wire enable;
 wire q0;
 wire q0_inverted;
 wire q1;
 wire q2;
 wire q2_buffered;
 wire q3;
 wire d1;
 wire spare_0_low;

 // Chain 0: a rising-edge flop, an inverter, a falling-edge flop
 SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 INVx1_ASAP7_75t_L link_0 (.A(q0), .Y(q0_inverted));
 AND2x2_ASAP7_75t_L logic_0 (.A(q0), .B(rst_n), .Y(d1));
 SDFLx1_ASAP7_75t_L flop_1 (.CLK(clk), .D(d1), .SE(scan_en), .SI(q0_inverted), .QN(q1));
 BUFx2_ASAP7_75t_L out_0 (.A(q1), .Y(scan_out[0]));

 // Chain 1: two flops behind a clock gate that scan_en opens
 TIELOx1_ASAP7_75t_L tie_0 (.L(enable));
 ICGx2_ASAP7_75t_L gate_0 (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(gated_clk), .D(d1), .SE(scan_en), .SI(scan_in[1]), .QN(q2));
 BUFx2_ASAP7_75t_SL link_1 (.A(q2), .Y(q2_buffered));
 SDFHx2_ASAP7_75t_L flop_3 (.CLK(gated_clk), .D(q1), .SE(scan_en), .SI(q2_buffered), .QN(q3));
 INVx1_ASAP7_75t_L out_1 (.A(q3), .Y(scan_out[1]));
 INVx1_ASAP7_75t_L out_2 (.A(q3), .Y(data_out));

 // Spare cluster: every input on the tie cell, the outputs open
 TIELOx1_ASAP7_75t_L spare_0_tielox1_0 (.L(spare_0_low));
 NAND2x1_ASAP7_75t_L spare_0_nand2x1_0 (.A(spare_0_low), .B(spare_0_low));
 SDFHx1_ASAP7_75t_L spare_0_sdfhx1_0 (.CLK(spare_0_low), .D(spare_0_low), .SE(spare_0_low), .SI(spare_0_low));

 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
