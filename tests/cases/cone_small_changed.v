// The small netlist with r1 also cleared by en
module cone_small (clk, a, b, c, en, y);
  input clk;
  input a;
  input b;
  input c;
  input en;
  output y;
  wire n1;
  wire n2;
  wire d1;
  wire d2;
  wire q1n;
  wire q2n;
  wire en_n;
  wire d1_kept;

  NAND2x1_ASAP7_75t_L g1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_L g2 (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_L g3 (.A(n2), .B(c), .Y(d1_kept));
  INVx2_ASAP7_75t_L g5 (.A(en), .Y(en_n));
  AND2x2_ASAP7_75t_L g6 (.A(d1_kept), .B(en_n), .Y(d1));
  AND2x2_ASAP7_75t_L g4 (.A(n2), .B(en), .Y(d2));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(d1), .QN(q1n));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(d2), .QN(q2n));
  DFFHQNx1_ASAP7_75t_L r3 (.CLK(clk), .D(c), .QN(y));
endmodule
