// ----------------------------------------------------------------------
// agc_reset_sync.sv    Reset synchronizer with scan bypass
// ----------------------------------------------------------------------

module agc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst
);

  logic released_meta;
  logic released;

  // Assertion is asynchronous, release takes two clock edges. These two
  // flops are the only ones with an asynchronous clear and stay off the
  // scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_meta <= 1'b0;
      released      <= 1'b0;
    end else begin
      released_meta <= 1'b1;
      released      <= released_meta;
    end
  end

  // Test mode drives the domain reset from the pin. The bypass mux is
  // built from kit cells, because synthesis maps a written mux with its
  // consensus term, which passes rst_n whatever scan_mode holds and so
  // defeats case analysis in the functional mode.
  logic functional;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (functional)
  );

  AOI22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (released),
    .Y  (rst)
  );

endmodule
