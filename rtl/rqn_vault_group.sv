// Vault group

module rqn_vault_group
  import rqn_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic clk,
  input  logic rst_pipe_n,
  input  logic scan_en,
  input  logic [TILES-1:0] in_valid,
  input  logic [TILES-1:0][FLIT_W-1:0] in_flit,
  output logic [TILES-1:0] in_credit,
  output logic [LINKS-1:0] release_credit,
  output logic vg_valid,
  output logic [FLIT_W-1:0] vg_flit,
  input  logic vg_ready,
  output logic delivered,
  output logic [6:0] rob_count
);

  logic rst_local_n;
  logic [28:0] arrival_stamp;
  logic merge_valid;
  logic [FLIT_W-1:0] merge_flit;
  logic [2:0] merge_source;
  logic [TILES-1:0] input_grant;
  logic [TILES-1:0][MERGE_DEPTH-1:0] input_head;
  logic [TILES-1:0][MERGE_DEPTH-1:0][5:0] slot_entry;
  logic [5:0] write_entry;
  logic release_ready;
  logic bypass_ready;
  logic read_enable;
  logic [5:0] read_address;
  logic release_stored;
  logic release_bypass;
  logic [63:0] read_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_high;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the reset once for the vault group
  always_ff @(posedge clk) begin
    rst_local_n <= rst_pipe_n;
  end

  // Count cycles for the arrival stamp
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      arrival_stamp <= '0;
    end else begin
      arrival_stamp <= arrival_stamp + 29'd1;
    end
  end

  // Merge
  rqn_merge #(
    .GROUP(GROUP)
  ) u_merge (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_flit(in_flit),
    .in_credit(in_credit),
    .input_grant(input_grant),
    .input_head(input_head),
    .slot_entry(slot_entry),
    .merge_valid(merge_valid),
    .merge_flit(merge_flit),
    .merge_source(merge_source)
  );

  assign write_entry = {merge_flit[SRC_LSB +: 4], merge_flit[SEQ_LSB +: 2]};

  // Release control
  rqn_release u_release (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .input_grant(input_grant),
    .input_head(input_head),
    .slot_entry(slot_entry),
    .release_ready(release_ready),
    .bypass_ready(bypass_ready),
    .read_enable(read_enable),
    .read_address(read_address),
    .release_stored(release_stored),
    .release_bypass(release_bypass),
    .release_credit(release_credit),
    .rob_count(rob_count)
  );

  // Reorder buffer. Every merged flit is written to its entry, even one that
  // bypasses, because its entry is free and the write then needs no release
  // decision. The metadata in the upper half of the high SRAM is never read.
  rqn_sram_64x64 u_sram_low (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_low),
    .write_enable(merge_valid),
    .write_address(write_entry),
    .write_data(merge_flit[DATA_LSB-1:0])
  );

  rqn_sram_64x64 u_sram_high (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_high),
    .write_enable(merge_valid),
    .write_address(write_entry),
    .write_data({merge_source, arrival_stamp, merge_flit[FLIT_W-1:DATA_LSB]})
  );

  // Output register and skid
  rqn_output_stage u_output_stage (
    .clk(clk),
    .rst_local_n(rst_local_n),
    .scan_en(scan_en),
    .merge_valid(merge_valid),
    .merge_flit(merge_flit),
    .read_enable(read_enable),
    .release_stored(release_stored),
    .release_bypass(release_bypass),
    .read_flit({read_high[31:0], read_low}),
    .release_ready(release_ready),
    .bypass_ready(bypass_ready),
    .vg_valid(vg_valid),
    .vg_flit(vg_flit),
    .vg_ready(vg_ready),
    .delivered(delivered)
  );

endmodule
