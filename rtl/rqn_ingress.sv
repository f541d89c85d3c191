// Link ingress

module rqn_ingress
  import rqn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [3:0] source_link,
  input  logic [2:0] rob_limit,
  input  logic config_valid,
  input  logic lnk_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0] lnk_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic lnk_credit,
  input  logic [7:0] rob_credit,
  output logic request_valid,
  output logic [FLIT_W-1:0] request_flit,
  input  logic request_grant
);

  localparam int STAMP_W = CMD_LSB - SEQ_LSB;
  localparam int STORED_W = FLIT_W - STAMP_W;
  localparam int FAST_W = BE_LSB - VG_LSB;
  localparam int TAG_AT = FAST_W;
  localparam int MIDDLE_AT = TAG_AT + SEQ_LSB;
  localparam int UPPER_AT = MIDDLE_AT + VG_LSB - CMD_LSB;
  localparam int WAIT_W = $clog2(CREDIT_WAIT_CYCLES + 1);
  localparam int OWED_W = $clog2(INGRESS_DEPTH + 1);

  logic head_valid;
  logic [STORED_W-1:0] head_stored;
  logic [2:0] vault_group;
  logic [7:0] credit_arrived;
  logic [7:0][2:0] outstanding;
  logic [7:0][5:0] sequence_number;
  logic [7:0] rob_allowed;
  logic [7:0] leaving;
  logic [WAIT_W-1:0] wait_count;
  logic waited;
  logic returning;
  logic [OWED_W-1:0] owed;
  logic send_credit;

  // Buffer the link without the stamped fields, which the sender leaves zero.
  // The address from the vault group up is stored lowest, where the FIFO keeps
  // the head in flops for the hash.
  rqn_fifo #(
    .WIDTH(STORED_W),
    .DEPTH(INGRESS_DEPTH),
    .FAST_W(FAST_W)
  ) u_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(lnk_valid),
    .push_data({lnk_flit[FLIT_W-1:BE_LSB], lnk_flit[VG_LSB-1:CMD_LSB], lnk_flit[SEQ_LSB-1:0], lnk_flit[BE_LSB-1:VG_LSB]}),
    .pop(request_grant),
    .head_valid(head_valid),
    .head_data(head_stored)
  );

  assign vault_group = head_stored[2:0];

  // Allow a request with a reorder credit, counting one that arrives in this cycle
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      if (credit_arrived[v]) begin
        rob_allowed[v] = (outstanding[v] <= rob_limit);
      end else begin
        rob_allowed[v] = (outstanding[v] < rob_limit);
      end
    end
  end

  // Stamp the source link and sequence number
  assign request_valid = head_valid && rob_allowed[vault_group];
  assign request_flit = {head_stored[STORED_W-1:UPPER_AT], head_stored[FAST_W-1:0], head_stored[UPPER_AT-1:MIDDLE_AT], source_link, sequence_number[vault_group], head_stored[MIDDLE_AT-1:TAG_AT]};

  // Count sequence numbers and reorder credits per vault group
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      leaving[v] = request_grant && (vault_group == 3'(v));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_arrived <= '0;
      outstanding <= '0;
      sequence_number <= '0;
    end else begin
      credit_arrived <= rob_credit;
      for (int v = 0; v < 8; v++) begin
        outstanding[v] <= outstanding[v] + 3'(leaving[v]) - 3'(credit_arrived[v]);
        sequence_number[v] <= sequence_number[v] + 6'(leaving[v]);
      end
    end
  end

  // Return link credits once the configuration is valid and the wait has passed
  assign waited = (wait_count == WAIT_W'(CREDIT_WAIT_CYCLES));
  assign returning = waited && config_valid;
  assign send_credit = returning && (request_grant || (owed != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      owed <= OWED_W'(INGRESS_DEPTH);
      lnk_credit <= 1'b0;
    end else begin
      if (!waited) begin
        wait_count <= wait_count + 1'b1;
      end
      if (!returning) begin
        owed <= owed + OWED_W'(request_grant);
      end else if (!request_grant && (owed != '0)) begin
        owed <= owed - 1'b1;
      end
      lnk_credit <= send_credit;
    end
  end

endmodule
