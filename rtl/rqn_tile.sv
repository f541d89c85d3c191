// Request network tile

module rqn_tile
  import rqn_pkg::*;
(
  input  logic clk,
  input  logic rst_sync_n,
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  input  logic [SCAN_CHAINS_TILE-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_TILE-1:0] scan_out,
  input  logic [2:0] cfg_tile_id,
  input  logic [31:0] cfg_hash_seed,
  input  logic [7:0] cfg_path_mask,
  input  logic [2:0] cfg_mid_credits,
  input  logic [2:0] cfg_rob_credits,
  input  logic cfg_valid,
  input  logic lnk_0_valid,
  input  logic [FLIT_W-1:0] lnk_0_flit,
  output logic lnk_0_credit,
  input  logic lnk_1_valid,
  input  logic [FLIT_W-1:0] lnk_1_flit,
  output logic lnk_1_credit,
  output logic xo_1_valid,
  output logic [FLIT_W-1:0] xo_1_flit,
  input  logic xo_1_credit,
  output logic xo_2_valid,
  output logic [FLIT_W-1:0] xo_2_flit,
  input  logic xo_2_credit,
  output logic xo_3_valid,
  output logic [FLIT_W-1:0] xo_3_flit,
  input  logic xo_3_credit,
  output logic xo_4_valid,
  output logic [FLIT_W-1:0] xo_4_flit,
  input  logic xo_4_credit,
  output logic xo_5_valid,
  output logic [FLIT_W-1:0] xo_5_flit,
  input  logic xo_5_credit,
  output logic xo_6_valid,
  output logic [FLIT_W-1:0] xo_6_flit,
  input  logic xo_6_credit,
  output logic xo_7_valid,
  output logic [FLIT_W-1:0] xo_7_flit,
  input  logic xo_7_credit,
  input  logic mi_1_valid,
  input  logic [FLIT_W-1:0] mi_1_flit,
  output logic mi_1_credit,
  input  logic mi_2_valid,
  input  logic [FLIT_W-1:0] mi_2_flit,
  output logic mi_2_credit,
  input  logic mi_3_valid,
  input  logic [FLIT_W-1:0] mi_3_flit,
  output logic mi_3_credit,
  input  logic mi_4_valid,
  input  logic [FLIT_W-1:0] mi_4_flit,
  output logic mi_4_credit,
  input  logic mi_5_valid,
  input  logic [FLIT_W-1:0] mi_5_flit,
  output logic mi_5_credit,
  input  logic mi_6_valid,
  input  logic [FLIT_W-1:0] mi_6_flit,
  output logic mi_6_credit,
  input  logic mi_7_valid,
  input  logic [FLIT_W-1:0] mi_7_flit,
  output logic mi_7_credit,
  output logic mo_0_valid,
  output logic [FLIT_W-1:0] mo_0_flit,
  input  logic mo_0_credit,
  output logic mo_1_valid,
  output logic [FLIT_W-1:0] mo_1_flit,
  input  logic mo_1_credit,
  output logic mo_2_valid,
  output logic [FLIT_W-1:0] mo_2_flit,
  input  logic mo_2_credit,
  output logic mo_3_valid,
  output logic [FLIT_W-1:0] mo_3_flit,
  input  logic mo_3_credit,
  output logic mo_4_valid,
  output logic [FLIT_W-1:0] mo_4_flit,
  input  logic mo_4_credit,
  output logic mo_5_valid,
  output logic [FLIT_W-1:0] mo_5_flit,
  input  logic mo_5_credit,
  output logic mo_6_valid,
  output logic [FLIT_W-1:0] mo_6_flit,
  input  logic mo_6_credit,
  output logic mo_7_valid,
  output logic [FLIT_W-1:0] mo_7_flit,
  input  logic mo_7_credit,
  input  logic [1:0] rc_0,
  input  logic [1:0] rc_1,
  input  logic [1:0] rc_2,
  input  logic [1:0] rc_3,
  input  logic [1:0] rc_4,
  input  logic [1:0] rc_5,
  input  logic [1:0] rc_6,
  input  logic [1:0] rc_7,
  input  logic pt_in_valid,
  input  logic [PT_W-1:0] pt_in_data,
  output logic pt_out_valid,
  output logic [PT_W-1:0] pt_out_data
);

  logic rst_local_n;
  logic [2:0] tile_id;
  logic [31:0] hash_seed;
  logic [7:0] path_mask;
  logic [2:0] mid_credits;
  logic [2:0] rob_credits;
  logic config_valid;
  logic [7:0][7:0] steer;
  logic [2:0] mid_limit;
  logic [2:0] rob_limit;

  logic [1:0] lnk_valid;
  logic [1:0][FLIT_W-1:0] lnk_flit;
  logic [1:0] lnk_credit;
  logic [1:0][7:0] rob_credit;
  logic [1:0] request_valid;
  logic [1:0][FLIT_W-1:0] request_flit;
  logic [1:0][7:0] request_route;
  logic [1:0] request_grant;

  logic [7:0] xo_valid;
  logic [7:0][FLIT_W-1:0] xo_flit;
  logic [7:0] xo_credit;
  logic [7:0] mi_valid;
  logic [7:0][FLIT_W-1:0] mi_flit;
  logic [7:0] mi_credit;
  logic [7:0] mo_valid;
  logic [7:0][FLIT_W-1:0] mo_flit;
  logic [7:0] mo_credit;

  // Register the reset once for the whole tile
  always_ff @(posedge clk) begin
    rst_local_n <= rst_sync_n;
  end

  // Register the configuration copy
  always_ff @(posedge clk) begin
    tile_id <= cfg_tile_id;
    hash_seed <= cfg_hash_seed;
    path_mask <= cfg_path_mask;
    mid_credits <= cfg_mid_credits;
    rob_credits <= cfg_rob_credits;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
    end
  end

  // Clamp the credit limits and register them, a cycle behind the copy
  always_ff @(posedge clk) begin
    if (mid_credits == '0) begin
      mid_limit <= 3'd1;
    end else if (mid_credits > 3'(MID_BUFFER_DEPTH)) begin
      mid_limit <= 3'(MID_BUFFER_DEPTH);
    end else begin
      mid_limit <= mid_credits;
    end
    if (rob_credits == '0) begin
      rob_limit <= 3'd1;
    end else if (rob_credits > 3'(ROB_CREDITS_MAX)) begin
      rob_limit <= 3'(ROB_CREDITS_MAX);
    end else begin
      rob_limit <= rob_credits;
    end
  end

  // Steer the hash past disabled middle switches
  rqn_path_table u_path_table (
    .clk(clk),
    .path_mask(path_mask),
    .tile_id(tile_id),
    .steer(steer)
  );

  // Gather the link ports
  assign lnk_valid = {lnk_1_valid, lnk_0_valid};
  assign lnk_flit = {lnk_1_flit, lnk_0_flit};
  assign lnk_0_credit = lnk_credit[0];
  assign lnk_1_credit = lnk_credit[1];
  assign rob_credit[0] = {rc_7[0], rc_6[0], rc_5[0], rc_4[0], rc_3[0], rc_2[0], rc_1[0], rc_0[0]};
  assign rob_credit[1] = {rc_7[1], rc_6[1], rc_5[1], rc_4[1], rc_3[1], rc_2[1], rc_1[1], rc_0[1]};

  // Ingress and hash of each link
  for (genvar p = 0; p < 2; p++) begin : g_link
    rqn_ingress u_ingress (
      .clk(clk),
      .rst_n(rst_local_n),
      .scan_en(scan_en),
      .source_link({tile_id, 1'(p)}),
      .rob_limit(rob_limit),
      .config_valid(config_valid),
      .lnk_valid(lnk_valid[p]),
      .lnk_flit(lnk_flit[p]),
      .lnk_credit(lnk_credit[p]),
      .rob_credit(rob_credit[p]),
      .request_valid(request_valid[p]),
      .request_flit(request_flit[p]),
      .request_grant(request_grant[p])
    );

    rqn_hash u_hash (
      .address(request_flit[p][ADDR_LSB+9 +: 27]),
      .seed(hash_seed),
      .steer(steer),
      .route(request_route[p])
    );
  end

  // First stage
  rqn_stage1 u_stage1 (
    .clk(clk),
    .rst_n(rst_local_n),
    .scan_en(scan_en),
    .mid_limit(mid_limit),
    .request_valid(request_valid),
    .request_route(request_route),
    .request_flit(request_flit),
    .request_grant(request_grant),
    .out_valid(xo_valid),
    .out_flit(xo_flit),
    .out_credit(xo_credit)
  );

  // Connect the first-stage outputs, keeping offset 0 inside the tile
  assign xo_1_valid = xo_valid[1];
  assign xo_1_flit = xo_flit[1];
  assign xo_2_valid = xo_valid[2];
  assign xo_2_flit = xo_flit[2];
  assign xo_3_valid = xo_valid[3];
  assign xo_3_flit = xo_flit[3];
  assign xo_4_valid = xo_valid[4];
  assign xo_4_flit = xo_flit[4];
  assign xo_5_valid = xo_valid[5];
  assign xo_5_flit = xo_flit[5];
  assign xo_6_valid = xo_valid[6];
  assign xo_6_flit = xo_flit[6];
  assign xo_7_valid = xo_valid[7];
  assign xo_7_flit = xo_flit[7];
  assign xo_credit = {xo_7_credit, xo_6_credit, xo_5_credit, xo_4_credit, xo_3_credit, xo_2_credit, xo_1_credit, mi_credit[0]};

  // Middle switch
  rqn_mid_switch u_mid_switch (
    .clk(clk),
    .rst_n(rst_local_n),
    .scan_en(scan_en),
    .in_valid(mi_valid),
    .in_flit(mi_flit),
    .in_credit(mi_credit),
    .out_valid(mo_valid),
    .out_flit(mo_flit),
    .out_credit(mo_credit)
  );

  // Connect the middle-switch inputs
  assign mi_valid = {mi_7_valid, mi_6_valid, mi_5_valid, mi_4_valid, mi_3_valid, mi_2_valid, mi_1_valid, xo_valid[0]};
  assign mi_flit = {mi_7_flit, mi_6_flit, mi_5_flit, mi_4_flit, mi_3_flit, mi_2_flit, mi_1_flit, xo_flit[0]};
  assign mi_1_credit = mi_credit[1];
  assign mi_2_credit = mi_credit[2];
  assign mi_3_credit = mi_credit[3];
  assign mi_4_credit = mi_credit[4];
  assign mi_5_credit = mi_credit[5];
  assign mi_6_credit = mi_credit[6];
  assign mi_7_credit = mi_credit[7];

  // Connect the middle-switch outputs
  assign mo_0_valid = mo_valid[0];
  assign mo_0_flit = mo_flit[0];
  assign mo_1_valid = mo_valid[1];
  assign mo_1_flit = mo_flit[1];
  assign mo_2_valid = mo_valid[2];
  assign mo_2_flit = mo_flit[2];
  assign mo_3_valid = mo_valid[3];
  assign mo_3_flit = mo_flit[3];
  assign mo_4_valid = mo_valid[4];
  assign mo_4_flit = mo_flit[4];
  assign mo_5_valid = mo_valid[5];
  assign mo_5_flit = mo_flit[5];
  assign mo_6_valid = mo_valid[6];
  assign mo_6_flit = mo_flit[6];
  assign mo_7_valid = mo_valid[7];
  assign mo_7_flit = mo_flit[7];
  assign mo_credit = {mo_7_credit, mo_6_credit, mo_5_credit, mo_4_credit, mo_3_credit, mo_2_credit, mo_1_credit, mo_0_credit};

  // Response bus
  rqn_passthru u_passthru (
    .clk(clk),
    .pt_in_valid(pt_in_valid),
    .pt_in_data(pt_in_data),
    .pt_out_valid(pt_out_valid),
    .pt_out_data(pt_out_data)
  );

  // Scan chains are stitched after placement, so the RTL ties their outputs low.
  assign scan_out = '0;

endmodule
