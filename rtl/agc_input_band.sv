// ----------------------------------------------------------------------
// agc_input_band.sv    Sample registers at the west pins
// ----------------------------------------------------------------------

module agc_input_band (
  input  logic         clk,
  input  logic         rst,

  // pins
  input  logic         smp_valid,
  input  logic [47:0]  smp_i,
  input  logic [47:0]  smp_q,
  input  logic [3:0]   smp_ovl,

  // write admission from the delay-line control
  input  logic         write_open_even,
  input  logic         write_open_odd,

  // captured samples
  output logic         band_valid,
  output logic [47:0]  band_i,
  output logic [47:0]  band_q,
  output logic [3:0]   band_ovl,
  output logic         band_write_even,
  output logic         band_write_odd
);

  // The write enables take the pin valid through one gate, so the
  // delay-line write port is driven straight from these flops.
  always_ff @(posedge clk) begin
    if (rst) begin
      band_valid      <= 1'b0;
      band_write_even <= 1'b0;
      band_write_odd  <= 1'b0;
    end else begin
      band_valid      <= smp_valid;
      band_write_even <= smp_valid & write_open_even;
      band_write_odd  <= smp_valid & write_open_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      band_i   <= '0;
      band_q   <= '0;
      band_ovl <= '0;
    end else begin
      band_i   <= smp_i;
      band_q   <= smp_q;
      band_ovl <= smp_ovl;
    end
  end

endmodule
