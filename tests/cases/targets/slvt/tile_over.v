module rqn_tile (clk, lnk_0_valid, xo_1_valid);
  input clk;
  input lnk_0_valid;
  output xo_1_valid;
  wire n1, n2, n3, n4, n5, n6;
  DFFHQNx1_ASAP7_75t_R \u_ingress_0.valid$_DFF_P_  (.CLK(clk), .D(lnk_0_valid), .QN(n1));
  INVx1_ASAP7_75t_SL _101_ (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L _102_ (.A(n2), .Y(n3));
  NAND2xp5_ASAP7_75t_SL _103_ (.A(n3), .B(n2), .Y(n4));
  INVx2_ASAP7_75t_SL _104_ (.A(n4), .Y(n5));
  BUFx4_ASAP7_75t_L _105_ (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_L \u_stage1.out_valid[1]$_DFF_P_  (.CLK(clk), .D(n6), .QN(xo_1_valid));
  INVx1_ASAP7_75t_SL hold7 (.A(n1));
  BUFx2_ASAP7_75t_R output8 (.A(n1));
  INVx1_ASAP7_75t_R _109_ (.A(n2));
  TAPCELL_ASAP7_75t_R TAP_1 ();
  TAPCELL_ASAP7_75t_R TAP_2 ();
endmodule
