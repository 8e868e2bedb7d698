// ----------------------------------------------------------------------
// agc_rotator.sv    Branch rotator shared by the two chains of a lane
// ----------------------------------------------------------------------

module agc_rotator (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // filter outputs
  input  logic                filt_valid,
  input  logic                filt_real,
  input  logic                filt_first,
  input  logic [3:0]          filt_branch,
  input  logic signed [15:0]  filt_i_a,
  input  logic signed [15:0]  filt_q_a,
  input  logic signed [15:0]  filt_i_b,
  input  logic signed [15:0]  filt_q_b,

  // to the FFTs of the lane
  output logic                rot_valid,
  output logic                rot_real,
  output logic                rot_first,
  output logic [15:0]         rot_re_a,
  output logic [15:0]         rot_im_a,
  output logic [15:0]         rot_re_b,
  output logic [15:0]         rot_im_b
);

  // ======================================================================
  // Control pipeline
  // ======================================================================

  // The operand register takes chain a in the cycle after filt_valid and
  // chain b in the next one, while the lane holds both branch outputs.
  logic  operand_a;
  logic  operand_b;
  logic  product_a;
  logic  product_b;
  logic  sum_a;
  logic  sum_b;
  logic  tag_real_1;
  logic  tag_first_1;
  logic  tag_real_2;
  logic  tag_first_2;
  logic  tag_real_3;
  logic  tag_first_3;
  logic  tag_real_4;
  logic  tag_first_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_a   <= 1'b0;
      operand_b   <= 1'b0;
      product_a   <= 1'b0;
      product_b   <= 1'b0;
      sum_a       <= 1'b0;
      sum_b       <= 1'b0;
      rot_valid   <= 1'b0;
      tag_real_1  <= 1'b0;
      tag_first_1 <= 1'b0;
      tag_real_2  <= 1'b0;
      tag_first_2 <= 1'b0;
      tag_real_3  <= 1'b0;
      tag_first_3 <= 1'b0;
      tag_real_4  <= 1'b0;
      tag_first_4 <= 1'b0;
    end else begin
      operand_a <= filt_valid;
      operand_b <= operand_a;
      product_a <= operand_a;
      product_b <= operand_b;
      sum_a     <= product_a;
      sum_b     <= product_b;
      rot_valid <= sum_b;
      if (filt_valid) begin
        tag_real_1  <= filt_real;
        tag_first_1 <= filt_first;
      end
      if (operand_a) begin
        tag_real_2  <= tag_real_1;
        tag_first_2 <= tag_first_1;
      end
      if (product_a) begin
        tag_real_3  <= tag_real_2;
        tag_first_3 <= tag_first_2;
      end
      if (sum_a) begin
        tag_real_4  <= tag_real_3;
        tag_first_4 <= tag_first_3;
      end
    end
  end

  // ======================================================================
  // Operands
  // ======================================================================

  logic signed [16:0]  cosine;
  logic signed [16:0]  sine;

  always_comb begin
    case (filt_branch)
      4'd0:    begin cosine =  17'sd32768; sine = 17'sd0;     end
      4'd1:    begin cosine =  17'sd32138; sine = 17'sd6393;  end
      4'd2:    begin cosine =  17'sd30274; sine = 17'sd12540; end
      4'd3:    begin cosine =  17'sd27246; sine = 17'sd18205; end
      4'd4:    begin cosine =  17'sd23170; sine = 17'sd23170; end
      4'd5:    begin cosine =  17'sd18205; sine = 17'sd27246; end
      4'd6:    begin cosine =  17'sd12540; sine = 17'sd30274; end
      4'd7:    begin cosine =  17'sd6393;  sine = 17'sd32138; end
      4'd8:    begin cosine =  17'sd0;     sine = 17'sd32768; end
      4'd9:    begin cosine = -17'sd6393;  sine = 17'sd32138; end
      4'd10:   begin cosine = -17'sd12540; sine = 17'sd30274; end
      4'd11:   begin cosine = -17'sd18205; sine = 17'sd27246; end
      4'd12:   begin cosine = -17'sd23170; sine = 17'sd23170; end
      4'd13:   begin cosine = -17'sd27246; sine = 17'sd18205; end
      4'd14:   begin cosine = -17'sd30274; sine = 17'sd12540; end
      default: begin cosine = -17'sd32138; sine = 17'sd6393;  end
    endcase
  end

  logic                operand_clk;
  logic signed [15:0]  in_i;
  logic signed [15:0]  in_q;
  logic signed [16:0]  in_cos;
  logic signed [16:0]  in_sin;

  agc_clock_gate u_cg_operand (
    .clk          (clk),
    .enable       (filt_valid | operand_a),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    if (rst) begin
      in_i   <= '0;
      in_q   <= '0;
      in_cos <= '0;
      in_sin <= '0;
    end else begin
      in_i   <= operand_a ? filt_i_b : filt_i_a;
      in_q   <= operand_a ? filt_q_b : filt_q_a;
      in_cos <= cosine;
      in_sin <= sine;
    end
  end

  // ======================================================================
  // Partial sums of products, first stage
  // ======================================================================

  // Each 16x17 product is split at constant bit 8, and the two products
  // of each output part are added at once.
  logic signed [8:0]   cos_low;
  logic signed [8:0]   cos_high;
  logic signed [8:0]   sin_low;
  logic signed [8:0]   sin_high;

  assign cos_low  = {1'b0, in_cos[7:0]};
  assign cos_high = in_cos[16:8];
  assign sin_low  = {1'b0, in_sin[7:0]};
  assign sin_high = in_sin[16:8];

  logic  product_clk;

  agc_clock_gate u_cg_product (
    .clk          (clk),
    .enable       (operand_a | operand_b),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (product_clk)
  );

  logic signed [25:0]  re_low;
  logic signed [25:0]  re_high;
  logic signed [25:0]  im_low;
  logic signed [25:0]  im_high;

  always_ff @(posedge product_clk) begin
    if (rst) begin
      re_low  <= '0;
      re_high <= '0;
      im_low  <= '0;
      im_high <= '0;
    end else begin
      re_low  <= in_i * cos_low - in_q * sin_low;
      re_high <= in_i * cos_high - in_q * sin_high;
      im_low  <= in_i * sin_low + in_q * cos_low;
      im_high <= in_i * sin_high + in_q * cos_high;
    end
  end

  // ======================================================================
  // Complex product, second stage
  // ======================================================================

  logic  sum_clk;

  agc_clock_gate u_cg_sum (
    .clk          (clk),
    .enable       (product_a | product_b),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (sum_clk)
  );

  logic signed [33:0]  product_re;
  logic signed [33:0]  product_im;

  always_ff @(posedge sum_clk) begin
    if (rst) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= (34'(re_high) <<< 8) + 34'(re_low);
      product_im <= (34'(im_high) <<< 8) + 34'(im_low);
    end
  end

  // ======================================================================
  // Rounding and output
  // ======================================================================

  logic signed [15:0]  rounded_re;
  logic signed [15:0]  rounded_im;

  agc_round_sat #(
    .IN_WIDTH (34),
    .SHIFT    (15)
  ) u_round_re (
    .value  (product_re),
    .result (rounded_re)
  );

  agc_round_sat #(
    .IN_WIDTH (34),
    .SHIFT    (15)
  ) u_round_im (
    .value  (product_im),
    .result (rounded_im)
  );

  // chain a waits one cycle for chain b
  logic  hold_clk;
  logic  out_clk;

  agc_clock_gate u_cg_hold (
    .clk          (clk),
    .enable       (sum_a),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (hold_clk)
  );

  agc_clock_gate u_cg_out (
    .clk          (clk),
    .enable       (sum_b),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (out_clk)
  );

  logic [15:0]  hold_re;
  logic [15:0]  hold_im;

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      hold_re <= '0;
      hold_im <= '0;
    end else begin
      hold_re <= rounded_re;
      hold_im <= rounded_im;
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      rot_real  <= 1'b0;
      rot_first <= 1'b0;
      rot_re_a  <= '0;
      rot_im_a  <= '0;
      rot_re_b  <= '0;
      rot_im_b  <= '0;
    end else begin
      rot_real  <= tag_real_4;
      rot_first <= tag_first_4;
      rot_re_a  <= hold_re;
      rot_im_a  <= hold_im;
      rot_re_b  <= rounded_re;
      rot_im_b  <= rounded_im;
    end
  end

endmodule
