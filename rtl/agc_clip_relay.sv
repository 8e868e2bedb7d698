// ----------------------------------------------------------------------
// agc_clip_relay.sv    Mid-die register for the clip flags
// ----------------------------------------------------------------------

module agc_clip_relay (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  clip_flag,
  output logic [3:0]  clip_mid
);

  always_ff @(posedge clk) begin
    if (rst)
      clip_mid <= '0;
    else
      clip_mid <= clip_flag;
  end

endmodule
