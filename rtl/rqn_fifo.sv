// Register FIFO

module rqn_fifo #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 3,
  parameter int FAST_W = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic arrived;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] load_select;
  logic [DEPTH-1:0] read_select;
  logic [DEPTH-1:0] next_select;
  logic full;
  logic second_valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:FAST_W] read_upper;
  logic [FAST_W-1:0] next_fast;
  logic [FAST_W-1:0] head_fast;

  // A push is written at once but counted one cycle later, so that the input
  // valid drives a single flop. The occupancy is then the thermometer code of
  // counted entries plus the one that arrived at the last edge.
  assign head_valid = filled[0] || arrived;
  assign second_valid = filled[1] || (arrived && filled[0]);
  assign full = filled[DEPTH-1] || (arrived && filled[DEPTH-2]);

  // Load the next free entry from the input in every cycle until it is counted
  assign load_select = arrived ? {write_select[DEPTH-2:0], write_select[DEPTH-1]} : write_select;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] stored;

    rqn_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load_select[i] && !full),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entry[i] = stored;
  end

  // Select the head and the entry behind it with the one-hot read pointer
  assign next_select = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_comb begin
    read_upper = '0;
    next_fast = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_upper = read_upper | ({(WIDTH-FAST_W){read_select[i]}} & entry[i][WIDTH-1:FAST_W]);
      next_fast = next_fast | ({FAST_W{next_select[i]}} & entry[i][FAST_W-1:0]);
    end
  end

  // Keep the low FAST_W bits of the head in flops as well, loaded from the
  // entry behind the head or from the input, so that the logic that decodes
  // them does not wait for the read select
  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      if (pop && second_valid) begin
        head_fast <= next_fast;
      end else begin
        head_fast <= push_data[FAST_W-1:0];
      end
    end
  end

  assign head_data = {read_upper, head_fast};

  // Count the arrival and the pop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      filled <= '0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
    end else begin
      arrived <= push && !full;
      if (arrived) begin
        write_select <= load_select;
      end
      if (pop) begin
        read_select <= next_select;
      end
      if (arrived && !pop) begin
        filled <= {filled[DEPTH-2:0], 1'b1};
      end else if (pop && !arrived) begin
        filled <= {1'b0, filled[DEPTH-1:1]};
      end
    end
  end

  // Judge the pops only once rst_n has been low at two edges in a row, as in
  // rqn_stage1, because gate simulation starts every register at random. Only
  // the assertion reads these flags, and synthesis drops them.
  logic reset_last_edge = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_last_edge <= !rst_n;
    if (!rst_n && reset_last_edge) begin
      reset_seen <= 1'b1;
    end
  end

  // Pop only a present head
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !pop || head_valid);

endmodule
