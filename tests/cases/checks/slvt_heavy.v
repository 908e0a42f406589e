// Made-up slice netlist with 3 SLVT cells of 5 standard cells (60%), for the SLVT check
module osd_slice (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire q;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_SL \u_and.bit[0] (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_L \q_reg$_DFF_P_  (.CLK(clk), .D(n3), .QN(q));
  INVx1_ASAP7_75t_R u_out (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x64 u_macro (.clk(clk));
endmodule
