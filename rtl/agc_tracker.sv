// ----------------------------------------------------------------------
// agc_tracker.sv    Wideband power tracker with clip guard
// ----------------------------------------------------------------------

module agc_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // settings
  input  logic [3:0]   cfg_shift,
  input  logic [11:0]  cfg_threshold,

  // sample of this chain from the input band
  input  logic         sample_valid,
  input  logic [11:0]  sample_i,
  input  logic [11:0]  sample_q,
  input  logic         sample_ovl,

  // results
  output logic         clip_flag,
  output logic [23:0]  power
);

  // ======================================================================
  // Squares and clip detection, edge n + 1
  // ======================================================================

  logic signed [11:0]  signed_i;
  logic signed [11:0]  signed_q;
  logic [11:0]         magnitude_i;
  logic [11:0]         magnitude_q;
  logic                over_range;

  assign signed_i = sample_i;
  assign signed_q = sample_q;

  // |-2048| = 2048 fits the 12-bit unsigned magnitude
  assign magnitude_i = signed_i[11] ? 12'(-signed_i) : sample_i;
  assign magnitude_q = signed_q[11] ? 12'(-signed_q) : sample_q;
  assign over_range  = sample_ovl | (magnitude_i >= cfg_threshold)
                                  | (magnitude_q >= cfg_threshold);

  logic         energy_clk;
  logic         energy_valid;
  logic [22:0]  square_i;
  logic [22:0]  square_q;
  logic [23:0]  energy;
  logic [3:0]   energy_shift;

  assign square_i = signed_i * signed_i;
  assign square_q = signed_q * signed_q;

  agc_clock_gate u_cg_energy (
    .clk          (clk),
    .enable       (sample_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (energy_clk)
  );

  // Both shifts of a sample use the setting of its capture edge.
  always_ff @(posedge energy_clk) begin
    if (rst) begin
      energy       <= '0;
      energy_shift <= '0;
    end else begin
      energy       <= 24'(square_i) + 24'(square_q);
      energy_shift <= cfg_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      energy_valid <= 1'b0;
      clip_flag    <= 1'b0;
    end else begin
      energy_valid <= sample_valid;
      clip_flag    <= sample_valid & over_range;
    end
  end

  // ======================================================================
  // Loop stage, edge n + 2
  // ======================================================================

  logic         loop_clk;
  logic         loop_valid;
  logic         loop_clip;
  logic [3:0]   loop_shift;
  logic [23:0]  energy_scaled;

  agc_clock_gate u_cg_loop (
    .clk          (clk),
    .enable       (energy_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (rst) begin
      energy_scaled <= '0;
      loop_shift    <= '0;
    end else begin
      energy_scaled <= energy >> energy_shift;
      loop_shift    <= energy_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_valid <= 1'b0;
      loop_clip  <= 1'b0;
    end else begin
      loop_valid <= energy_valid;
      loop_clip  <= clip_flag;
    end
  end

  // ======================================================================
  // Leaky integrator, edge n + 3
  // ======================================================================

  // p - (p >> k) never falls below zero and the sum stays below 2^24.
  logic         power_clk;
  logic [23:0]  power_next;

  assign power_next = loop_clip ? 24'hFFFFFF
                    : power - (power >> loop_shift) + energy_scaled;

  agc_clock_gate u_cg_power (
    .clk          (clk),
    .enable       (loop_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (rst)
      power <= '0;
    else
      power <= power_next;
  end

endmodule
