// First-stage crossbar

module rqn_stage1
  import rqn_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [2:0] mid_limit,
  input  logic [1:0] request_valid,
  input  logic [1:0][7:0] request_route,
  input  logic [1:0][FLIT_W-1:0] request_flit,
  output logic [1:0] request_grant,
  output logic [7:0] out_valid,
  output logic [7:0][FLIT_W-1:0] out_flit,
  input  logic [7:0] out_credit
);

  localparam int COUNT_W = $clog2(MID_BUFFER_DEPTH + 1);

  logic [7:0] credit_arrived;
  logic [7:0][COUNT_W-1:0] outstanding;
  logic [7:0] send_allowed;
  logic [7:0][1:0] request;
  logic [7:0][1:0] grant;
  logic [7:0] granted;
  logic [7:0] loading;
  logic reset_last_edge = 1'b0;
  logic reset_seen = 1'b0;

  // Allow a send below the limit, counting a credit that arrives in this cycle
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      if (credit_arrived[r]) begin
        send_allowed[r] = (3'(outstanding[r]) <= mid_limit);
      end else begin
        send_allowed[r] = (3'(outstanding[r]) < mid_limit);
      end
    end
  end

  // Request the routed output of each link
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int p = 0; p < 2; p++) begin
        request[r][p] = request_valid[p] && request_route[p][r] && send_allowed[r];
      end
    end
  end

  // Alternate between the links at each output
  for (genvar r = 0; r < 8; r++) begin : g_arbiter
    rqn_rr_arbiter #(
      .N(2)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[r]),
      .advance(1'b1),
      .grant(grant[r])
    );
  end

  // Collect the grants
  always_comb begin
    request_grant = '0;
    for (int r = 0; r < 8; r++) begin
      granted[r] = |grant[r];
      loading[r] = |request[r];
      request_grant = request_grant | grant[r];
    end
  end

  // Judge the credits only once rst_n has been low at two edges in a row. Gate
  // simulation starts every register at random, and the tile's own reset flop
  // can then give this tile alone a one-cycle reset at the first edge, while
  // the middle switches that return its credits are not reset. Only the
  // assertions read these flags, and synthesis drops them.
  always_ff @(posedge clk) begin
    reset_last_edge <= !rst_n;
    if (!rst_n && reset_last_edge) begin
      reset_seen <= 1'b1;
    end
  end

  // An output with a request always grants one, so its clock gate opens on the
  // request and does not wait for the arbiter.
  for (genvar r = 0; r < 8; r++) begin : g_output
    logic output_clk;
    logic [FLIT_W-1:0] held;

    rqn_clock_gate u_clock_gate (
      .clk(clk),
      .enable(loading[r]),
      .scan_en(scan_en),
      .gated_clk(output_clk)
    );

    always_ff @(posedge output_clk) begin
      held <= grant[r][1] ? request_flit[1] : request_flit[0];
    end

    assign out_flit[r] = held;

    // Take back only credits that are owed
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !credit_arrived[r] || (outstanding[r] != '0));
  end

  // Count flits outstanding at each middle switch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_arrived <= '0;
      outstanding <= '0;
      out_valid <= '0;
    end else begin
      credit_arrived <= out_credit;
      out_valid <= granted;
      for (int r = 0; r < 8; r++) begin
        outstanding[r] <= outstanding[r] + COUNT_W'(granted[r]) - COUNT_W'(credit_arrived[r]);
      end
    end
  end

endmodule
