// ----------------------------------------------------------------------
// agc_coef_bank.sv    Shadow and active filter coefficient banks
// ----------------------------------------------------------------------

module agc_coef_bank #(
  parameter int TAPS = 6
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // register file
  input  logic                     coef_write_valid,
  input  logic [5:0]               coef_write_index,
  input  logic [15:0]              coef_write_data,
  output logic                     coef_write_ready,
  input  logic                     commit_request,
  output logic                     commit_pending,
  output logic [8*TAPS*16-1:0]     coef_shadow_flat,
  output logic [8*TAPS*16-1:0]     coef_active_flat,

  // engine step from the delay-line control
  input  logic                     commit_allow,
  input  logic                     step_valid,
  input  logic                     step_real,
  input  logic                     step_start,
  input  logic                     step_first,
  input  logic                     step_final,
  input  logic [3:0]               step_branch,
  input  logic [5:0]               coef_index_even,
  input  logic [5:0]               coef_index_odd,
  input  logic                     coef_use_even,
  input  logic                     coef_use_odd,
  input  logic                     coef_negate_even,
  input  logic                     coef_negate_odd,

  // lane 0 copy
  output logic                     lane0_valid,
  output logic                     lane0_real,
  output logic                     lane0_first,
  output logic                     lane0_final,
  output logic [3:0]               lane0_branch,
  output logic signed [16:0]       lane0_coef_even,
  output logic signed [16:0]       lane0_coef_odd,

  // lane 1 copy
  output logic                     lane1_valid,
  output logic                     lane1_real,
  output logic                     lane1_first,
  output logic                     lane1_final,
  output logic [3:0]               lane1_branch,
  output logic signed [16:0]       lane1_coef_even,
  output logic signed [16:0]       lane1_coef_odd
);

  import agc_tables_pkg::*;

  localparam int COUNT = 8 * TAPS;

  // ======================================================================
  // Commit
  // ======================================================================

  logic  copy;
  logic  copy_waiting;

  assign commit_pending   = commit_request | copy_waiting;
  assign copy             = commit_pending & commit_allow;
  assign coef_write_ready = ~commit_pending;

  always_ff @(posedge clk) begin
    if (rst)
      copy_waiting <= 1'b0;
    else
      copy_waiting <= commit_pending & ~copy;
  end

  // ======================================================================
  // Banks
  // ======================================================================

  logic  active_clk;

  agc_clock_gate u_cg_active (
    .clk          (clk),
    .enable       (copy),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (active_clk)
  );

  for (genvar i = 0; i < COUNT; i++) begin : g_word
    logic                shadow_clk;
    logic                shadow_load;
    logic signed [15:0]  shadow;
    logic signed [15:0]  active;

    assign shadow_load = coef_write_valid & ~commit_pending
                       & (coef_write_index == 6'(i));

    agc_clock_gate u_cg_shadow (
      .clk          (clk),
      .enable       (shadow_load),
      .test_enable  (scan_en),
      .reset_active (rst),
      .gated_clk    (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      if (rst)
        shadow <= default_coef(TAPS, i);
      else
        shadow <= coef_write_data;
    end

    always_ff @(posedge active_clk) begin
      if (rst)
        active <= default_coef(TAPS, i);
      else
        active <= shadow;
    end

    assign coef_shadow_flat[16*i +: 16] = shadow;
    assign coef_active_flat[16*i +: 16] = active;
  end

  // ======================================================================
  // Selection on the midline
  // ======================================================================

  logic signed [15:0]  pick_even;
  logic signed [15:0]  pick_odd;
  logic signed [15:0]  pick_even_bank;
  logic signed [15:0]  pick_odd_bank;
  logic signed [16:0]  select_even;
  logic signed [16:0]  select_odd;

  always_comb begin
    pick_even = '0;
    pick_odd  = '0;
    for (int i = 0; i < COUNT; i++) begin
      if (coef_index_even == 6'(i))
        pick_even = coef_active_flat[16*i +: 16];
      if (coef_index_odd == 6'(i))
        pick_odd = coef_active_flat[16*i +: 16];
    end
  end

  // The first read of a slot takes h[0] and h[16]. When the copy falls on
  // that edge they come from the shadow bank, so the whole slot uses the
  // new set.
  logic                bypass;
  logic signed [15:0]  first_tap0;
  logic signed [15:0]  first_tap1;

  assign bypass         = copy & step_start;
  assign first_tap0     = coef_shadow_flat[15:0];
  assign first_tap1     = coef_shadow_flat[16*16 +: 16];
  assign pick_even_bank = !bypass            ? pick_even
                        : coef_index_even[4] ? first_tap1 : first_tap0;
  assign pick_odd_bank  = !bypass            ? pick_odd
                        : coef_index_odd[4]  ? first_tap1 : first_tap0;

  // Odd taps enter with a minus sign. The negated coefficient needs the
  // seventeenth bit for -(-32768).
  always_comb begin
    select_even = '0;
    select_odd  = '0;
    if (coef_use_even)
      select_even = coef_negate_even ? -17'(pick_even_bank) : 17'(pick_even_bank);
    if (coef_use_odd)
      select_odd = coef_negate_odd ? -17'(pick_odd_bank) : 17'(pick_odd_bank);
  end

  logic                mid_valid;
  logic                mid_real;
  logic                mid_first;
  logic                mid_final;
  logic [3:0]          mid_branch;
  logic signed [16:0]  mid_coef_even;
  logic signed [16:0]  mid_coef_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      mid_valid     <= 1'b0;
      mid_real      <= 1'b0;
      mid_first     <= 1'b0;
      mid_final     <= 1'b0;
      mid_branch    <= '0;
      mid_coef_even <= '0;
      mid_coef_odd  <= '0;
    end else begin
      mid_valid     <= step_valid;
      mid_real      <= step_real;
      mid_first     <= step_first;
      mid_final     <= step_final;
      mid_branch    <= step_branch;
      mid_coef_even <= select_even;
      mid_coef_odd  <= select_odd;
    end
  end

  // ======================================================================
  // One copy per lane
  // ======================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_valid     <= 1'b0;
      lane0_real      <= 1'b0;
      lane0_first     <= 1'b0;
      lane0_final     <= 1'b0;
      lane0_branch    <= '0;
      lane0_coef_even <= '0;
      lane0_coef_odd  <= '0;
      lane1_valid     <= 1'b0;
      lane1_real      <= 1'b0;
      lane1_first     <= 1'b0;
      lane1_final     <= 1'b0;
      lane1_branch    <= '0;
      lane1_coef_even <= '0;
      lane1_coef_odd  <= '0;
    end else begin
      lane0_valid     <= mid_valid;
      lane0_real      <= mid_real;
      lane0_first     <= mid_first;
      lane0_final     <= mid_final;
      lane0_branch    <= mid_branch;
      lane0_coef_even <= mid_coef_even;
      lane0_coef_odd  <= mid_coef_odd;
      lane1_valid     <= mid_valid;
      lane1_real      <= mid_real;
      lane1_first     <= mid_first;
      lane1_final     <= mid_final;
      lane1_branch    <= mid_branch;
      lane1_coef_even <= mid_coef_even;
      lane1_coef_odd  <= mid_coef_odd;
    end
  end

endmodule
