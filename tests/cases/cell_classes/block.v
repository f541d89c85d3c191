module block(clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  DFFHQNx1_ASAP7_75t_R \u_core.state_reg$_DFF_P_  (.CLK(clk), .D(n1), .QN(n2));
  ICGx1_ASAP7_75t_R \u_core.u_clock_gate.u_icg  (.CLK(clk), .ENA(a), .SE(1'b0), .GCLK());
  INVx1_ASAP7_75t_R _000101_ (.A(n2), .Y(n1));
  TIELOx1_ASAP7_75t_R _000102_ (.L());
  fakeregfile_64x64 \u_core.u_sram.u_macro  (.rclk(clk));
endmodule
