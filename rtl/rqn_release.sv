// Reorder-buffer release control

module rqn_release
  import rqn_pkg::*;
(
  input  logic clk,
  input  logic rst_local_n,
  input  logic [TILES-1:0] input_grant,
  input  logic [TILES-1:0][MERGE_DEPTH-1:0] input_head,
  input  logic [TILES-1:0][MERGE_DEPTH-1:0][5:0] slot_entry,
  input  logic release_ready,
  input  logic bypass_ready,
  output logic read_enable,
  output logic [5:0] read_address,
  output logic release_stored,
  output logic release_bypass,
  output logic [LINKS-1:0] release_credit,
  output logic [6:0] rob_count
);

  logic [LINKS-1:0][1:0] expected;
  logic [63:0] entry_valid;
  logic [LINKS-1:0] stored_ready;
  logic [LINKS-1:0] stored_grant;
  logic [TILES-1:0][MERGE_DEPTH-1:0] slot_in_sequence;
  logic [TILES-1:0] input_in_sequence;
  logic merge_valid;
  logic [5:0] merge_entry;
  logic bypass_candidate;
  logic [LINKS-1:0] merge_link_select;
  logic [LINKS-1:0] released;
  logic bypass_done;
  logic [5:0] bypass_entry;
  logic [63:0] entry_set;
  logic [63:0] entry_clear;
  logic rob_added;
  logic rob_removed;

  // Keep only the low two bits of each expected sequence number. A link never
  // has more than four requests outstanding at one vault group, so these bits
  // alone tell whether a flit is next in sequence.

  // Find the links whose next flit waits in the buffer
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      stored_ready[link] = entry_valid[{link[3:0], expected[link]}];
    end
  end

  // Pick a waiting link by round robin
  rqn_rr_arbiter #(
    .N(LINKS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_local_n),
    .request(stored_ready),
    .advance(release_stored),
    .grant(stored_grant)
  );

  // Read the picked entry from registered state alone, ahead of the decision
  // to release it, so that the SRAM address never waits on the merge or on
  // vg_ready
  assign read_enable = |stored_ready;

  always_comb begin
    read_address = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (stored_grant[link]) begin
        read_address = read_address | {link[3:0], expected[link]};
      end
    end
  end

  // Check every slot of every merge input while the merge arbitrates, then
  // take the result of the granted head
  always_comb begin
    for (int s = 0; s < TILES; s++) begin
      for (int slot = 0; slot < MERGE_DEPTH; slot++) begin
        slot_in_sequence[s][slot] = (slot_entry[s][slot][1:0] == expected[slot_entry[s][slot][5:2]]);
      end
      input_in_sequence[s] = |(slot_in_sequence[s] & input_head[s]);
    end
  end

  assign merge_valid = |input_grant;
  assign bypass_candidate = |(input_grant & input_in_sequence);

  always_comb begin
    merge_entry = '0;
    for (int s = 0; s < TILES; s++) begin
      for (int slot = 0; slot < MERGE_DEPTH; slot++) begin
        merge_entry = merge_entry | (slot_entry[s][slot] & {6{input_grant[s] && input_head[s][slot]}});
      end
    end
  end

  // Release a stored flit first, else the merged flit if it is next in sequence
  assign release_stored = read_enable && release_ready;
  assign release_bypass = bypass_candidate && !read_enable && bypass_ready;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      merge_link_select[link] = (merge_entry[5:2] == 4'(link));
    end
  end

  assign released = (stored_grant & {LINKS{release_stored}}) | (merge_link_select & {LINKS{release_bypass}});

  // Advance the expected sequence number of the released link
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      expected <= '0;
      release_credit <= '0;
    end else begin
      for (int link = 0; link < LINKS; link++) begin
        if (released[link]) begin
          expected[link] <= expected[link] + 2'd1;
        end
      end
      release_credit <= released;
    end
  end

  // Mark every merged flit valid, and clear a bypassed one a cycle later. The
  // valid table then never waits on the bypass decision. The late bit is
  // harmless because its link has already moved past that entry, and the
  // entry is not claimed again until four more flits of the link leave.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      bypass_done <= 1'b0;
    end else begin
      bypass_done <= release_bypass;
    end
  end

  always_ff @(posedge clk) begin
    bypass_entry <= merge_entry;
  end

  always_comb begin
    for (int entry = 0; entry < 64; entry++) begin
      entry_set[entry] = merge_valid && (merge_entry == 6'(entry));
      entry_clear[entry] = (release_stored && stored_grant[entry / 4] && (expected[entry / 4] == 2'(entry % 4)))
                           || (bypass_done && (bypass_entry == 6'(entry)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_clear) | entry_set;
    end
  end

  // Count the flits held in the buffer, one cycle behind
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rob_added <= 1'b0;
      rob_removed <= 1'b0;
      rob_count <= '0;
    end else begin
      rob_added <= merge_valid && !release_bypass;
      rob_removed <= release_stored;
      if (rob_added && !rob_removed) begin
        rob_count <= rob_count + 7'd1;
      end else if (!rob_added && rob_removed) begin
        rob_count <= rob_count - 7'd1;
      end
    end
  end

endmodule
