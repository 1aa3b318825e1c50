// Small netlist for the cone comparison and control point tests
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

  NAND2x1_ASAP7_75t_L g1 (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_L g2 (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_L g3 (.A(n2), .B(c), .Y(d1));
  AND2x2_ASAP7_75t_L g4 (.A(n2), .B(en), .Y(d2));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk), .D(d1), .QN(q1n));
  DFFHQNx1_ASAP7_75t_L r2 (.CLK(clk), .D(d2), .QN(q2n));
  DFFHQNx1_ASAP7_75t_L r3 (.CLK(clk), .D(c), .QN(y));
endmodule
