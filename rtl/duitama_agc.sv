// ----------------------------------------------------------------------
// duitama_agc.sv    Subchannel RSSI and AGC block, top level
// ----------------------------------------------------------------------

module duitama_agc #(
  parameter int TAPS    = 6,
  parameter int NODE_ID = 1
) (
  // clocks and resets
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  // samples
  input  logic         smp_valid,
  input  logic [47:0]  smp_i,
  input  logic [47:0]  smp_q,
  input  logic [3:0]   smp_ovl,

  // gain
  output logic [27:0]  gain_code,
  output logic         gain_strobe,

  // status stream
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [15:0]  sts_occupancy,
  output logic [31:0]  sts_rssi,
  output logic [3:0]   sts_subch,

  // register ring
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

endmodule
