// ----------------------------------------------------------------------
// agc_clock_gate.sv    Integrated clock gate wrapper
// ----------------------------------------------------------------------

module agc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_active,
  output logic gated_clk
);

  // The gate is held open during reset so that gated registers take
  // their synchronous reset values.
  logic open;

  assign open = enable | reset_active;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
