// ----------------------------------------------------------------------
// agc_sync2.sv    Two-flop bit synchronizer
// ----------------------------------------------------------------------

module agc_sync2 (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The first stage may go metastable and feeds only the second, so it
  // carries no reset and no logic.
  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q    <= meta;
  end

endmodule
