// Model of the fakeregfile_64x64 macro

module fakeregfile_64x64 (
  input  logic rclk,
  input  logic wclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Write the bits selected by the mask
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read at the rising edge. The Liberty view gives no behaviour for a low
  // read enable, so the output keeps its last value then. A read of the
  // address that is written at the same edge returns X.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (raddr_in == waddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
