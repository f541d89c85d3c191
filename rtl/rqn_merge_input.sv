// Merge input queue

module rqn_merge_input
  import rqn_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic clk,
  input  logic rst_local_n,
  input  logic scan_en,
  input  logic in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0] in_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic take,
  output logic full,
  output logic [MERGE_DEPTH-1:0] head_slot,
  output logic [MERGE_DEPTH-1:0][FLIT_W-1:0] slot_flit
);

  localparam int SLOT_W = (MERGE_DEPTH > 1) ? $clog2(MERGE_DEPTH) : 1;

  logic arrived;
  logic [SLOT_W-1:0] arrived_slot;
  logic [SLOT_W-1:0] write_base;
  logic [SLOT_W-1:0] write_slot;
  logic [SLOT_W-1:0] read_slot;
  logic [MERGE_DEPTH-1:0] held;
  logic [MERGE_DEPTH-1:0] occupied;

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    if (slot == SLOT_W'(MERGE_DEPTH - 1)) begin
      return '0;
    end else begin
      return slot + 1'b1;
    end
  endfunction

  // Write to the slot after the last arrival, counting one that is still
  // being registered, so that the port wire only gates the clock
  assign write_slot = arrived ? next_slot(write_base) : write_base;

  for (genvar slot = 0; slot < MERGE_DEPTH; slot++) begin : g_entry
    logic entry_clk;
    logic [FLIT_W-4:0] entry_register;

    rqn_clock_gate u_clock_gate (
      .clk(clk),
      .enable(in_valid && (write_slot == SLOT_W'(slot))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    // Leave out the vault group, which is this group's own number in every
    // flit that reaches it
    always_ff @(posedge entry_clk) begin
      entry_register <= {in_flit[FLIT_W-1:VG_LSB+3], in_flit[VG_LSB-1:0]};
    end

    assign slot_flit[slot] = {entry_register[FLIT_W-4:VG_LSB], 3'(GROUP), entry_register[VG_LSB-1:0]};
  end

  // The arrival flop has no reset, so that no gate sits between the port wire
  // and the flop. The tiles hold mo_valid low during the core reset, which
  // clears it in the first cycles of the reset.
  always_ff @(posedge clk) begin
    arrived <= in_valid;
    arrived_slot <= write_slot;
  end

  // Track the occupied slots and the head
  always_comb begin
    for (int slot = 0; slot < MERGE_DEPTH; slot++) begin
      occupied[slot] = held[slot] || (arrived && (arrived_slot == SLOT_W'(slot)));
    end
  end

  // The queue is in order, so the head is occupied whenever any slot is
  assign full = |occupied;

  always_comb begin
    for (int slot = 0; slot < MERGE_DEPTH; slot++) begin
      head_slot[slot] = (read_slot == SLOT_W'(slot));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_base <= '0;
      read_slot <= '0;
      held <= '0;
    end else begin
      write_base <= write_slot;
      if (take) begin
        read_slot <= next_slot(read_slot);
      end
      for (int slot = 0; slot < MERGE_DEPTH; slot++) begin
        held[slot] <= occupied[slot] && !(take && (read_slot == SLOT_W'(slot)));
      end
    end
  end

endmodule
