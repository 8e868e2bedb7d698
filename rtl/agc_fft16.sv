// ----------------------------------------------------------------------
// agc_fft16.sv    16-point radix-2^2 delay feedback FFT
// ----------------------------------------------------------------------

module agc_fft16 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // filter output steps
  input  logic        in_valid,
  input  logic        in_real,
  input  logic        in_first,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,

  // bins in bit-reversed order
  output logic        out_valid,
  output logic        out_real,
  output logic        out_first,
  output logic [3:0]  out_bin,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  // ----------------------------------------------------------------------
  // Twiddle constants C(m), m = n3 k1
  // ----------------------------------------------------------------------

  function automatic logic [33:0] twiddle(input logic [3:0] m);
    case (m)
      4'd0:    twiddle = { 17'sd32768,  17'sd0    };
      4'd1:    twiddle = { 17'sd30274, -17'sd12540};
      4'd2:    twiddle = { 17'sd23170, -17'sd23170};
      4'd3:    twiddle = { 17'sd12540, -17'sd30274};
      4'd4:    twiddle = { 17'sd0,     -17'sd32768};
      4'd6:    twiddle = {-17'sd23170, -17'sd23170};
      4'd9:    twiddle = {-17'sd30274,  17'sd12540};
      default: twiddle = '0;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Valid chain
  // ----------------------------------------------------------------------

  // Every stage advances on its own copy of in_valid, delayed by the
  // registers in front of it. The twiddle multiplier spends two cycles on
  // each step, so input steps must be at least two cycles apart.
  logic s1_valid;
  logic s2_valid;
  logic product_a_valid;
  logic product_b_valid;
  logic u_valid;
  logic s3_valid;
  logic s4_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid        <= 1'b0;
      s2_valid        <= 1'b0;
      product_a_valid <= 1'b0;
      product_b_valid <= 1'b0;
      u_valid         <= 1'b0;
      s3_valid        <= 1'b0;
      s4_valid        <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      s1_valid        <= in_valid;
      s2_valid        <= s1_valid;
      product_a_valid <= s2_valid;
      product_b_valid <= product_a_valid;
      u_valid         <= product_b_valid;
      s3_valid        <= u_valid;
      s4_valid        <= s3_valid;
      out_valid       <= s4_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Step count and frame tag
  // ----------------------------------------------------------------------

  // Input step n leaves stage 4 as bin position n - 15, so the bins of a
  // frame start leaving at its step 15 and carry that frame's real tag.
  // The step number is counted, and in_first only realigns the count for
  // the following steps, which keeps it out of the stage 1 adders; slots
  // always hold 16 steps, and the check below watches the alignment.
  logic        clk_s1;
  logic [3:0]  step;
  logic        frame_real;
  logic        bin_real;

  agc_clock_gate u_cg_s1 (
    .clk          (clk),
    .enable       (in_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_s1)
  );

  assign bin_real = (step == 4'd15) ? in_real : frame_real;

  always_ff @(posedge clk_s1) begin
    if (rst) begin
      step       <= 4'd0;
      frame_real <= 1'b0;
    end else begin
      step       <= in_first ? 4'd1 : step + 4'd1;
      frame_real <= bin_real;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1, butterfly over n2 high bit, delay 8
  // ----------------------------------------------------------------------

  logic signed [16:0] delay1_re [8];
  logic signed [16:0] delay1_im [8];
  logic signed [16:0] x1_re;
  logic signed [16:0] x1_im;
  logic signed [16:0] feed1_re;
  logic signed [16:0] feed1_im;
  logic signed [16:0] s1_re;
  logic signed [16:0] s1_im;
  logic [3:0]         s1_step;
  logic               s1_real;

  assign x1_re = 17'(signed'(in_re));
  assign x1_im = 17'(signed'(in_im));

  assign feed1_re = step[3] ? delay1_re[7] - x1_re : x1_re;
  assign feed1_im = step[3] ? delay1_im[7] - x1_im : x1_im;

  always_ff @(posedge clk_s1) begin
    if (rst) begin
      for (int i = 0; i < 8; i++) begin
        delay1_re[i] <= '0;
        delay1_im[i] <= '0;
      end
      s1_re   <= '0;
      s1_im   <= '0;
      s1_step <= '0;
      s1_real <= 1'b0;
    end else begin
      for (int i = 1; i < 8; i++) begin
        delay1_re[i] <= delay1_re[i-1];
        delay1_im[i] <= delay1_im[i-1];
      end
      delay1_re[0] <= feed1_re;
      delay1_im[0] <= feed1_im;
      s1_re        <= step[3] ? delay1_re[7] + x1_re : delay1_re[7];
      s1_im        <= step[3] ? delay1_im[7] + x1_im : delay1_im[7];
      s1_step      <= step;
      s1_real      <= bin_real;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2, butterfly over n2 low bit with -j, delay 4
  // ----------------------------------------------------------------------

  // Position p1 = n - 8. The -j factor falls on p1 = 12 to 15, which are
  // all butterfly steps, so it swaps the operands and turns the imaginary
  // sum into a difference instead of negating a stored value.
  logic               clk_s2;
  logic signed [17:0] delay2_re [4];
  logic signed [17:0] delay2_im [4];
  logic [3:0]         p1;
  logic               join2;
  logic               rotate2;
  logic signed [17:0] x2_re;
  logic signed [17:0] x2_im;
  logic signed [17:0] operand2_re;
  logic signed [17:0] operand2_im;
  logic signed [17:0] plus2_im;
  logic signed [17:0] minus2_im;
  logic signed [17:0] feed2_re;
  logic signed [17:0] feed2_im;
  logic signed [17:0] sum2_re;
  logic signed [17:0] sum2_im;
  logic [3:0]         p2;
  logic [1:0]         n3;
  logic [1:0]         k1;
  logic [3:0]         twiddle_index;
  logic signed [17:0] s2_re;
  logic signed [17:0] s2_im;
  logic [3:0]         s2_step;
  logic               s2_real;

  agc_clock_gate u_cg_s2 (
    .clk          (clk),
    .enable       (s1_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_s2)
  );

  assign p1      = s1_step ^ 4'd8;
  assign join2   = p1[2];
  assign rotate2 = p1[3] & p1[2];

  assign x2_re       = 18'(s1_re);
  assign x2_im       = 18'(s1_im);
  assign operand2_re = rotate2 ? x2_im : x2_re;
  assign operand2_im = rotate2 ? x2_re : x2_im;
  assign plus2_im    = delay2_im[3] + operand2_im;
  assign minus2_im   = delay2_im[3] - operand2_im;

  assign feed2_re = join2 ? delay2_re[3] - operand2_re : x2_re;
  assign feed2_im = join2 ? (rotate2 ? plus2_im : minus2_im) : x2_im;
  assign sum2_re  = join2 ? delay2_re[3] + operand2_re : delay2_re[3];
  assign sum2_im  = join2 ? (rotate2 ? minus2_im : plus2_im) : delay2_im[3];

  // twiddle index of position p2 = n - 12
  assign p2 = p1 - 4'd4;
  assign n3 = p2[1:0];
  assign k1 = {p2[2], p2[3]};

  assign twiddle_index = {2'b00, n3} * {2'b00, k1};

  always_ff @(posedge clk_s2) begin
    if (rst) begin
      for (int i = 0; i < 4; i++) begin
        delay2_re[i] <= '0;
        delay2_im[i] <= '0;
      end
      s2_re   <= '0;
      s2_im   <= '0;
      s2_step <= '0;
      s2_real <= 1'b0;
    end else begin
      for (int i = 1; i < 4; i++) begin
        delay2_re[i] <= delay2_re[i-1];
        delay2_im[i] <= delay2_im[i-1];
      end
      delay2_re[0]  <= feed2_re;
      delay2_im[0]  <= feed2_im;
      s2_re         <= sum2_re;
      s2_im         <= sum2_im;
      s2_step       <= s1_step;
      s2_real       <= s1_real;
    end
  end

  // ----------------------------------------------------------------------
  // Twiddle multiplier, first stage
  // ----------------------------------------------------------------------

  // Two real multipliers serve the four products over two cycles: the
  // real part's products in the cycle after s2 loads (phase a), the
  // imaginary part's in the next (phase b). The constant registers load
  // (C_re, C_im) with s2 and swap for phase b, so no select sits in front
  // of the multipliers. Each 18x17 product is split at bit 9 of the
  // constant into two partial products.
  logic               clk_coef;
  logic               clk_product;
  logic signed [16:0] coef0;
  logic signed [16:0] coef1;
  logic signed [27:0] low0;
  logic signed [25:0] high0;
  logic signed [27:0] low1;
  logic signed [25:0] high1;
  logic signed [27:0] product0_low;
  logic signed [25:0] product0_high;
  logic signed [27:0] product1_low;
  logic signed [25:0] product1_high;

  agc_clock_gate u_cg_coef (
    .clk          (clk),
    .enable       (s1_valid | s2_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_coef)
  );

  always_ff @(posedge clk_coef) begin
    if (rst) begin
      coef0 <= '0;
      coef1 <= '0;
    end else if (s1_valid) begin
      {coef0, coef1} <= twiddle(twiddle_index);
    end else begin
      coef0 <= coef1;
      coef1 <= coef0;
    end
  end

  agc_clock_gate u_cg_product (
    .clk          (clk),
    .enable       (s2_valid | product_a_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_product)
  );

  assign low0  = s2_re * signed'({1'b0, coef0[8:0]});
  assign high0 = s2_re * signed'(coef0[16:9]);
  assign low1  = s2_im * signed'({1'b0, coef1[8:0]});
  assign high1 = s2_im * signed'(coef1[16:9]);

  always_ff @(posedge clk_product) begin
    if (rst) begin
      product0_low  <= '0;
      product0_high <= '0;
      product1_low  <= '0;
      product1_high <= '0;
    end else begin
      product0_low  <= low0;
      product0_high <= high0;
      product1_low  <= low1;
      product1_high <= high1;
    end
  end

  // ----------------------------------------------------------------------
  // Twiddle multiplier, second stage and rounding
  // ----------------------------------------------------------------------

  // rhe(x, 15) is taken as floor((x + 2^14) / 2^15) with bit 0 cleared on
  // a tie (low 15 bits of the sum zero). The tie flag is kept beside the
  // quotient and applied at stage 3.
  logic               clk_u_re;
  logic               clk_u_im;
  logic signed [33:0] full0;
  logic signed [33:0] full1;
  logic signed [33:0] term1;
  logic signed [33:0] rounded;
  logic signed [18:0] u_re_floor;
  logic signed [18:0] u_im_floor;
  logic               u_re_tie;
  logic               u_im_tie;
  logic [3:0]         u_step;
  logic               u_real;

  agc_clock_gate u_cg_u_re (
    .clk          (clk),
    .enable       (product_a_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_u_re)
  );

  agc_clock_gate u_cg_u_im (
    .clk          (clk),
    .enable       (product_b_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_u_im)
  );

  assign full0   = (34'(product0_high) <<< 9) + 34'(product0_low);
  assign full1   = (34'(product1_high) <<< 9) + 34'(product1_low);
  assign term1   = product_a_valid ? ~full1 : full1;
  assign rounded = full0 + term1 + (product_a_valid ? 34'sd16385 : 34'sd16384);

  always_ff @(posedge clk_u_re) begin
    if (rst) begin
      u_re_floor <= '0;
      u_re_tie   <= 1'b0;
      u_step     <= '0;
      u_real     <= 1'b0;
    end else begin
      u_re_floor <= rounded[33:15];
      u_re_tie   <= (rounded[14:0] == 15'd0);
      u_step     <= s2_step;
      u_real     <= s2_real;
    end
  end

  always_ff @(posedge clk_u_im) begin
    if (rst) begin
      u_im_floor <= '0;
      u_im_tie   <= 1'b0;
    end else begin
      u_im_floor <= rounded[33:15];
      u_im_tie   <= (rounded[14:0] == 15'd0);
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3, butterfly over n3 high bit, delay 2
  // ----------------------------------------------------------------------

  logic               clk_s3;
  logic signed [19:0] delay3_re [2];
  logic signed [19:0] delay3_im [2];
  logic               join3;
  logic signed [19:0] x3_re;
  logic signed [19:0] x3_im;
  logic signed [19:0] feed3_re;
  logic signed [19:0] feed3_im;
  logic signed [19:0] s3_re;
  logic signed [19:0] s3_im;
  logic [3:0]         s3_step;
  logic               s3_real;

  agc_clock_gate u_cg_s3 (
    .clk          (clk),
    .enable       (u_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_s3)
  );

  assign join3 = u_step[1];  // p3 = n - 12 keeps the low bits of n
  assign x3_re = 20'(signed'({u_re_floor[18:1], u_re_floor[0] & ~u_re_tie}));
  assign x3_im = 20'(signed'({u_im_floor[18:1], u_im_floor[0] & ~u_im_tie}));

  assign feed3_re = join3 ? delay3_re[1] - x3_re : x3_re;
  assign feed3_im = join3 ? delay3_im[1] - x3_im : x3_im;

  always_ff @(posedge clk_s3) begin
    if (rst) begin
      delay3_re[0] <= '0;
      delay3_re[1] <= '0;
      delay3_im[0] <= '0;
      delay3_im[1] <= '0;
      s3_re        <= '0;
      s3_im        <= '0;
      s3_step      <= '0;
      s3_real      <= 1'b0;
    end else begin
      delay3_re[1] <= delay3_re[0];
      delay3_im[1] <= delay3_im[0];
      delay3_re[0] <= feed3_re;
      delay3_im[0] <= feed3_im;
      s3_re        <= join3 ? delay3_re[1] + x3_re : delay3_re[1];
      s3_im        <= join3 ? delay3_im[1] + x3_im : delay3_im[1];
      s3_step      <= u_step;
      s3_real      <= u_real;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 4, butterfly over n3 low bit with -j, delay 1
  // ----------------------------------------------------------------------

  logic               clk_s4;
  logic signed [20:0] delay4_re;
  logic signed [20:0] delay4_im;
  logic [1:0]         p4;
  logic               join4;
  logic               rotate4;
  logic signed [20:0] x4_re;
  logic signed [20:0] x4_im;
  logic signed [20:0] operand4_re;
  logic signed [20:0] operand4_im;
  logic signed [20:0] plus4_im;
  logic signed [20:0] minus4_im;
  logic signed [20:0] feed4_re;
  logic signed [20:0] feed4_im;
  logic signed [20:0] sum4_re;
  logic signed [20:0] sum4_im;
  logic signed [20:0] s4_re;
  logic signed [20:0] s4_im;
  logic [3:0]         s4_step;
  logic               s4_real;

  agc_clock_gate u_cg_s4 (
    .clk          (clk),
    .enable       (s3_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_s4)
  );

  assign p4      = 2'(s3_step - 4'd14);
  assign join4   = p4[0];
  assign rotate4 = p4[1] & p4[0];

  assign x4_re       = 21'(s3_re);
  assign x4_im       = 21'(s3_im);
  assign operand4_re = rotate4 ? x4_im : x4_re;
  assign operand4_im = rotate4 ? x4_re : x4_im;
  assign plus4_im    = delay4_im + operand4_im;
  assign minus4_im   = delay4_im - operand4_im;

  assign feed4_re = join4 ? delay4_re - operand4_re : x4_re;
  assign feed4_im = join4 ? (rotate4 ? plus4_im : minus4_im) : x4_im;
  assign sum4_re  = join4 ? delay4_re + operand4_re : delay4_re;
  assign sum4_im  = join4 ? (rotate4 ? minus4_im : plus4_im) : delay4_im;

  always_ff @(posedge clk_s4) begin
    if (rst) begin
      delay4_re <= '0;
      delay4_im <= '0;
      s4_re     <= '0;
      s4_im     <= '0;
      s4_step   <= '0;
      s4_real   <= 1'b0;
    end else begin
      delay4_re <= feed4_re;
      delay4_im <= feed4_im;
      s4_re     <= sum4_re;
      s4_im     <= sum4_im;
      s4_step   <= s3_step;
      s4_real   <= s3_real;
    end
  end

  // ----------------------------------------------------------------------
  // Output saturation
  // ----------------------------------------------------------------------

  function automatic logic [15:0] saturate(input logic signed [20:0] x);
    if (x > 21'sd32767)
      saturate = 16'h7fff;
    else if (x < -21'sd32768)
      saturate = 16'h8000;
    else
      saturate = x[15:0];
  endfunction

  logic       clk_out;
  logic [3:0] position;

  agc_clock_gate u_cg_out (
    .clk          (clk),
    .enable       (s4_valid),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clk_out)
  );

  assign position = s4_step - 4'd15;

  always_ff @(posedge clk_out) begin
    if (rst) begin
      out_re    <= '0;
      out_im    <= '0;
      out_bin   <= '0;
      out_first <= 1'b0;
      out_real  <= 1'b0;
    end else begin
      out_re    <= saturate(s4_re);
      out_im    <= saturate(s4_im);
      out_bin   <= {position[0], position[1], position[2], position[3]};
      out_first <= (position == 4'd0);
      out_real  <= s4_real;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(in_valid && s1_valid));
      assert (!in_valid || in_first == (step == 4'd0));
    end
  end

endmodule
