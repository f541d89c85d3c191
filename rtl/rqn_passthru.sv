// Response bus pass-through

module rqn_passthru
  import rqn_pkg::*;
(
  input  logic clk,
  input  logic pt_in_valid,
  input  logic [PT_W-1:0] pt_in_data,
  output logic pt_out_valid,
  output logic [PT_W-1:0] pt_out_data
);

  // These flops have no reset and no enable, so that the neighbouring block's
  // bus keeps its one cycle per tile through a core reset of this block.
  always_ff @(posedge clk) begin
    pt_out_valid <= pt_in_valid;
    pt_out_data <= pt_in_data;
  end

endmodule
