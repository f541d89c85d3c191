// Warbler-RQN top level

module warbler_rqn
  import rqn_pkg::*;
(
  input  logic clk,
  input  logic hclk,
  input  logic rst_n,
  input  logic lnk_0_valid,
  input  logic [FLIT_W-1:0] lnk_0_flit,
  output logic lnk_0_credit,
  input  logic lnk_1_valid,
  input  logic [FLIT_W-1:0] lnk_1_flit,
  output logic lnk_1_credit,
  input  logic lnk_2_valid,
  input  logic [FLIT_W-1:0] lnk_2_flit,
  output logic lnk_2_credit,
  input  logic lnk_3_valid,
  input  logic [FLIT_W-1:0] lnk_3_flit,
  output logic lnk_3_credit,
  input  logic lnk_4_valid,
  input  logic [FLIT_W-1:0] lnk_4_flit,
  output logic lnk_4_credit,
  input  logic lnk_5_valid,
  input  logic [FLIT_W-1:0] lnk_5_flit,
  output logic lnk_5_credit,
  input  logic lnk_6_valid,
  input  logic [FLIT_W-1:0] lnk_6_flit,
  output logic lnk_6_credit,
  input  logic lnk_7_valid,
  input  logic [FLIT_W-1:0] lnk_7_flit,
  output logic lnk_7_credit,
  input  logic lnk_8_valid,
  input  logic [FLIT_W-1:0] lnk_8_flit,
  output logic lnk_8_credit,
  input  logic lnk_9_valid,
  input  logic [FLIT_W-1:0] lnk_9_flit,
  output logic lnk_9_credit,
  input  logic lnk_10_valid,
  input  logic [FLIT_W-1:0] lnk_10_flit,
  output logic lnk_10_credit,
  input  logic lnk_11_valid,
  input  logic [FLIT_W-1:0] lnk_11_flit,
  output logic lnk_11_credit,
  input  logic lnk_12_valid,
  input  logic [FLIT_W-1:0] lnk_12_flit,
  output logic lnk_12_credit,
  input  logic lnk_13_valid,
  input  logic [FLIT_W-1:0] lnk_13_flit,
  output logic lnk_13_credit,
  input  logic lnk_14_valid,
  input  logic [FLIT_W-1:0] lnk_14_flit,
  output logic lnk_14_credit,
  input  logic lnk_15_valid,
  input  logic [FLIT_W-1:0] lnk_15_flit,
  output logic lnk_15_credit,
  output logic vg_0_valid,
  output logic [FLIT_W-1:0] vg_0_flit,
  input  logic vg_0_ready,
  output logic vg_1_valid,
  output logic [FLIT_W-1:0] vg_1_flit,
  input  logic vg_1_ready,
  output logic vg_2_valid,
  output logic [FLIT_W-1:0] vg_2_flit,
  input  logic vg_2_ready,
  output logic vg_3_valid,
  output logic [FLIT_W-1:0] vg_3_flit,
  input  logic vg_3_ready,
  output logic vg_4_valid,
  output logic [FLIT_W-1:0] vg_4_flit,
  input  logic vg_4_ready,
  output logic vg_5_valid,
  output logic [FLIT_W-1:0] vg_5_flit,
  input  logic vg_5_ready,
  output logic vg_6_valid,
  output logic [FLIT_W-1:0] vg_6_flit,
  input  logic vg_6_ready,
  output logic vg_7_valid,
  output logic [FLIT_W-1:0] vg_7_flit,
  input  logic vg_7_ready,
  input  logic pt_0_in_valid,
  input  logic [PT_W-1:0] pt_0_in_data,
  output logic pt_0_out_valid,
  output logic [PT_W-1:0] pt_0_out_data,
  input  logic pt_1_in_valid,
  input  logic [PT_W-1:0] pt_1_in_data,
  output logic pt_1_out_valid,
  output logic [PT_W-1:0] pt_1_out_data,
  input  logic ahb_hresetn,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_TOP-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_TOP-1:0] scan_out
);

  logic rst_pipe_n;

  logic [LINKS-1:0] link_valid;
  logic [LINKS-1:0][FLIT_W-1:0] link_flit;
  logic [LINKS-1:0] link_credit;

  logic [TILES-1:0][7:1] xo_valid;
  logic [TILES-1:0][7:1][FLIT_W-1:0] xo_flit;
  logic [TILES-1:0][7:1] xo_credit;
  logic [TILES-1:0][7:1] mi_valid;
  logic [TILES-1:0][7:1][FLIT_W-1:0] mi_flit;
  logic [TILES-1:0][7:1] mi_credit;

  logic [VAULT_GROUPS-1:0][TILES-1:0] mo_valid;
  logic [VAULT_GROUPS-1:0][TILES-1:0][FLIT_W-1:0] mo_flit;
  logic [VAULT_GROUPS-1:0][TILES-1:0] mo_credit;
  logic [VAULT_GROUPS-1:0][LINKS-1:0] release_credit;

  logic [VAULT_GROUPS-1:0] vg_valid;
  logic [VAULT_GROUPS-1:0][FLIT_W-1:0] vg_flit;
  logic [VAULT_GROUPS-1:0] vg_ready;
  logic [VAULT_GROUPS-1:0] delivered;
  logic [VAULT_GROUPS-1:0][6:0] rob_count;

  logic [1:0][4:0] pt_valid;
  logic [1:0][4:0][PT_W-1:0] pt_data;

  logic [31:0] hash_seed;
  logic [7:0] path_mask;
  logic [2:0] mid_credits;
  logic [2:0] rob_credits;
  logic config_written;
  logic core_in_reset;
  logic config_pending;
  logic counter_wait;
  logic counter_clear;
  logic [4:0] counter_index;
  logic counter_done;
  logic [31:0] counter_data;

  logic [31:0] cfg_hash_seed;
  logic [7:0] cfg_path_mask;
  logic [2:0] cfg_mid_credits;
  logic [2:0] cfg_rob_credits;
  logic cfg_valid;
  logic [4:0] read_index;
  logic [31:0] read_data;
  logic peak_clear;

  // Synchronize the core reset
  rqn_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_pipe_n(rst_pipe_n)
  );

  // Gather the link ports
  assign link_valid[0] = lnk_0_valid;
  assign link_flit[0] = lnk_0_flit;
  assign lnk_0_credit = link_credit[0];
  assign link_valid[1] = lnk_1_valid;
  assign link_flit[1] = lnk_1_flit;
  assign lnk_1_credit = link_credit[1];
  assign link_valid[2] = lnk_2_valid;
  assign link_flit[2] = lnk_2_flit;
  assign lnk_2_credit = link_credit[2];
  assign link_valid[3] = lnk_3_valid;
  assign link_flit[3] = lnk_3_flit;
  assign lnk_3_credit = link_credit[3];
  assign link_valid[4] = lnk_4_valid;
  assign link_flit[4] = lnk_4_flit;
  assign lnk_4_credit = link_credit[4];
  assign link_valid[5] = lnk_5_valid;
  assign link_flit[5] = lnk_5_flit;
  assign lnk_5_credit = link_credit[5];
  assign link_valid[6] = lnk_6_valid;
  assign link_flit[6] = lnk_6_flit;
  assign lnk_6_credit = link_credit[6];
  assign link_valid[7] = lnk_7_valid;
  assign link_flit[7] = lnk_7_flit;
  assign lnk_7_credit = link_credit[7];
  assign link_valid[8] = lnk_8_valid;
  assign link_flit[8] = lnk_8_flit;
  assign lnk_8_credit = link_credit[8];
  assign link_valid[9] = lnk_9_valid;
  assign link_flit[9] = lnk_9_flit;
  assign lnk_9_credit = link_credit[9];
  assign link_valid[10] = lnk_10_valid;
  assign link_flit[10] = lnk_10_flit;
  assign lnk_10_credit = link_credit[10];
  assign link_valid[11] = lnk_11_valid;
  assign link_flit[11] = lnk_11_flit;
  assign lnk_11_credit = link_credit[11];
  assign link_valid[12] = lnk_12_valid;
  assign link_flit[12] = lnk_12_flit;
  assign lnk_12_credit = link_credit[12];
  assign link_valid[13] = lnk_13_valid;
  assign link_flit[13] = lnk_13_flit;
  assign lnk_13_credit = link_credit[13];
  assign link_valid[14] = lnk_14_valid;
  assign link_flit[14] = lnk_14_flit;
  assign lnk_14_credit = link_credit[14];
  assign link_valid[15] = lnk_15_valid;
  assign link_flit[15] = lnk_15_flit;
  assign lnk_15_credit = link_credit[15];

  // Gather the vault-group ports
  assign vg_0_valid = vg_valid[0];
  assign vg_0_flit = vg_flit[0];
  assign vg_ready[0] = vg_0_ready;
  assign vg_1_valid = vg_valid[1];
  assign vg_1_flit = vg_flit[1];
  assign vg_ready[1] = vg_1_ready;
  assign vg_2_valid = vg_valid[2];
  assign vg_2_flit = vg_flit[2];
  assign vg_ready[2] = vg_2_ready;
  assign vg_3_valid = vg_valid[3];
  assign vg_3_flit = vg_flit[3];
  assign vg_ready[3] = vg_3_ready;
  assign vg_4_valid = vg_valid[4];
  assign vg_4_flit = vg_flit[4];
  assign vg_ready[4] = vg_4_ready;
  assign vg_5_valid = vg_valid[5];
  assign vg_5_flit = vg_flit[5];
  assign vg_ready[5] = vg_5_ready;
  assign vg_6_valid = vg_valid[6];
  assign vg_6_flit = vg_flit[6];
  assign vg_ready[6] = vg_6_ready;
  assign vg_7_valid = vg_valid[7];
  assign vg_7_flit = vg_flit[7];
  assign vg_ready[7] = vg_7_ready;

  // Chain the pass-through bus down each column
  assign pt_valid[0][0] = pt_0_in_valid;
  assign pt_data[0][0] = pt_0_in_data;
  assign pt_0_out_valid = pt_valid[0][4];
  assign pt_0_out_data = pt_data[0][4];
  assign pt_valid[1][0] = pt_1_in_valid;
  assign pt_data[1][0] = pt_1_in_data;
  assign pt_1_out_valid = pt_valid[1][4];
  assign pt_1_out_data = pt_data[1][4];

  // Send first-stage output r of tile t to input r of middle switch t + r
  for (genvar t = 0; t < TILES; t++) begin : g_first_stage
    for (genvar r = 1; r < 8; r++) begin : g_offset
      assign mi_valid[(t + r) % TILES][r] = xo_valid[t][r];
      assign mi_flit[(t + r) % TILES][r] = xo_flit[t][r];
      assign xo_credit[t][r] = mi_credit[(t + r) % TILES][r];
    end
  end

  // Scan chains of the top are stitched after placement, so the RTL ties
  // their outputs low
  assign scan_out[SCAN_CHAINS_TOP-1:TILES*SCAN_CHAINS_TILE] = '0;

  // Tile 0
  rqn_tile u_tile_0 (
    .clk(clk),
    .rst_sync_n(rst_pipe_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .cfg_tile_id(3'd0),
    .cfg_hash_seed(cfg_hash_seed),
    .cfg_path_mask(cfg_path_mask),
    .cfg_mid_credits(cfg_mid_credits),
    .cfg_rob_credits(cfg_rob_credits),
    .cfg_valid(cfg_valid),
    .lnk_0_valid(link_valid[0]),
    .lnk_0_flit(link_flit[0]),
    .lnk_0_credit(link_credit[0]),
    .lnk_1_valid(link_valid[1]),
    .lnk_1_flit(link_flit[1]),
    .lnk_1_credit(link_credit[1]),
    .xo_1_valid(xo_valid[0][1]),
    .xo_1_flit(xo_flit[0][1]),
    .xo_1_credit(xo_credit[0][1]),
    .xo_2_valid(xo_valid[0][2]),
    .xo_2_flit(xo_flit[0][2]),
    .xo_2_credit(xo_credit[0][2]),
    .xo_3_valid(xo_valid[0][3]),
    .xo_3_flit(xo_flit[0][3]),
    .xo_3_credit(xo_credit[0][3]),
    .xo_4_valid(xo_valid[0][4]),
    .xo_4_flit(xo_flit[0][4]),
    .xo_4_credit(xo_credit[0][4]),
    .xo_5_valid(xo_valid[0][5]),
    .xo_5_flit(xo_flit[0][5]),
    .xo_5_credit(xo_credit[0][5]),
    .xo_6_valid(xo_valid[0][6]),
    .xo_6_flit(xo_flit[0][6]),
    .xo_6_credit(xo_credit[0][6]),
    .xo_7_valid(xo_valid[0][7]),
    .xo_7_flit(xo_flit[0][7]),
    .xo_7_credit(xo_credit[0][7]),
    .mi_1_valid(mi_valid[0][1]),
    .mi_1_flit(mi_flit[0][1]),
    .mi_1_credit(mi_credit[0][1]),
    .mi_2_valid(mi_valid[0][2]),
    .mi_2_flit(mi_flit[0][2]),
    .mi_2_credit(mi_credit[0][2]),
    .mi_3_valid(mi_valid[0][3]),
    .mi_3_flit(mi_flit[0][3]),
    .mi_3_credit(mi_credit[0][3]),
    .mi_4_valid(mi_valid[0][4]),
    .mi_4_flit(mi_flit[0][4]),
    .mi_4_credit(mi_credit[0][4]),
    .mi_5_valid(mi_valid[0][5]),
    .mi_5_flit(mi_flit[0][5]),
    .mi_5_credit(mi_credit[0][5]),
    .mi_6_valid(mi_valid[0][6]),
    .mi_6_flit(mi_flit[0][6]),
    .mi_6_credit(mi_credit[0][6]),
    .mi_7_valid(mi_valid[0][7]),
    .mi_7_flit(mi_flit[0][7]),
    .mi_7_credit(mi_credit[0][7]),
    .mo_0_valid(mo_valid[0][0]),
    .mo_0_flit(mo_flit[0][0]),
    .mo_0_credit(mo_credit[0][0]),
    .mo_1_valid(mo_valid[1][0]),
    .mo_1_flit(mo_flit[1][0]),
    .mo_1_credit(mo_credit[1][0]),
    .mo_2_valid(mo_valid[2][0]),
    .mo_2_flit(mo_flit[2][0]),
    .mo_2_credit(mo_credit[2][0]),
    .mo_3_valid(mo_valid[3][0]),
    .mo_3_flit(mo_flit[3][0]),
    .mo_3_credit(mo_credit[3][0]),
    .mo_4_valid(mo_valid[4][0]),
    .mo_4_flit(mo_flit[4][0]),
    .mo_4_credit(mo_credit[4][0]),
    .mo_5_valid(mo_valid[5][0]),
    .mo_5_flit(mo_flit[5][0]),
    .mo_5_credit(mo_credit[5][0]),
    .mo_6_valid(mo_valid[6][0]),
    .mo_6_flit(mo_flit[6][0]),
    .mo_6_credit(mo_credit[6][0]),
    .mo_7_valid(mo_valid[7][0]),
    .mo_7_flit(mo_flit[7][0]),
    .mo_7_credit(mo_credit[7][0]),
    .rc_0(release_credit[0][1:0]),
    .rc_1(release_credit[1][1:0]),
    .rc_2(release_credit[2][1:0]),
    .rc_3(release_credit[3][1:0]),
    .rc_4(release_credit[4][1:0]),
    .rc_5(release_credit[5][1:0]),
    .rc_6(release_credit[6][1:0]),
    .rc_7(release_credit[7][1:0]),
    .pt_in_valid(pt_valid[0][0]),
    .pt_in_data(pt_data[0][0]),
    .pt_out_valid(pt_valid[0][1]),
    .pt_out_data(pt_data[0][1])
  );

  // Tile 1
  rqn_tile u_tile_1 (
    .clk(clk),
    .rst_sync_n(rst_pipe_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .cfg_tile_id(3'd1),
    .cfg_hash_seed(cfg_hash_seed),
    .cfg_path_mask(cfg_path_mask),
    .cfg_mid_credits(cfg_mid_credits),
    .cfg_rob_credits(cfg_rob_credits),
    .cfg_valid(cfg_valid),
    .lnk_0_valid(link_valid[2]),
    .lnk_0_flit(link_flit[2]),
    .lnk_0_credit(link_credit[2]),
    .lnk_1_valid(link_valid[3]),
    .lnk_1_flit(link_flit[3]),
    .lnk_1_credit(link_credit[3]),
    .xo_1_valid(xo_valid[1][1]),
    .xo_1_flit(xo_flit[1][1]),
    .xo_1_credit(xo_credit[1][1]),
    .xo_2_valid(xo_valid[1][2]),
    .xo_2_flit(xo_flit[1][2]),
    .xo_2_credit(xo_credit[1][2]),
    .xo_3_valid(xo_valid[1][3]),
    .xo_3_flit(xo_flit[1][3]),
    .xo_3_credit(xo_credit[1][3]),
    .xo_4_valid(xo_valid[1][4]),
    .xo_4_flit(xo_flit[1][4]),
    .xo_4_credit(xo_credit[1][4]),
    .xo_5_valid(xo_valid[1][5]),
    .xo_5_flit(xo_flit[1][5]),
    .xo_5_credit(xo_credit[1][5]),
    .xo_6_valid(xo_valid[1][6]),
    .xo_6_flit(xo_flit[1][6]),
    .xo_6_credit(xo_credit[1][6]),
    .xo_7_valid(xo_valid[1][7]),
    .xo_7_flit(xo_flit[1][7]),
    .xo_7_credit(xo_credit[1][7]),
    .mi_1_valid(mi_valid[1][1]),
    .mi_1_flit(mi_flit[1][1]),
    .mi_1_credit(mi_credit[1][1]),
    .mi_2_valid(mi_valid[1][2]),
    .mi_2_flit(mi_flit[1][2]),
    .mi_2_credit(mi_credit[1][2]),
    .mi_3_valid(mi_valid[1][3]),
    .mi_3_flit(mi_flit[1][3]),
    .mi_3_credit(mi_credit[1][3]),
    .mi_4_valid(mi_valid[1][4]),
    .mi_4_flit(mi_flit[1][4]),
    .mi_4_credit(mi_credit[1][4]),
    .mi_5_valid(mi_valid[1][5]),
    .mi_5_flit(mi_flit[1][5]),
    .mi_5_credit(mi_credit[1][5]),
    .mi_6_valid(mi_valid[1][6]),
    .mi_6_flit(mi_flit[1][6]),
    .mi_6_credit(mi_credit[1][6]),
    .mi_7_valid(mi_valid[1][7]),
    .mi_7_flit(mi_flit[1][7]),
    .mi_7_credit(mi_credit[1][7]),
    .mo_0_valid(mo_valid[0][1]),
    .mo_0_flit(mo_flit[0][1]),
    .mo_0_credit(mo_credit[0][1]),
    .mo_1_valid(mo_valid[1][1]),
    .mo_1_flit(mo_flit[1][1]),
    .mo_1_credit(mo_credit[1][1]),
    .mo_2_valid(mo_valid[2][1]),
    .mo_2_flit(mo_flit[2][1]),
    .mo_2_credit(mo_credit[2][1]),
    .mo_3_valid(mo_valid[3][1]),
    .mo_3_flit(mo_flit[3][1]),
    .mo_3_credit(mo_credit[3][1]),
    .mo_4_valid(mo_valid[4][1]),
    .mo_4_flit(mo_flit[4][1]),
    .mo_4_credit(mo_credit[4][1]),
    .mo_5_valid(mo_valid[5][1]),
    .mo_5_flit(mo_flit[5][1]),
    .mo_5_credit(mo_credit[5][1]),
    .mo_6_valid(mo_valid[6][1]),
    .mo_6_flit(mo_flit[6][1]),
    .mo_6_credit(mo_credit[6][1]),
    .mo_7_valid(mo_valid[7][1]),
    .mo_7_flit(mo_flit[7][1]),
    .mo_7_credit(mo_credit[7][1]),
    .rc_0(release_credit[0][3:2]),
    .rc_1(release_credit[1][3:2]),
    .rc_2(release_credit[2][3:2]),
    .rc_3(release_credit[3][3:2]),
    .rc_4(release_credit[4][3:2]),
    .rc_5(release_credit[5][3:2]),
    .rc_6(release_credit[6][3:2]),
    .rc_7(release_credit[7][3:2]),
    .pt_in_valid(pt_valid[0][1]),
    .pt_in_data(pt_data[0][1]),
    .pt_out_valid(pt_valid[0][2]),
    .pt_out_data(pt_data[0][2])
  );

  // Tile 2
  rqn_tile u_tile_2 (
    .clk(clk),
    .rst_sync_n(rst_pipe_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .cfg_tile_id(3'd2),
    .cfg_hash_seed(cfg_hash_seed),
    .cfg_path_mask(cfg_path_mask),
    .cfg_mid_credits(cfg_mid_credits),
    .cfg_rob_credits(cfg_rob_credits),
    .cfg_valid(cfg_valid),
    .lnk_0_valid(link_valid[4]),
    .lnk_0_flit(link_flit[4]),
    .lnk_0_credit(link_credit[4]),
    .lnk_1_valid(link_valid[5]),
    .lnk_1_flit(link_flit[5]),
    .lnk_1_credit(link_credit[5]),
    .xo_1_valid(xo_valid[2][1]),
    .xo_1_flit(xo_flit[2][1]),
    .xo_1_credit(xo_credit[2][1]),
    .xo_2_valid(xo_valid[2][2]),
    .xo_2_flit(xo_flit[2][2]),
    .xo_2_credit(xo_credit[2][2]),
    .xo_3_valid(xo_valid[2][3]),
    .xo_3_flit(xo_flit[2][3]),
    .xo_3_credit(xo_credit[2][3]),
    .xo_4_valid(xo_valid[2][4]),
    .xo_4_flit(xo_flit[2][4]),
    .xo_4_credit(xo_credit[2][4]),
    .xo_5_valid(xo_valid[2][5]),
    .xo_5_flit(xo_flit[2][5]),
    .xo_5_credit(xo_credit[2][5]),
    .xo_6_valid(xo_valid[2][6]),
    .xo_6_flit(xo_flit[2][6]),
    .xo_6_credit(xo_credit[2][6]),
    .xo_7_valid(xo_valid[2][7]),
    .xo_7_flit(xo_flit[2][7]),
    .xo_7_credit(xo_credit[2][7]),
    .mi_1_valid(mi_valid[2][1]),
    .mi_1_flit(mi_flit[2][1]),
    .mi_1_credit(mi_credit[2][1]),
    .mi_2_valid(mi_valid[2][2]),
    .mi_2_flit(mi_flit[2][2]),
    .mi_2_credit(mi_credit[2][2]),
    .mi_3_valid(mi_valid[2][3]),
    .mi_3_flit(mi_flit[2][3]),
    .mi_3_credit(mi_credit[2][3]),
    .mi_4_valid(mi_valid[2][4]),
    .mi_4_flit(mi_flit[2][4]),
    .mi_4_credit(mi_credit[2][4]),
    .mi_5_valid(mi_valid[2][5]),
    .mi_5_flit(mi_flit[2][5]),
    .mi_5_credit(mi_credit[2][5]),
    .mi_6_valid(mi_valid[2][6]),
    .mi_6_flit(mi_flit[2][6]),
    .mi_6_credit(mi_credit[2][6]),
    .mi_7_valid(mi_valid[2][7]),
    .mi_7_flit(mi_flit[2][7]),
    .mi_7_credit(mi_credit[2][7]),
    .mo_0_valid(mo_valid[0][2]),
    .mo_0_flit(mo_flit[0][2]),
    .mo_0_credit(mo_credit[0][2]),
    .mo_1_valid(mo_valid[1][2]),
    .mo_1_flit(mo_flit[1][2]),
    .mo_1_credit(mo_credit[1][2]),
    .mo_2_valid(mo_valid[2][2]),
    .mo_2_flit(mo_flit[2][2]),
    .mo_2_credit(mo_credit[2][2]),
    .mo_3_valid(mo_valid[3][2]),
    .mo_3_flit(mo_flit[3][2]),
    .mo_3_credit(mo_credit[3][2]),
    .mo_4_valid(mo_valid[4][2]),
    .mo_4_flit(mo_flit[4][2]),
    .mo_4_credit(mo_credit[4][2]),
    .mo_5_valid(mo_valid[5][2]),
    .mo_5_flit(mo_flit[5][2]),
    .mo_5_credit(mo_credit[5][2]),
    .mo_6_valid(mo_valid[6][2]),
    .mo_6_flit(mo_flit[6][2]),
    .mo_6_credit(mo_credit[6][2]),
    .mo_7_valid(mo_valid[7][2]),
    .mo_7_flit(mo_flit[7][2]),
    .mo_7_credit(mo_credit[7][2]),
    .rc_0(release_credit[0][5:4]),
    .rc_1(release_credit[1][5:4]),
    .rc_2(release_credit[2][5:4]),
    .rc_3(release_credit[3][5:4]),
    .rc_4(release_credit[4][5:4]),
    .rc_5(release_credit[5][5:4]),
    .rc_6(release_credit[6][5:4]),
    .rc_7(release_credit[7][5:4]),
    .pt_in_valid(pt_valid[0][2]),
    .pt_in_data(pt_data[0][2]),
    .pt_out_valid(pt_valid[0][3]),
    .pt_out_data(pt_data[0][3])
  );

  // Tile 3
  rqn_tile u_tile_3 (
    .clk(clk),
    .rst_sync_n(rst_pipe_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .cfg_tile_id(3'd3),
    .cfg_hash_seed(cfg_hash_seed),
    .cfg_path_mask(cfg_path_mask),
    .cfg_mid_credits(cfg_mid_credits),
    .cfg_rob_credits(cfg_rob_credits),
    .cfg_valid(cfg_valid),
    .lnk_0_valid(link_valid[6]),
    .lnk_0_flit(link_flit[6]),
    .lnk_0_credit(link_credit[6]),
    .lnk_1_valid(link_valid[7]),
    .lnk_1_flit(link_flit[7]),
    .lnk_1_credit(link_credit[7]),
    .xo_1_valid(xo_valid[3][1]),
    .xo_1_flit(xo_flit[3][1]),
    .xo_1_credit(xo_credit[3][1]),
    .xo_2_valid(xo_valid[3][2]),
    .xo_2_flit(xo_flit[3][2]),
    .xo_2_credit(xo_credit[3][2]),
    .xo_3_valid(xo_valid[3][3]),
    .xo_3_flit(xo_flit[3][3]),
    .xo_3_credit(xo_credit[3][3]),
    .xo_4_valid(xo_valid[3][4]),
    .xo_4_flit(xo_flit[3][4]),
    .xo_4_credit(xo_credit[3][4]),
    .xo_5_valid(xo_valid[3][5]),
    .xo_5_flit(xo_flit[3][5]),
    .xo_5_credit(xo_credit[3][5]),
    .xo_6_valid(xo_valid[3][6]),
    .xo_6_flit(xo_flit[3][6]),
    .xo_6_credit(xo_credit[3][6]),
    .xo_7_valid(xo_valid[3][7]),
    .xo_7_flit(xo_flit[3][7]),
    .xo_7_credit(xo_credit[3][7]),
    .mi_1_valid(mi_valid[3][1]),
    .mi_1_flit(mi_flit[3][1]),
    .mi_1_credit(mi_credit[3][1]),
    .mi_2_valid(mi_valid[3][2]),
    .mi_2_flit(mi_flit[3][2]),
    .mi_2_credit(mi_credit[3][2]),
    .mi_3_valid(mi_valid[3][3]),
    .mi_3_flit(mi_flit[3][3]),
    .mi_3_credit(mi_credit[3][3]),
    .mi_4_valid(mi_valid[3][4]),
    .mi_4_flit(mi_flit[3][4]),
    .mi_4_credit(mi_credit[3][4]),
    .mi_5_valid(mi_valid[3][5]),
    .mi_5_flit(mi_flit[3][5]),
    .mi_5_credit(mi_credit[3][5]),
    .mi_6_valid(mi_valid[3][6]),
    .mi_6_flit(mi_flit[3][6]),
    .mi_6_credit(mi_credit[3][6]),
    .mi_7_valid(mi_valid[3][7]),
    .mi_7_flit(mi_flit[3][7]),
    .mi_7_credit(mi_credit[3][7]),
    .mo_0_valid(mo_valid[0][3]),
    .mo_0_flit(mo_flit[0][3]),
    .mo_0_credit(mo_credit[0][3]),
    .mo_1_valid(mo_valid[1][3]),
    .mo_1_flit(mo_flit[1][3]),
    .mo_1_credit(mo_credit[1][3]),
    .mo_2_valid(mo_valid[2][3]),
    .mo_2_flit(mo_flit[2][3]),
    .mo_2_credit(mo_credit[2][3]),
    .mo_3_valid(mo_valid[3][3]),
    .mo_3_flit(mo_flit[3][3]),
    .mo_3_credit(mo_credit[3][3]),
    .mo_4_valid(mo_valid[4][3]),
    .mo_4_flit(mo_flit[4][3]),
    .mo_4_credit(mo_credit[4][3]),
    .mo_5_valid(mo_valid[5][3]),
    .mo_5_flit(mo_flit[5][3]),
    .mo_5_credit(mo_credit[5][3]),
    .mo_6_valid(mo_valid[6][3]),
    .mo_6_flit(mo_flit[6][3]),
    .mo_6_credit(mo_credit[6][3]),
    .mo_7_valid(mo_valid[7][3]),
    .mo_7_flit(mo_flit[7][3]),
    .mo_7_credit(mo_credit[7][3]),
    .rc_0(release_credit[0][7:6]),
    .rc_1(release_credit[1][7:6]),
    .rc_2(release_credit[2][7:6]),
    .rc_3(release_credit[3][7:6]),
    .rc_4(release_credit[4][7:6]),
    .rc_5(release_credit[5][7:6]),
    .rc_6(release_credit[6][7:6]),
    .rc_7(release_credit[7][7:6]),
    .pt_in_valid(pt_valid[0][3]),
    .pt_in_data(pt_data[0][3]),
    .pt_out_valid(pt_valid[0][4]),
    .pt_out_data(pt_data[0][4])
  );

  // Tile 4
  rqn_tile u_tile_4 (
    .clk(clk),
    .rst_sync_n(rst_pipe_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .cfg_tile_id(3'd4),
    .cfg_hash_seed(cfg_hash_seed),
    .cfg_path_mask(cfg_path_mask),
    .cfg_mid_credits(cfg_mid_credits),
    .cfg_rob_credits(cfg_rob_credits),
    .cfg_valid(cfg_valid),
    .lnk_0_valid(link_valid[8]),
    .lnk_0_flit(link_flit[8]),
    .lnk_0_credit(link_credit[8]),
    .lnk_1_valid(link_valid[9]),
    .lnk_1_flit(link_flit[9]),
    .lnk_1_credit(link_credit[9]),
    .xo_1_valid(xo_valid[4][1]),
    .xo_1_flit(xo_flit[4][1]),
    .xo_1_credit(xo_credit[4][1]),
    .xo_2_valid(xo_valid[4][2]),
    .xo_2_flit(xo_flit[4][2]),
    .xo_2_credit(xo_credit[4][2]),
    .xo_3_valid(xo_valid[4][3]),
    .xo_3_flit(xo_flit[4][3]),
    .xo_3_credit(xo_credit[4][3]),
    .xo_4_valid(xo_valid[4][4]),
    .xo_4_flit(xo_flit[4][4]),
    .xo_4_credit(xo_credit[4][4]),
    .xo_5_valid(xo_valid[4][5]),
    .xo_5_flit(xo_flit[4][5]),
    .xo_5_credit(xo_credit[4][5]),
    .xo_6_valid(xo_valid[4][6]),
    .xo_6_flit(xo_flit[4][6]),
    .xo_6_credit(xo_credit[4][6]),
    .xo_7_valid(xo_valid[4][7]),
    .xo_7_flit(xo_flit[4][7]),
    .xo_7_credit(xo_credit[4][7]),
    .mi_1_valid(mi_valid[4][1]),
    .mi_1_flit(mi_flit[4][1]),
    .mi_1_credit(mi_credit[4][1]),
    .mi_2_valid(mi_valid[4][2]),
    .mi_2_flit(mi_flit[4][2]),
    .mi_2_credit(mi_credit[4][2]),
    .mi_3_valid(mi_valid[4][3]),
    .mi_3_flit(mi_flit[4][3]),
    .mi_3_credit(mi_credit[4][3]),
    .mi_4_valid(mi_valid[4][4]),
    .mi_4_flit(mi_flit[4][4]),
    .mi_4_credit(mi_credit[4][4]),
    .mi_5_valid(mi_valid[4][5]),
    .mi_5_flit(mi_flit[4][5]),
    .mi_5_credit(mi_credit[4][5]),
    .mi_6_valid(mi_valid[4][6]),
    .mi_6_flit(mi_flit[4][6]),
    .mi_6_credit(mi_credit[4][6]),
    .mi_7_valid(mi_valid[4][7]),
    .mi_7_flit(mi_flit[4][7]),
    .mi_7_credit(mi_credit[4][7]),
    .mo_0_valid(mo_valid[0][4]),
    .mo_0_flit(mo_flit[0][4]),
    .mo_0_credit(mo_credit[0][4]),
    .mo_1_valid(mo_valid[1][4]),
    .mo_1_flit(mo_flit[1][4]),
    .mo_1_credit(mo_credit[1][4]),
    .mo_2_valid(mo_valid[2][4]),
    .mo_2_flit(mo_flit[2][4]),
    .mo_2_credit(mo_credit[2][4]),
    .mo_3_valid(mo_valid[3][4]),
    .mo_3_flit(mo_flit[3][4]),
    .mo_3_credit(mo_credit[3][4]),
    .mo_4_valid(mo_valid[4][4]),
    .mo_4_flit(mo_flit[4][4]),
    .mo_4_credit(mo_credit[4][4]),
    .mo_5_valid(mo_valid[5][4]),
    .mo_5_flit(mo_flit[5][4]),
    .mo_5_credit(mo_credit[5][4]),
    .mo_6_valid(mo_valid[6][4]),
    .mo_6_flit(mo_flit[6][4]),
    .mo_6_credit(mo_credit[6][4]),
    .mo_7_valid(mo_valid[7][4]),
    .mo_7_flit(mo_flit[7][4]),
    .mo_7_credit(mo_credit[7][4]),
    .rc_0(release_credit[0][9:8]),
    .rc_1(release_credit[1][9:8]),
    .rc_2(release_credit[2][9:8]),
    .rc_3(release_credit[3][9:8]),
    .rc_4(release_credit[4][9:8]),
    .rc_5(release_credit[5][9:8]),
    .rc_6(release_credit[6][9:8]),
    .rc_7(release_credit[7][9:8]),
    .pt_in_valid(pt_valid[1][0]),
    .pt_in_data(pt_data[1][0]),
    .pt_out_valid(pt_valid[1][1]),
    .pt_out_data(pt_data[1][1])
  );

  // Tile 5
  rqn_tile u_tile_5 (
    .clk(clk),
    .rst_sync_n(rst_pipe_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .cfg_tile_id(3'd5),
    .cfg_hash_seed(cfg_hash_seed),
    .cfg_path_mask(cfg_path_mask),
    .cfg_mid_credits(cfg_mid_credits),
    .cfg_rob_credits(cfg_rob_credits),
    .cfg_valid(cfg_valid),
    .lnk_0_valid(link_valid[10]),
    .lnk_0_flit(link_flit[10]),
    .lnk_0_credit(link_credit[10]),
    .lnk_1_valid(link_valid[11]),
    .lnk_1_flit(link_flit[11]),
    .lnk_1_credit(link_credit[11]),
    .xo_1_valid(xo_valid[5][1]),
    .xo_1_flit(xo_flit[5][1]),
    .xo_1_credit(xo_credit[5][1]),
    .xo_2_valid(xo_valid[5][2]),
    .xo_2_flit(xo_flit[5][2]),
    .xo_2_credit(xo_credit[5][2]),
    .xo_3_valid(xo_valid[5][3]),
    .xo_3_flit(xo_flit[5][3]),
    .xo_3_credit(xo_credit[5][3]),
    .xo_4_valid(xo_valid[5][4]),
    .xo_4_flit(xo_flit[5][4]),
    .xo_4_credit(xo_credit[5][4]),
    .xo_5_valid(xo_valid[5][5]),
    .xo_5_flit(xo_flit[5][5]),
    .xo_5_credit(xo_credit[5][5]),
    .xo_6_valid(xo_valid[5][6]),
    .xo_6_flit(xo_flit[5][6]),
    .xo_6_credit(xo_credit[5][6]),
    .xo_7_valid(xo_valid[5][7]),
    .xo_7_flit(xo_flit[5][7]),
    .xo_7_credit(xo_credit[5][7]),
    .mi_1_valid(mi_valid[5][1]),
    .mi_1_flit(mi_flit[5][1]),
    .mi_1_credit(mi_credit[5][1]),
    .mi_2_valid(mi_valid[5][2]),
    .mi_2_flit(mi_flit[5][2]),
    .mi_2_credit(mi_credit[5][2]),
    .mi_3_valid(mi_valid[5][3]),
    .mi_3_flit(mi_flit[5][3]),
    .mi_3_credit(mi_credit[5][3]),
    .mi_4_valid(mi_valid[5][4]),
    .mi_4_flit(mi_flit[5][4]),
    .mi_4_credit(mi_credit[5][4]),
    .mi_5_valid(mi_valid[5][5]),
    .mi_5_flit(mi_flit[5][5]),
    .mi_5_credit(mi_credit[5][5]),
    .mi_6_valid(mi_valid[5][6]),
    .mi_6_flit(mi_flit[5][6]),
    .mi_6_credit(mi_credit[5][6]),
    .mi_7_valid(mi_valid[5][7]),
    .mi_7_flit(mi_flit[5][7]),
    .mi_7_credit(mi_credit[5][7]),
    .mo_0_valid(mo_valid[0][5]),
    .mo_0_flit(mo_flit[0][5]),
    .mo_0_credit(mo_credit[0][5]),
    .mo_1_valid(mo_valid[1][5]),
    .mo_1_flit(mo_flit[1][5]),
    .mo_1_credit(mo_credit[1][5]),
    .mo_2_valid(mo_valid[2][5]),
    .mo_2_flit(mo_flit[2][5]),
    .mo_2_credit(mo_credit[2][5]),
    .mo_3_valid(mo_valid[3][5]),
    .mo_3_flit(mo_flit[3][5]),
    .mo_3_credit(mo_credit[3][5]),
    .mo_4_valid(mo_valid[4][5]),
    .mo_4_flit(mo_flit[4][5]),
    .mo_4_credit(mo_credit[4][5]),
    .mo_5_valid(mo_valid[5][5]),
    .mo_5_flit(mo_flit[5][5]),
    .mo_5_credit(mo_credit[5][5]),
    .mo_6_valid(mo_valid[6][5]),
    .mo_6_flit(mo_flit[6][5]),
    .mo_6_credit(mo_credit[6][5]),
    .mo_7_valid(mo_valid[7][5]),
    .mo_7_flit(mo_flit[7][5]),
    .mo_7_credit(mo_credit[7][5]),
    .rc_0(release_credit[0][11:10]),
    .rc_1(release_credit[1][11:10]),
    .rc_2(release_credit[2][11:10]),
    .rc_3(release_credit[3][11:10]),
    .rc_4(release_credit[4][11:10]),
    .rc_5(release_credit[5][11:10]),
    .rc_6(release_credit[6][11:10]),
    .rc_7(release_credit[7][11:10]),
    .pt_in_valid(pt_valid[1][1]),
    .pt_in_data(pt_data[1][1]),
    .pt_out_valid(pt_valid[1][2]),
    .pt_out_data(pt_data[1][2])
  );

  // Tile 6
  rqn_tile u_tile_6 (
    .clk(clk),
    .rst_sync_n(rst_pipe_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .cfg_tile_id(3'd6),
    .cfg_hash_seed(cfg_hash_seed),
    .cfg_path_mask(cfg_path_mask),
    .cfg_mid_credits(cfg_mid_credits),
    .cfg_rob_credits(cfg_rob_credits),
    .cfg_valid(cfg_valid),
    .lnk_0_valid(link_valid[12]),
    .lnk_0_flit(link_flit[12]),
    .lnk_0_credit(link_credit[12]),
    .lnk_1_valid(link_valid[13]),
    .lnk_1_flit(link_flit[13]),
    .lnk_1_credit(link_credit[13]),
    .xo_1_valid(xo_valid[6][1]),
    .xo_1_flit(xo_flit[6][1]),
    .xo_1_credit(xo_credit[6][1]),
    .xo_2_valid(xo_valid[6][2]),
    .xo_2_flit(xo_flit[6][2]),
    .xo_2_credit(xo_credit[6][2]),
    .xo_3_valid(xo_valid[6][3]),
    .xo_3_flit(xo_flit[6][3]),
    .xo_3_credit(xo_credit[6][3]),
    .xo_4_valid(xo_valid[6][4]),
    .xo_4_flit(xo_flit[6][4]),
    .xo_4_credit(xo_credit[6][4]),
    .xo_5_valid(xo_valid[6][5]),
    .xo_5_flit(xo_flit[6][5]),
    .xo_5_credit(xo_credit[6][5]),
    .xo_6_valid(xo_valid[6][6]),
    .xo_6_flit(xo_flit[6][6]),
    .xo_6_credit(xo_credit[6][6]),
    .xo_7_valid(xo_valid[6][7]),
    .xo_7_flit(xo_flit[6][7]),
    .xo_7_credit(xo_credit[6][7]),
    .mi_1_valid(mi_valid[6][1]),
    .mi_1_flit(mi_flit[6][1]),
    .mi_1_credit(mi_credit[6][1]),
    .mi_2_valid(mi_valid[6][2]),
    .mi_2_flit(mi_flit[6][2]),
    .mi_2_credit(mi_credit[6][2]),
    .mi_3_valid(mi_valid[6][3]),
    .mi_3_flit(mi_flit[6][3]),
    .mi_3_credit(mi_credit[6][3]),
    .mi_4_valid(mi_valid[6][4]),
    .mi_4_flit(mi_flit[6][4]),
    .mi_4_credit(mi_credit[6][4]),
    .mi_5_valid(mi_valid[6][5]),
    .mi_5_flit(mi_flit[6][5]),
    .mi_5_credit(mi_credit[6][5]),
    .mi_6_valid(mi_valid[6][6]),
    .mi_6_flit(mi_flit[6][6]),
    .mi_6_credit(mi_credit[6][6]),
    .mi_7_valid(mi_valid[6][7]),
    .mi_7_flit(mi_flit[6][7]),
    .mi_7_credit(mi_credit[6][7]),
    .mo_0_valid(mo_valid[0][6]),
    .mo_0_flit(mo_flit[0][6]),
    .mo_0_credit(mo_credit[0][6]),
    .mo_1_valid(mo_valid[1][6]),
    .mo_1_flit(mo_flit[1][6]),
    .mo_1_credit(mo_credit[1][6]),
    .mo_2_valid(mo_valid[2][6]),
    .mo_2_flit(mo_flit[2][6]),
    .mo_2_credit(mo_credit[2][6]),
    .mo_3_valid(mo_valid[3][6]),
    .mo_3_flit(mo_flit[3][6]),
    .mo_3_credit(mo_credit[3][6]),
    .mo_4_valid(mo_valid[4][6]),
    .mo_4_flit(mo_flit[4][6]),
    .mo_4_credit(mo_credit[4][6]),
    .mo_5_valid(mo_valid[5][6]),
    .mo_5_flit(mo_flit[5][6]),
    .mo_5_credit(mo_credit[5][6]),
    .mo_6_valid(mo_valid[6][6]),
    .mo_6_flit(mo_flit[6][6]),
    .mo_6_credit(mo_credit[6][6]),
    .mo_7_valid(mo_valid[7][6]),
    .mo_7_flit(mo_flit[7][6]),
    .mo_7_credit(mo_credit[7][6]),
    .rc_0(release_credit[0][13:12]),
    .rc_1(release_credit[1][13:12]),
    .rc_2(release_credit[2][13:12]),
    .rc_3(release_credit[3][13:12]),
    .rc_4(release_credit[4][13:12]),
    .rc_5(release_credit[5][13:12]),
    .rc_6(release_credit[6][13:12]),
    .rc_7(release_credit[7][13:12]),
    .pt_in_valid(pt_valid[1][2]),
    .pt_in_data(pt_data[1][2]),
    .pt_out_valid(pt_valid[1][3]),
    .pt_out_data(pt_data[1][3])
  );

  // Tile 7
  rqn_tile u_tile_7 (
    .clk(clk),
    .rst_sync_n(rst_pipe_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .cfg_tile_id(3'd7),
    .cfg_hash_seed(cfg_hash_seed),
    .cfg_path_mask(cfg_path_mask),
    .cfg_mid_credits(cfg_mid_credits),
    .cfg_rob_credits(cfg_rob_credits),
    .cfg_valid(cfg_valid),
    .lnk_0_valid(link_valid[14]),
    .lnk_0_flit(link_flit[14]),
    .lnk_0_credit(link_credit[14]),
    .lnk_1_valid(link_valid[15]),
    .lnk_1_flit(link_flit[15]),
    .lnk_1_credit(link_credit[15]),
    .xo_1_valid(xo_valid[7][1]),
    .xo_1_flit(xo_flit[7][1]),
    .xo_1_credit(xo_credit[7][1]),
    .xo_2_valid(xo_valid[7][2]),
    .xo_2_flit(xo_flit[7][2]),
    .xo_2_credit(xo_credit[7][2]),
    .xo_3_valid(xo_valid[7][3]),
    .xo_3_flit(xo_flit[7][3]),
    .xo_3_credit(xo_credit[7][3]),
    .xo_4_valid(xo_valid[7][4]),
    .xo_4_flit(xo_flit[7][4]),
    .xo_4_credit(xo_credit[7][4]),
    .xo_5_valid(xo_valid[7][5]),
    .xo_5_flit(xo_flit[7][5]),
    .xo_5_credit(xo_credit[7][5]),
    .xo_6_valid(xo_valid[7][6]),
    .xo_6_flit(xo_flit[7][6]),
    .xo_6_credit(xo_credit[7][6]),
    .xo_7_valid(xo_valid[7][7]),
    .xo_7_flit(xo_flit[7][7]),
    .xo_7_credit(xo_credit[7][7]),
    .mi_1_valid(mi_valid[7][1]),
    .mi_1_flit(mi_flit[7][1]),
    .mi_1_credit(mi_credit[7][1]),
    .mi_2_valid(mi_valid[7][2]),
    .mi_2_flit(mi_flit[7][2]),
    .mi_2_credit(mi_credit[7][2]),
    .mi_3_valid(mi_valid[7][3]),
    .mi_3_flit(mi_flit[7][3]),
    .mi_3_credit(mi_credit[7][3]),
    .mi_4_valid(mi_valid[7][4]),
    .mi_4_flit(mi_flit[7][4]),
    .mi_4_credit(mi_credit[7][4]),
    .mi_5_valid(mi_valid[7][5]),
    .mi_5_flit(mi_flit[7][5]),
    .mi_5_credit(mi_credit[7][5]),
    .mi_6_valid(mi_valid[7][6]),
    .mi_6_flit(mi_flit[7][6]),
    .mi_6_credit(mi_credit[7][6]),
    .mi_7_valid(mi_valid[7][7]),
    .mi_7_flit(mi_flit[7][7]),
    .mi_7_credit(mi_credit[7][7]),
    .mo_0_valid(mo_valid[0][7]),
    .mo_0_flit(mo_flit[0][7]),
    .mo_0_credit(mo_credit[0][7]),
    .mo_1_valid(mo_valid[1][7]),
    .mo_1_flit(mo_flit[1][7]),
    .mo_1_credit(mo_credit[1][7]),
    .mo_2_valid(mo_valid[2][7]),
    .mo_2_flit(mo_flit[2][7]),
    .mo_2_credit(mo_credit[2][7]),
    .mo_3_valid(mo_valid[3][7]),
    .mo_3_flit(mo_flit[3][7]),
    .mo_3_credit(mo_credit[3][7]),
    .mo_4_valid(mo_valid[4][7]),
    .mo_4_flit(mo_flit[4][7]),
    .mo_4_credit(mo_credit[4][7]),
    .mo_5_valid(mo_valid[5][7]),
    .mo_5_flit(mo_flit[5][7]),
    .mo_5_credit(mo_credit[5][7]),
    .mo_6_valid(mo_valid[6][7]),
    .mo_6_flit(mo_flit[6][7]),
    .mo_6_credit(mo_credit[6][7]),
    .mo_7_valid(mo_valid[7][7]),
    .mo_7_flit(mo_flit[7][7]),
    .mo_7_credit(mo_credit[7][7]),
    .rc_0(release_credit[0][15:14]),
    .rc_1(release_credit[1][15:14]),
    .rc_2(release_credit[2][15:14]),
    .rc_3(release_credit[3][15:14]),
    .rc_4(release_credit[4][15:14]),
    .rc_5(release_credit[5][15:14]),
    .rc_6(release_credit[6][15:14]),
    .rc_7(release_credit[7][15:14]),
    .pt_in_valid(pt_valid[1][3]),
    .pt_in_data(pt_data[1][3]),
    .pt_out_valid(pt_valid[1][4]),
    .pt_out_data(pt_data[1][4])
  );

  // Vault group 0
  rqn_vault_group #(
    .GROUP(0)
  ) u_vault_group_0 (
    .clk(clk),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .in_valid(mo_valid[0]),
    .in_flit(mo_flit[0]),
    .in_credit(mo_credit[0]),
    .release_credit(release_credit[0]),
    .vg_valid(vg_valid[0]),
    .vg_flit(vg_flit[0]),
    .vg_ready(vg_ready[0]),
    .delivered(delivered[0]),
    .rob_count(rob_count[0])
  );

  // Vault group 1
  rqn_vault_group #(
    .GROUP(1)
  ) u_vault_group_1 (
    .clk(clk),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .in_valid(mo_valid[1]),
    .in_flit(mo_flit[1]),
    .in_credit(mo_credit[1]),
    .release_credit(release_credit[1]),
    .vg_valid(vg_valid[1]),
    .vg_flit(vg_flit[1]),
    .vg_ready(vg_ready[1]),
    .delivered(delivered[1]),
    .rob_count(rob_count[1])
  );

  // Vault group 2
  rqn_vault_group #(
    .GROUP(2)
  ) u_vault_group_2 (
    .clk(clk),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .in_valid(mo_valid[2]),
    .in_flit(mo_flit[2]),
    .in_credit(mo_credit[2]),
    .release_credit(release_credit[2]),
    .vg_valid(vg_valid[2]),
    .vg_flit(vg_flit[2]),
    .vg_ready(vg_ready[2]),
    .delivered(delivered[2]),
    .rob_count(rob_count[2])
  );

  // Vault group 3
  rqn_vault_group #(
    .GROUP(3)
  ) u_vault_group_3 (
    .clk(clk),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .in_valid(mo_valid[3]),
    .in_flit(mo_flit[3]),
    .in_credit(mo_credit[3]),
    .release_credit(release_credit[3]),
    .vg_valid(vg_valid[3]),
    .vg_flit(vg_flit[3]),
    .vg_ready(vg_ready[3]),
    .delivered(delivered[3]),
    .rob_count(rob_count[3])
  );

  // Vault group 4
  rqn_vault_group #(
    .GROUP(4)
  ) u_vault_group_4 (
    .clk(clk),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .in_valid(mo_valid[4]),
    .in_flit(mo_flit[4]),
    .in_credit(mo_credit[4]),
    .release_credit(release_credit[4]),
    .vg_valid(vg_valid[4]),
    .vg_flit(vg_flit[4]),
    .vg_ready(vg_ready[4]),
    .delivered(delivered[4]),
    .rob_count(rob_count[4])
  );

  // Vault group 5
  rqn_vault_group #(
    .GROUP(5)
  ) u_vault_group_5 (
    .clk(clk),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .in_valid(mo_valid[5]),
    .in_flit(mo_flit[5]),
    .in_credit(mo_credit[5]),
    .release_credit(release_credit[5]),
    .vg_valid(vg_valid[5]),
    .vg_flit(vg_flit[5]),
    .vg_ready(vg_ready[5]),
    .delivered(delivered[5]),
    .rob_count(rob_count[5])
  );

  // Vault group 6
  rqn_vault_group #(
    .GROUP(6)
  ) u_vault_group_6 (
    .clk(clk),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .in_valid(mo_valid[6]),
    .in_flit(mo_flit[6]),
    .in_credit(mo_credit[6]),
    .release_credit(release_credit[6]),
    .vg_valid(vg_valid[6]),
    .vg_flit(vg_flit[6]),
    .vg_ready(vg_ready[6]),
    .delivered(delivered[6]),
    .rob_count(rob_count[6])
  );

  // Vault group 7
  rqn_vault_group #(
    .GROUP(7)
  ) u_vault_group_7 (
    .clk(clk),
    .rst_pipe_n(rst_pipe_n),
    .scan_en(scan_en),
    .in_valid(mo_valid[7]),
    .in_flit(mo_flit[7]),
    .in_credit(mo_credit[7]),
    .release_credit(release_credit[7]),
    .vg_valid(vg_valid[7]),
    .vg_flit(vg_flit[7]),
    .vg_ready(vg_ready[7]),
    .delivered(delivered[7]),
    .rob_count(rob_count[7])
  );

  // AHB-Lite slave
  rqn_ahb_regs u_ahb_regs (
    .hclk(hclk),
    .ahb_hresetn(ahb_hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .hash_seed(hash_seed),
    .path_mask(path_mask),
    .mid_credits(mid_credits),
    .rob_credits(rob_credits),
    .config_written(config_written),
    .core_in_reset(core_in_reset),
    .config_pending(config_pending),
    .counter_wait(counter_wait),
    .counter_clear(counter_clear),
    .counter_index(counter_index),
    .counter_done(counter_done),
    .counter_data(counter_data)
  );

  // Mailbox and counter-read handshake
  rqn_cfg_sync u_cfg_sync (
    .hclk(hclk),
    .ahb_rst_n(ahb_hresetn),
    .hash_seed(hash_seed),
    .path_mask(path_mask),
    .mid_credits(mid_credits),
    .rob_credits(rob_credits),
    .config_written(config_written),
    .core_in_reset(core_in_reset),
    .config_pending(config_pending),
    .counter_wait(counter_wait),
    .counter_clear(counter_clear),
    .counter_index(counter_index),
    .counter_done(counter_done),
    .counter_data(counter_data),
    .clk(clk),
    .rst_pipe_n(rst_pipe_n),
    .cfg_hash_seed(cfg_hash_seed),
    .cfg_path_mask(cfg_path_mask),
    .cfg_mid_credits(cfg_mid_credits),
    .cfg_rob_credits(cfg_rob_credits),
    .cfg_valid(cfg_valid),
    .read_index(read_index),
    .read_data(read_data),
    .peak_clear(peak_clear)
  );

  // Counters
  rqn_counters u_counters (
    .clk(clk),
    .rst_pipe_n(rst_pipe_n),
    .link_valid(link_valid),
    .delivered(delivered),
    .rob_count(rob_count),
    .read_index(read_index),
    .read_data(read_data),
    .peak_clear(peak_clear)
  );

endmodule
