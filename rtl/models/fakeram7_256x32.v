// ----------------------------------------------------------------------
// fakeram7_256x32.v    Behavioral model of the 256x32 single-port RAM
// ----------------------------------------------------------------------

module fakeram7_256x32 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] mem [0:255];

  // One access an edge. A write leaves the output as it was.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
  end

endmodule
