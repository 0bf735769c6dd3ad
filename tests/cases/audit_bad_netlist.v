// a netlist that breaks the approved cell list on purpose: removed cells and too much slvt
module audit_bad_leaf (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire n1;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  AOI221x1_ASAP7_75t_L u_aoi (.A1(n1), .A2(a), .B1(b), .B2(c), .C(a), .Y(y));
endmodule

module audit_bad_netlist (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clk;
  wire [1:0] n;
  ICGx1_ASAP7_75t_SL \u_gate.u_icg  (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_SL \q_reg[0]  (.CLK(gated_clk), .D(n[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \q_reg[1]  (.CLK(gated_clk), .D(n[1]), .QN(q[1]));
  audit_bad_leaf u_leaf0 (.a(d[0]), .b(d[1]), .c(enable), .y(n[0]));
  audit_bad_leaf u_leaf1 (.a(d[1]), .b(d[0]), .c(enable), .y(n[1]));
  INVx1_ASAP7_75t_SL u_inv (.A(enable), .Y());
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
