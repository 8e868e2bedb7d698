// ----------------------------------------------------------------------
// agc_log2.sv    Pipelined quarter-dB level converter
// ----------------------------------------------------------------------

module agc_log2 #(
  parameter int TAG_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  in_valid,
  input  logic [23:0]           in_value,
  input  logic [TAG_WIDTH-1:0]  in_tag,
  output logic                  out_valid,
  output logic [8:0]            out_level,
  output logic [TAG_WIDTH-1:0]  out_tag
);

  import agc_tables_pkg::log2_fraction;

  localparam logic [11:0] DB_SCALE = 12'd3083;
  localparam logic [24:0] DB_ROUND = 25'd32768;

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------

  logic                 input_valid;
  logic [23:0]          input_value;
  logic [TAG_WIDTH-1:0] input_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_value <= '0;
      input_tag   <= '0;
    end else begin
      input_valid <= in_valid;
      input_value <= in_value;
      input_tag   <= in_tag;
    end
  end

  // ----------------------------------------------------------------------
  // Leading one and mantissa
  // ----------------------------------------------------------------------

  logic [23:0] shifted_16;
  logic [23:0] shifted_8;
  logic [23:0] shifted_4;
  logic [23:0] shifted_2;
  logic [23:0] shifted_1;
  logic [4:0]  leading_zeros;

  // Binary normalization, widest step first.
  assign leading_zeros[4] = input_value[23:8] == '0;
  assign shifted_16       = leading_zeros[4] ? {input_value[7:0], 16'd0} : input_value;
  assign leading_zeros[3] = shifted_16[23:16] == '0;
  assign shifted_8        = leading_zeros[3] ? {shifted_16[15:0], 8'd0} : shifted_16;
  assign leading_zeros[2] = shifted_8[23:20] == '0;
  assign shifted_4        = leading_zeros[2] ? {shifted_8[19:0], 4'd0} : shifted_8;
  assign leading_zeros[1] = shifted_4[23:22] == '0;
  assign shifted_2        = leading_zeros[1] ? {shifted_4[21:0], 2'd0} : shifted_4;
  assign leading_zeros[0] = ~shifted_2[23];
  assign shifted_1        = leading_zeros[0] ? {shifted_2[22:0], 1'b0} : shifted_2;

  logic                 norm_valid;
  logic                 norm_zero;
  logic [4:0]           norm_exponent;
  logic [7:0]           norm_mantissa;
  logic [TAG_WIDTH-1:0] norm_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid    <= 1'b0;
      norm_zero     <= 1'b0;
      norm_exponent <= '0;
      norm_mantissa <= '0;
      norm_tag      <= '0;
    end else begin
      norm_valid    <= input_valid;
      norm_zero     <= input_value == '0;
      norm_exponent <= 5'd23 - leading_zeros;
      norm_mantissa <= 8'(shifted_1 >> 15);
      norm_tag      <= input_tag;
    end
  end

  // ----------------------------------------------------------------------
  // Fraction table
  // ----------------------------------------------------------------------

  logic                 table_valid;
  logic                 table_zero;
  logic [12:0]          table_log;
  logic [TAG_WIDTH-1:0] table_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
      table_zero  <= 1'b0;
      table_log   <= '0;
      table_tag   <= '0;
    end else begin
      table_valid <= norm_valid;
      table_zero  <= norm_zero;
      table_log   <= {norm_exponent, log2_fraction(norm_mantissa)};
      table_tag   <= norm_tag;
    end
  end

  // ----------------------------------------------------------------------
  // Scale to 0.25 dB
  // ----------------------------------------------------------------------

  logic [24:0] scaled;

  assign scaled = table_log * DB_SCALE + DB_ROUND;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_level <= '0;
      out_tag   <= '0;
    end else begin
      out_valid <= table_valid;
      out_level <= table_zero ? 9'd0 : 9'(scaled >> 16);
      out_tag   <= table_tag;
    end
  end

endmodule
