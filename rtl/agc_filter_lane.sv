// ----------------------------------------------------------------------
// agc_filter_lane.sv    Polyphase filter datapath of one chain pair
// ----------------------------------------------------------------------

module agc_filter_lane (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // step and coefficients from the coefficient bank
  input  logic                step_valid,
  input  logic                step_real,
  input  logic                step_first,
  input  logic                step_final,
  input  logic [3:0]          step_branch,
  input  logic signed [16:0]  coef_even,
  input  logic signed [16:0]  coef_odd,

  // registered delay-line words
  input  logic [47:0]         data_even,
  input  logic [47:0]         data_odd,

  // branch outputs (chain a = first of the pair)
  output logic                filt_valid,
  output logic                filt_real,
  output logic                filt_first,
  output logic [3:0]          filt_branch,
  output logic signed [15:0]  filt_i_a,
  output logic signed [15:0]  filt_q_a,
  output logic signed [15:0]  filt_i_b,
  output logic signed [15:0]  filt_q_b
);

  // Channels in delay-line word order: Q a, I a, Q b, I b
  localparam int CHANNELS = 4;

  // ======================================================================
  // Control pipeline
  // ======================================================================

  logic        product_valid;
  logic        product_first;
  logic        product_final;
  logic        product_real;
  logic [3:0]  product_branch;
  logic        sum_valid;
  logic        sum_final;
  logic        sum_real;
  logic [3:0]  sum_branch;
  logic        branch_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid  <= 1'b0;
      product_first  <= 1'b0;
      product_final  <= 1'b0;
      product_real   <= 1'b0;
      product_branch <= '0;
      sum_valid      <= 1'b0;
      sum_final      <= 1'b0;
      sum_real       <= 1'b0;
      sum_branch     <= '0;
      filt_valid     <= 1'b0;
    end else begin
      product_valid  <= step_valid;
      product_first  <= step_first;
      product_final  <= step_final;
      product_real   <= step_real;
      product_branch <= step_branch;
      sum_valid      <= product_valid;
      sum_final      <= product_final;
      sum_real       <= product_real;
      sum_branch     <= product_branch;
      filt_valid     <= branch_done;
    end
  end

  assign branch_done = sum_valid & sum_final;

  // ======================================================================
  // Multipliers, first stage
  // ======================================================================

  // Each 12x17 product is split at coefficient bit 8. The even and odd
  // taps of each channel are added per half before the registers.
  logic  product_clk;

  agc_clock_gate u_cg_product (
    .clk          (clk),
    .enable       (step_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (product_clk)
  );

  logic signed [8:0]   coef_even_low;
  logic signed [8:0]   coef_odd_low;
  logic signed [8:0]   coef_even_high;
  logic signed [8:0]   coef_odd_high;

  assign coef_even_low  = {1'b0, coef_even[7:0]};
  assign coef_odd_low   = {1'b0, coef_odd[7:0]};
  assign coef_even_high = coef_even[16:8];
  assign coef_odd_high  = coef_odd[16:8];

  logic signed [21:0]  part_low  [CHANNELS];
  logic signed [21:0]  part_high [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_multiply
    logic signed [11:0]  sample_even;
    logic signed [11:0]  sample_odd;

    assign sample_even = data_even[12*c +: 12];
    assign sample_odd  = data_odd[12*c +: 12];

    always_ff @(posedge product_clk) begin
      if (rst) begin
        part_low[c]  <= '0;
        part_high[c] <= '0;
      end else begin
        part_low[c]  <= sample_even * coef_even_low + sample_odd * coef_odd_low;
        part_high[c] <= sample_even * coef_even_high + sample_odd * coef_odd_high;
      end
    end
  end

  // ======================================================================
  // Branch sums, second stage
  // ======================================================================

  logic  sum_clk;

  agc_clock_gate u_cg_sum (
    .clk          (clk),
    .enable       (product_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (sum_clk)
  );

  logic signed [30:0]  branch_sum [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_sum
    logic signed [30:0]  previous;

    assign previous = product_first ? 31'sd0 : branch_sum[c];

    always_ff @(posedge sum_clk) begin
      if (rst)
        branch_sum[c] <= '0;
      else
        branch_sum[c] <= previous + (31'(part_high[c]) <<< 8) + 31'(part_low[c]);
    end
  end

  // ======================================================================
  // Rounding and saturation
  // ======================================================================

  logic  out_clk;

  agc_clock_gate u_cg_out (
    .clk          (clk),
    .enable       (branch_done),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (out_clk)
  );

  logic signed [15:0]  narrowed [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_narrow
    agc_round_sat #(
      .IN_WIDTH (31),
      .SHIFT    (11)
    ) u_round (
      .value  (branch_sum[c]),
      .result (narrowed[c])
    );
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      filt_real   <= 1'b0;
      filt_first  <= 1'b0;
      filt_branch <= '0;
      filt_q_a    <= '0;
      filt_i_a    <= '0;
      filt_q_b    <= '0;
      filt_i_b    <= '0;
    end else begin
      filt_real   <= sum_real;
      filt_first  <= (sum_branch == 4'd0);
      filt_branch <= sum_branch;
      filt_q_a    <= narrowed[0];
      filt_i_a    <= narrowed[1];
      filt_q_b    <= narrowed[2];
      filt_i_b    <= narrowed[3];
    end
  end

endmodule
