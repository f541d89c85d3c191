// Middle switch

module rqn_mid_switch
  import rqn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] in_valid,
  input  logic [7:0][FLIT_W-1:0] in_flit,
  output logic [7:0] in_credit,
  output logic [7:0] out_valid,
  output logic [7:0][FLIT_W-1:0] out_flit,
  input  logic [7:0] out_credit
);

  localparam int MERGE_COUNT_W = $clog2(MERGE_DEPTH + 1);

  logic [7:0] head_valid;
  logic [7:0][FLIT_W-1:0] head_flit;
  logic [7:0] pop;
  logic [7:0] credit_arrived;
  logic [7:0][MERGE_COUNT_W-1:0] merge_credit;
  logic [7:0] merge_ready;
  logic [7:0][7:0] request;
  logic [7:0][7:0] grant;
  logic [7:0] granted;
  logic [7:0] loading;
  logic [7:0][FLIT_W-1:0] selected;

  // Buffer each input, with the vault group stored lowest so that the FIFO
  // keeps it in flops for the allocator
  for (genvar i = 0; i < 8; i++) begin : g_input
    logic [FLIT_W-1:0] head_stored;

    rqn_fifo #(
      .WIDTH(FLIT_W),
      .DEPTH(MID_BUFFER_DEPTH),
      .FAST_W(3)
    ) u_fifo (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .push(in_valid[i]),
      .push_data({in_flit[i][FLIT_W-1:VG_LSB+3], in_flit[i][VG_LSB-1:0], in_flit[i][VG_LSB +: 3]}),
      .pop(pop[i]),
      .head_valid(head_valid[i]),
      .head_data(head_stored)
    );

    assign head_flit[i] = {head_stored[FLIT_W-1:VG_LSB+3], head_stored[2:0], head_stored[VG_LSB+2:3]};
  end

  // Request the vault group of each head while its output holds the merge credit
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      for (int i = 0; i < 8; i++) begin
        request[v][i] = head_valid[i] && (head_flit[i][VG_LSB +: 3] == 3'(v)) && merge_ready[v];
      end
    end
  end

  // Grant one input at each output
  for (genvar v = 0; v < 8; v++) begin : g_arbiter
    rqn_rr_arbiter #(
      .N(8)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[v]),
      .advance(1'b1),
      .grant(grant[v])
    );
  end

  // Pop every granted head
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pop[i] = 1'b0;
      for (int v = 0; v < 8; v++) begin
        pop[i] = pop[i] | grant[v][i];
      end
    end
  end

  // Select the granted head at each output
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      granted[v] = |grant[v];
      loading[v] = |request[v];
      selected[v] = '0;
      for (int i = 0; i < 8; i++) begin
        selected[v] = selected[v] | ({FLIT_W{grant[v][i]}} & head_flit[i]);
      end
    end
  end

  // An output with a request always grants one, so its clock gate opens on the
  // request and does not wait for the arbiter. Every flit at output v belongs
  // to vault group v, so that field is driven from the index and not stored.
  for (genvar v = 0; v < 8; v++) begin : g_output
    logic output_clk;
    logic [FLIT_W-4:0] held;

    rqn_clock_gate u_clock_gate (
      .clk(clk),
      .enable(loading[v]),
      .scan_en(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      held <= {selected[v][FLIT_W-1:VG_LSB+3], selected[v][VG_LSB-1:0]};
    end

    assign out_flit[v] = {held[FLIT_W-4:VG_LSB], 3'(v), held[VG_LSB-1:0]};
  end

  // Count the merge credits of each output, one per merge input entry
  always_comb begin
    for (int v = 0; v < 8; v++) begin
      merge_ready[v] = (merge_credit[v] != '0) || credit_arrived[v];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_arrived <= '0;
      out_valid <= '0;
      in_credit <= '0;
    end else begin
      credit_arrived <= out_credit;
      out_valid <= granted;
      in_credit <= pop;
    end
  end

  for (genvar v = 0; v < 8; v++) begin : g_merge_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        merge_credit[v] <= MERGE_COUNT_W'(MERGE_DEPTH);
      end else begin
        merge_credit[v] <= merge_credit[v] + MERGE_COUNT_W'(credit_arrived[v]) - MERGE_COUNT_W'(granted[v]);
      end
    end
  end

endmodule
