/* small rqn_tile netlist for the floorplan check cases */
module rqn_tile(clk, rst_sync_n, scan_en, test_mode, scan_in, scan_out, cfg_valid, lnk_0_valid, lnk_0_credit,
    xo_1_valid, mi_1_valid, mo_0_valid, rc_0, pt_in_valid, pt_in_data, pt_out_valid, pt_out_data);
  input clk;
  input rst_sync_n;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input cfg_valid;
  input lnk_0_valid;
  output lnk_0_credit;
  output xo_1_valid;
  input mi_1_valid;
  output mo_0_valid;
  input [0:0] rc_0;
  input pt_in_valid;
  input [0:0] pt_in_data;
  output pt_out_valid;
  output [0:0] pt_out_data;
  wire valid_0_n;
  wire valid_1_n;
  wire grant_0_n;
  wire grant_1_n;
  wire count_0_n;
  wire count_1_n;
  wire data_0_n;
  wire pass_valid_n;
  wire credit;

  DFFHQNx1_ASAP7_75t_R \u_stage1.valid_0  (.CLK(clk), .D(lnk_0_valid), .QN(valid_0_n));
  DFFHQNx1_ASAP7_75t_R \u_stage1.valid_1  (.CLK(clk), .D(valid_0_n), .QN(valid_1_n));
  DFFHQNx1_ASAP7_75t_R \u_mid_switch.grant_0  (.CLK(clk), .D(mi_1_valid), .QN(grant_0_n));
  DFFHQNx1_ASAP7_75t_R \u_mid_switch.grant_1  (.CLK(clk), .D(grant_0_n), .QN(grant_1_n));
  DFFHQNx1_ASAP7_75t_R \u_ingress.count_0  (.CLK(clk), .D(rc_0[0]), .QN(count_0_n));
  DFFHQNx1_ASAP7_75t_R \u_ingress.count_1  (.CLK(clk), .D(count_0_n), .QN(count_1_n));
  DFFHQNx1_ASAP7_75t_R \u_passthru.data_0  (.CLK(clk), .D(pt_in_data[0]), .QN(data_0_n));
  DFFHQNx1_ASAP7_75t_R \u_passthru.valid  (.CLK(clk), .D(pt_in_valid), .QN(pass_valid_n));
  INVx1_ASAP7_75t_R _01_ (.A(count_1_n), .Y(credit));
  BUFx2_ASAP7_75t_R _02_ (.A(credit), .Y(lnk_0_credit));
  BUFx2_ASAP7_75t_R _03_ (.A(valid_1_n), .Y(xo_1_valid));
  BUFx2_ASAP7_75t_R _04_ (.A(grant_1_n), .Y(mo_0_valid));
  assign pt_out_data[0] = data_0_n;
  assign pt_out_valid = pass_valid_n;
  assign scan_out = 4'b0000;
endmodule
