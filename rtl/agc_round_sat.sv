// ----------------------------------------------------------------------
// agc_round_sat.sv    Round half to even, saturate to 16 bits
// ----------------------------------------------------------------------

module agc_round_sat #(
  parameter int IN_WIDTH = 31,
  parameter int SHIFT    = 11
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [15:0]          result
);

  localparam int KEPT = IN_WIDTH - SHIFT;

  logic signed [KEPT-1:0]  floor_part;
  logic                    half;
  logic                    sticky;
  logic                    round_up;
  logic signed [KEPT:0]    rounded;

  assign floor_part = value[IN_WIDTH-1:SHIFT];
  assign half       = value[SHIFT-1];
  assign sticky     = |value[SHIFT-2:0];
  assign round_up   = half & (sticky | floor_part[0]);
  assign rounded    = (KEPT+1)'(floor_part) + signed'((KEPT+1)'(round_up));

  assign result = (rounded > (KEPT+1)'(32767))   ? 16'sh7FFF
                : (rounded < -(KEPT+1)'(32768))  ? 16'sh8000
                : rounded[15:0];

endmodule
