module cgp_quadrant (clk, in_a, in_b, out_y);
  input clk;
  input in_a;
  input in_b;
  output out_y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;
  wire n8;

  // three SLVT cells out of ten, with three physical-only LVT cells that must not count
  TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
  FILLERxp5_ASAP7_75t_L FILLER_0_0 ();
  DECAPx4_ASAP7_75t_L FILLER_0_1 ();
  NAND2xp5_ASAP7_75t_SL _001_ (.A(in_a), .B(in_b), .Y(n1));
  INVx1_ASAP7_75t_SL _002_ (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL \rebuffer[0] (.A(n2), .Y(n3));
  NOR2xp33_ASAP7_75t_L _003_ (.A(n3), .B(in_a), .Y(n4));
  INVx1_ASAP7_75t_L _004_ (.A(n4), .Y(n5));
  AND2x2_ASAP7_75t_L _005_ (.A(n5), .B(in_b), .Y(n6));
  OR2x2_ASAP7_75t_L _006_ (.A(n6), .B(n1), .Y(n7));
  BUFx2_ASAP7_75t_L _007_ (.A(n7), .Y(n8));
  DFFHQNx1_ASAP7_75t_L \state$_DFF_P_ (.CLK(clk), .D(n8), .QN(out_y));
  BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y());
endmodule
