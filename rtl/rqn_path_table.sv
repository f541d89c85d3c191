// Path steering table

module rqn_path_table (
  input  logic clk,
  input  logic [7:0] path_mask,
  input  logic [2:0] tile_id,
  output logic [7:0][7:0] steer
);

  logic [7:0] enabled;
  logic [7:0][7:0] steer_next;

  // Enable every switch when the mask is empty
  assign enabled = (path_mask == '0) ? '1 : path_mask;

  // Map each preferred switch to the first-stage output of the next enabled one
  always_comb begin
    for (int preferred = 0; preferred < 8; preferred++) begin
      steer_next[preferred] = '0;
      for (int step = 7; step >= 0; step--) begin
        if (enabled[(preferred + step) % 8]) begin
          steer_next[preferred] = 8'b1 << (3'(preferred + step) - tile_id);
        end
      end
    end
  end

  // Register the table, which follows the configuration copy one cycle later.
  // The hash then reads it with a single 8:1 select.
  always_ff @(posedge clk) begin
    steer <= steer_next;
  end

endmodule
