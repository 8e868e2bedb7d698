// ----------------------------------------------------------------------
// agc_power_acc.sv    Bin power accumulator and smoother, one lane
// ----------------------------------------------------------------------

module agc_power_acc #(
  parameter int TAPS = 6,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // bins of the lane's two chains
  input  logic        bin_valid,
  input  logic        bin_real,
  input  logic        bin_first,
  input  logic [3:0]  bin_index,
  input  logic [15:0] bin_re_a,
  input  logic [15:0] bin_im_a,
  input  logic [15:0] bin_re_b,
  input  logic [15:0] bin_im_b,

  // window settings
  input  logic [3:0]  cfg_window,
  input  logic [2:0]  cfg_smooth,

  // gain events
  input  logic [63:0] event_frame,
  input  logic [3:0]  gain_event,

  // values to the decision unit
  output logic        acc_val_valid,
  output logic [1:0]  acc_val_chain,
  output logic [3:0]  acc_val_subch,
  output logic [15:0] acc_val_s,
  output logic        acc_window_start,
  output logic        acc_window_last,
  output logic [15:0] acc_window_first_frame
);

  localparam logic [1:0] FIRST_CHAIN = 2'(2 * LANE);

  // ----------------------------------------------------------------------
  // Bin arrival
  // ----------------------------------------------------------------------

  // Chain a's bin is taken in the cycle of bin_valid and chain b's in the
  // next cycle, from the same FFT output registers, which hold their
  // value until the next step.
  logic       take_a;
  logic       take_b;
  logic       frame_start;
  logic [3:0] subch;
  logic       bin_last;
  logic [3:0] subch_b;
  logic       last_b;

  assign take_a      = bin_valid & bin_real;
  assign frame_start = take_a & bin_first;
  assign subch       = 4'(4'd8 - bin_index);

  always_ff @(posedge clk) begin
    if (rst) begin
      take_b  <= 1'b0;
      subch_b <= '0;
      last_b  <= 1'b0;
    end else begin
      take_b <= take_a;
      if (take_a) begin
        subch_b <= subch;
        last_b  <= bin_last;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Frame and window count
  // ----------------------------------------------------------------------

  // Settings and the clean rule are taken at the edge that ends the
  // cycle of the first bin of a frame (frame_start), the edge at which
  // that bin enters the pipeline.
  logic [15:0] frame_number;
  logic [9:0]  window_position;
  logic [3:0]  window_w;
  logic [2:0]  window_a;
  logic [15:0] window_first;
  logic        frame_last;
  logic        window_starting;
  logic [3:0]  frame_w;
  logic [2:0]  frame_a;
  logic [15:0] frame_first;
  logic        frame_closing;

  assign window_starting = (window_position == 10'd0);
  assign frame_w         = window_starting ? cfg_window : window_w;
  assign frame_a         = window_starting ? cfg_smooth : window_a;
  assign frame_first     = window_starting ? frame_number : window_first;
  assign frame_closing   = (window_position == 10'((11'd1 << frame_w) - 11'd1));
  assign bin_last        = frame_start ? frame_closing : frame_last;

  assign acc_window_start = frame_start & window_starting;
  assign acc_window_last  = frame_start & frame_closing;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_number    <= '0;
      window_position <= '0;
      window_w        <= '0;
      window_a        <= '0;
      window_first    <= '0;
      frame_last      <= 1'b0;
    end else if (frame_start) begin
      frame_number    <= frame_number + 16'd1;
      window_position <= frame_closing ? 10'd0 : window_position + 10'd1;
      window_w        <= frame_w;
      window_a        <= frame_a;
      window_first    <= frame_first;
      frame_last      <= frame_closing;
    end
  end

  // ----------------------------------------------------------------------
  // Clean rule and reseed
  // ----------------------------------------------------------------------

  // A reseed stays pending until a clean window uses it. An event in the
  // edge that judges the window keeps it pending for the next window.
  logic [15:0] event_a;
  logic [15:0] event_b;
  logic [15:0] distance_a;
  logic [15:0] distance_b;
  logic [1:0]  clean;
  logic [1:0]  reseed_pending;
  logic [1:0]  reseed_used;
  logic [1:0]  close_clean;
  logic [1:0]  close_seed;
  logic [3:0]  close_w;
  logic [2:0]  close_a;

  assign event_a    = event_frame[32*LANE +: 16];
  assign event_b    = event_frame[32*LANE+16 +: 16];
  assign distance_a = frame_first - event_a;
  assign distance_b = frame_first - event_b;

  assign clean[0] = (distance_a >= 16'(TAPS)) && !distance_a[15];
  assign clean[1] = (distance_b >= 16'(TAPS)) && !distance_b[15];

  assign reseed_used = acc_window_last ? (clean & reseed_pending) : 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      reseed_pending         <= 2'b11;
      close_clean            <= '0;
      close_seed             <= '0;
      close_w                <= '0;
      close_a                <= '0;
      acc_window_first_frame <= '0;
    end else begin
      reseed_pending <= gain_event[2*LANE +: 2] | (reseed_pending & ~reseed_used);
      if (acc_window_last) begin
        close_clean            <= clean;
        close_seed             <= clean & reseed_pending;
        close_w                <= frame_w;
        close_a                <= frame_a;
        acc_window_first_frame <= frame_first;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1, partial squares
  // ----------------------------------------------------------------------

  // v^2 = (h^2 << 16) + (h l << 9) + l^2 with h = v[15:8] signed and
  // l = v[7:0] unsigned. The register stage sits between the partial
  // products and their sum.
  logic               clk_square;
  logic [15:0]        operand_re;
  logic [15:0]        operand_im;
  logic signed [7:0]  re_high;
  logic [7:0]         re_low;
  logic signed [7:0]  im_high;
  logic [7:0]         im_low;
  logic [14:0]        high_re;
  logic signed [16:0] cross_re;
  logic [15:0]        low_re;
  logic [14:0]        high_im;
  logic signed [16:0] cross_im;
  logic [15:0]        low_im;
  logic               square_valid;
  logic               square_chain;
  logic [3:0]         square_subch;
  logic               square_last;

  agc_clock_gate u_cg_square (
    .clk          (clk),
    .enable       (take_a | take_b),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_square)
  );

  assign operand_re = take_b ? bin_re_b : bin_re_a;
  assign operand_im = take_b ? bin_im_b : bin_im_a;
  assign re_high    = operand_re[15:8];
  assign re_low     = operand_re[7:0];
  assign im_high    = operand_im[15:8];
  assign im_low     = operand_im[7:0];

  always_ff @(posedge clk) begin
    if (rst)
      square_valid <= 1'b0;
    else
      square_valid <= take_a | take_b;
  end

  always_ff @(posedge clk_square) begin
    if (rst) begin
      high_re      <= '0;
      cross_re     <= '0;
      low_re       <= '0;
      high_im      <= '0;
      cross_im     <= '0;
      low_im       <= '0;
      square_chain <= 1'b0;
      square_subch <= '0;
      square_last  <= 1'b0;
    end else begin
      high_re      <= 15'(re_high * re_high);
      cross_re     <= 17'(re_high * signed'({1'b0, re_low}));
      low_re       <= re_low * re_low;
      high_im      <= 15'(im_high * im_high);
      cross_im     <= 17'(im_high * signed'({1'b0, im_low}));
      low_im       <= im_low * im_low;
      square_chain <= take_b;
      square_subch <= take_b ? subch_b : subch;
      square_last  <= take_b ? last_b : bin_last;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2, power and read
  // ----------------------------------------------------------------------

  // The word is read at the edge after stage 1, with address and enable
  // straight from the stage 1 registers.
  logic        clk_power;
  logic [19:0] power_floor;
  logic [19:0] power_term;
  logic        power_valid;
  logic        power_chain;
  logic [3:0]  power_subch;
  logic        power_last;
  logic [45:0] read_data;

  agc_clock_gate u_cg_power (
    .clk          (clk),
    .enable       (square_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_power)
  );

  assign power_floor = 20'(((32'(high_re) << 16) + (32'(high_im) << 16)
                           + 32'(signed'({cross_re, 9'd0})) + 32'(signed'({cross_im, 9'd0}))
                           + 32'(low_re) + 32'(low_im)) >> 12);

  always_ff @(posedge clk) begin
    if (rst)
      power_valid <= 1'b0;
    else
      power_valid <= square_valid;
  end

  always_ff @(posedge clk_power) begin
    if (rst) begin
      power_term  <= '0;
      power_chain <= 1'b0;
      power_subch <= '0;
      power_last  <= 1'b0;
    end else begin
      power_term  <= power_floor;
      power_chain <= square_chain;
      power_subch <= square_subch;
      power_last  <= square_last;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3, read data register
  // ----------------------------------------------------------------------

  logic        clk_stored;
  logic [45:0] stored;
  logic [19:0] stored_term;
  logic        stored_valid;
  logic        stored_chain;
  logic [3:0]  stored_subch;
  logic        stored_last;

  agc_clock_gate u_cg_stored (
    .clk          (clk),
    .enable       (power_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_stored)
  );

  always_ff @(posedge clk) begin
    if (rst)
      stored_valid <= 1'b0;
    else
      stored_valid <= power_valid;
  end

  always_ff @(posedge clk_stored) begin
    if (rst) begin
      stored       <= '0;
      stored_term  <= '0;
      stored_chain <= 1'b0;
      stored_subch <= '0;
      stored_last  <= 1'b0;
    end else begin
      stored       <= read_data;
      stored_term  <= power_term;
      stored_chain <= power_chain;
      stored_subch <= power_subch;
      stored_last  <= power_last;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 4, sum and window mean
  // ----------------------------------------------------------------------

  // In the last frame the sum field carries M16 in its low 16 bits.
  logic        clk_sum;
  logic [29:0] total;
  logic [29:0] mean;
  logic [15:0] mean16;
  logic [29:0] sum_field;
  logic [15:0] sum_smooth;
  logic        sum_valid;
  logic        sum_chain;
  logic [3:0]  sum_subch;
  logic        sum_last;

  agc_clock_gate u_cg_sum (
    .clk          (clk),
    .enable       (stored_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_sum)
  );

  assign total  = stored[29:0] + 30'(stored_term);
  assign mean   = total >> close_w;
  assign mean16 = (mean[29:16] != 14'd0) ? 16'hffff : mean[15:0];

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= stored_valid;
  end

  always_ff @(posedge clk_sum) begin
    if (rst) begin
      sum_field  <= '0;
      sum_smooth <= '0;
      sum_chain  <= 1'b0;
      sum_subch  <= '0;
      sum_last   <= 1'b0;
    end else begin
      sum_field  <= stored_last ? 30'(mean16) : total;
      sum_smooth <= stored[45:30];
      sum_chain  <= stored_chain;
      sum_subch  <= stored_subch;
      sum_last   <= stored_last;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 5, smoothing and write back
  // ----------------------------------------------------------------------

  logic               clk_write;
  logic               clk_value;
  logic               sweep_active;
  logic [4:0]         sweep_address;
  logic signed [16:0] difference;
  logic [15:0]        smooth_next;
  logic               write_enable;
  logic [4:0]         write_address;
  logic [45:0]        write_data;

  agc_clock_gate u_cg_write (
    .clk          (clk),
    .enable       (sum_valid | sweep_active),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_write)
  );

  agc_clock_gate u_cg_value (
    .clk          (clk),
    .enable       (sum_valid & sum_last),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_value)
  );

  assign difference = signed'({1'b0, sum_field[15:0]}) - signed'({1'b0, sum_smooth});

  always_comb begin
    if (!close_clean[sum_chain])
      smooth_next = sum_smooth;
    else if (close_seed[sum_chain])
      smooth_next = sum_field[15:0];
    else
      smooth_next = 16'(signed'({1'b0, sum_smooth}) + (difference >>> close_a));
  end

  // clear sweep after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active  <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_active  <= (sweep_address != 5'd31);
      sweep_address <= sweep_address + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_enable <= 1'b0;
    else
      write_enable <= sum_valid | sweep_active;
  end

  always_ff @(posedge clk_write) begin
    if (rst) begin
      write_address <= '0;
      write_data    <= '0;
    end else if (sweep_active) begin
      write_address <= sweep_address;
      write_data    <= '0;
    end else begin
      write_address <= {sum_chain, sum_subch};
      write_data    <= sum_last ? {smooth_next, 30'd0} : {sum_smooth, sum_field};
    end
  end

  // values of the last frame
  always_ff @(posedge clk) begin
    if (rst)
      acc_val_valid <= 1'b0;
    else
      acc_val_valid <= sum_valid & sum_last;
  end

  always_ff @(posedge clk_value) begin
    if (rst) begin
      acc_val_chain <= '0;
      acc_val_subch <= '0;
      acc_val_s     <= '0;
    end else begin
      acc_val_chain <= FIRST_CHAIN + 2'(sum_chain);
      acc_val_subch <= sum_subch;
      acc_val_s     <= smooth_next;
    end
  end

  // ----------------------------------------------------------------------
  // Accumulator memory
  // ----------------------------------------------------------------------

  agc_acc_mem u_mem (
    .clk           (clk),
    .rst           (rst),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (square_valid),
    .read_address  ({square_chain, square_subch}),
    .read_data     (read_data)
  );

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sweep_active && (take_a || sum_valid)));
      assert (!(take_a && take_b));
    end
  end

endmodule
