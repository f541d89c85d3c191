// Vault-group release and output registers

module rqn_output_stage
  import rqn_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,
  input  logic scan_en,
  input  logic merge_valid,
  input  logic [FLIT_W-1:0] merge_flit,
  input  logic read_enable,
  input  logic release_stored,
  input  logic release_bypass,
  input  logic [FLIT_W-1:0] read_flit,
  output logic release_ready,
  output logic bypass_ready,
  output logic vg_valid,
  output logic [FLIT_W-1:0] vg_flit,
  input  logic vg_ready,
  output logic delivered
);

  logic sram_valid;
  logic release_valid;
  logic [FLIT_W-1:0] release_flit;
  logic out_free;
  logic out_load;
  logic out_clk;
  logic release_capture;
  logic release_load;
  logic release_clk;

  // Allow a release while the output and the release stage hold at most one
  // flit, or while the output register is being emptied. A bypass also waits
  // while SRAM data is in flight behind a full output register, so that the
  // data select of the release register never depends on vg_ready.
  assign release_ready = !(vg_valid && (release_valid || sram_valid)) || vg_ready;
  assign bypass_ready = !(vg_valid && (release_valid || sram_valid)) || (vg_ready && !sram_valid);

  // Note a stored release, whose data arrives from the SRAM next cycle
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      sram_valid <= 1'b0;
    end else begin
      sram_valid <= release_stored;
    end
  end

  // Output register, loaded with the older flit of the release stage
  assign out_free = !vg_valid || vg_ready;
  assign out_load = out_free && (release_valid || sram_valid);

  rqn_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (release_valid) begin
      vg_flit <= release_flit;
    end else begin
      vg_flit <= read_flit;
    end
  end

  // Release register. It takes a bypass flit, and doubles as the skid buffer
  // for SRAM data that the stalled output cannot take; SRAM data in flight
  // and a valid release register never occur together. It loads any merged
  // flit that could bypass, to keep the bypass decision off its clock gate,
  // and only a bypass sets release_valid.
  assign release_capture = !out_free && sram_valid;
  assign release_load = release_capture || (merge_valid && !read_enable && bypass_ready);

  rqn_clock_gate u_release_gate (
    .clk(clk),
    .enable(release_load),
    .scan_en(scan_en),
    .gated_clk(release_clk)
  );

  always_ff @(posedge release_clk) begin
    if (vg_valid && sram_valid) begin
      release_flit <= read_flit;
    end else begin
      release_flit <= merge_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      vg_valid <= 1'b0;
      release_valid <= 1'b0;
      delivered <= 1'b0;
    end else begin
      if (out_free) begin
        vg_valid <= release_valid || sram_valid;
      end
      release_valid <= release_bypass || (!out_free && (release_valid || sram_valid));
      delivered <= vg_valid && vg_ready;
    end
  end

endmodule
