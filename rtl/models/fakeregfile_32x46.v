// ----------------------------------------------------------------------
// fakeregfile_32x46.v    Behavioral model of the 32x46 register file
// ----------------------------------------------------------------------

module fakeregfile_32x46 (
  input             wclk,
  input             wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out
);

  reg [45:0] mem [0:31];

  // write port, bits under a set mask bit
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Read port. A read at the edge of a write to the same word returns the
  // old word, and the output holds between reads.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
