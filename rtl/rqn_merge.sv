// Vault-group merge

module rqn_merge
  import rqn_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic clk,
  input  logic rst_local_n,
  input  logic scan_en,
  input  logic [TILES-1:0] in_valid,
  input  logic [TILES-1:0][FLIT_W-1:0] in_flit,
  output logic [TILES-1:0] in_credit,
  output logic [TILES-1:0] input_grant,
  output logic [TILES-1:0][MERGE_DEPTH-1:0] input_head,
  output logic [TILES-1:0][MERGE_DEPTH-1:0][5:0] slot_entry,
  output logic merge_valid,
  output logic [FLIT_W-1:0] merge_flit,
  output logic [2:0] merge_source
);

  logic [TILES-1:0][MERGE_DEPTH-1:0][FLIT_W-1:0] slot_flit;
  logic [TILES-1:0] full;
  logic [TILES-1:0][FLIT_W-1:0] head_flit;

  // Queue each input as it arrives from its port wire
  for (genvar s = 0; s < TILES; s++) begin : g_input
    rqn_merge_input #(
      .GROUP(GROUP)
    ) u_input (
      .clk(clk),
      .rst_local_n(rst_local_n),
      .scan_en(scan_en),
      .in_valid(in_valid[s]),
      .in_flit(in_flit[s]),
      .take(input_grant[s]),
      .full(full[s]),
      .head_slot(input_head[s]),
      .slot_flit(slot_flit[s])
    );

    for (genvar slot = 0; slot < MERGE_DEPTH; slot++) begin : g_slot
      assign slot_entry[s][slot] = {slot_flit[s][slot][SRC_LSB +: 4], slot_flit[s][slot][SEQ_LSB +: 2]};
    end
  end

  // Take one input a cycle by round robin
  rqn_rr_arbiter #(
    .N(TILES)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_local_n),
    .request(full),
    .advance(1'b1),
    .grant(input_grant)
  );

  // Return a credit for each flit that leaves
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      in_credit <= '0;
    end else begin
      in_credit <= input_grant;
    end
  end

  // Select the head of each input, then the granted input
  always_comb begin
    merge_flit = '0;
    merge_source = '0;
    for (int s = 0; s < TILES; s++) begin
      head_flit[s] = '0;
      for (int slot = 0; slot < MERGE_DEPTH; slot++) begin
        head_flit[s] = head_flit[s] | (slot_flit[s][slot] & {FLIT_W{input_head[s][slot]}});
      end
      merge_flit = merge_flit | (head_flit[s] & {FLIT_W{input_grant[s]}});
      merge_source = merge_source | (3'(s) & {3{input_grant[s]}});
    end
  end

  assign merge_valid = |full;

endmodule
