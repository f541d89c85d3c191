// Core reset synchronizer

module rqn_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_pipe_n
);

  logic rst_sync_n;
  logic rst_select_n;

  // Synchronize the release of rst_n
  rqn_sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(rst_n),
    .sync_out(rst_sync_n)
  );

  // Bypass the synchronizer in test mode, so that scan capture controls the reset
  assign rst_select_n = test_mode ? rst_n : rst_sync_n;

  // Drive every unit from one pipeline flop
  always_ff @(posedge clk) begin
    rst_pipe_n <= rst_select_n;
  end

endmodule
