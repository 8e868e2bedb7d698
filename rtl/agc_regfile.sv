// ----------------------------------------------------------------------
// agc_regfile.sv    Register map and core half of the handshake
// ----------------------------------------------------------------------

module agc_regfile #(
  parameter int TAPS = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // request from the ring node, held while ring_req is high
  input  logic                   ring_req,
  input  logic [13:0]            ring_addr,
  input  logic                   ring_write,
  input  logic [31:0]            ring_wdata,

  // response to the ring node, held while core_ack is high
  output logic                   core_ack,
  output logic                   core_error,
  output logic [31:0]            core_rdata,
  output logic                   core_reset_state,

  // settings
  output logic [3:0]             cfg_agc_enable,
  output logic [3:0]             cfg_clip_enable,
  output logic [3:0]             cfg_shift,
  output logic [11:0]            cfg_threshold,
  output logic [6:0]             cfg_backoff,
  output logic [15:0]            cfg_holdoff,
  output logic [3:0]             cfg_window,
  output logic [2:0]             cfg_smooth,
  output logic [7:0]             cfg_margin,
  output logic [7:0]             cfg_target,
  output logic [6:0]             cfg_gmin,
  output logic [6:0]             cfg_gmax,
  output logic [8:0]             cfg_wbceil,
  output logic [15:0]            cfg_mask,

  // coefficient bank
  output logic                   coef_write_valid,
  output logic [5:0]             coef_write_index,
  output logic [15:0]            coef_write_data,
  input  logic                   coef_write_ready,
  output logic                   commit_request,
  input  logic                   commit_pending,
  input  logic [8*TAPS*16-1:0]   coef_shadow_flat,
  input  logic [8*TAPS*16-1:0]   coef_active_flat,

  // status sources
  input  logic                   overrun_pulse,
  input  logic                   log_drop_pulse,
  input  logic [4:0]             queued_windows,
  input  logic [95:0]            trk_power,

  // gain control
  output logic                   gain_force_valid,
  output logic [1:0]             gain_force_chain,
  output logic [6:0]             gain_force_code,
  input  logic [27:0]            gain_codes,

  // RSSI log port
  output logic                   log_read_request,
  output logic [7:0]             log_read_addr,
  input  logic                   log_read_valid,
  input  logic [31:0]            log_read_data
);

  localparam int          COEFS    = 8 * TAPS;
  localparam logic [31:0] ID_VALUE = 32'h4441_4701;

  // ----------------------------------------------------------------------
  // Core reset state
  // ----------------------------------------------------------------------

  // The state seen by the ring stays asserted for 31 cycles after the
  // reset releases. A request that the ring raised before it could see a
  // short reset is then withdrawn before this side arms again, so it is
  // never executed after the reset.
  logic [4:0] reset_hold;

  always_ff @(posedge clk) begin
    if (rst)
      reset_hold <= '1;
    else if (reset_hold != '0)
      reset_hold <= reset_hold - 5'd1;
  end

  always_ff @(posedge clk) begin
    core_reset_state <= rst | (reset_hold != '0);
  end

  // ----------------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------------

  // request synchronizer, without reset
  logic req_seen;

  agc_sync2 u_sync_req (
    .clk (clk),
    .d   (ring_req),
    .q   (req_seen)
  );

  // Requests are taken only after req has been seen low since the reset
  logic armed;

  always_ff @(posedge clk) begin
    if (rst | core_reset_state)
      armed <= 1'b0;
    else if (!req_seen)
      armed <= 1'b1;
  end

  logic access;
  logic take;
  logic finish;

  assign take = armed & req_seen & ~access & ~core_ack;

  always_ff @(posedge clk) begin
    if (rst)
      access <= 1'b0;
    else if (take)
      access <= 1'b1;
    else if (finish)
      access <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      core_ack <= 1'b0;
    else if (finish)
      core_ack <= 1'b1;
    else if (!req_seen)
      core_ack <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Captured request
  // ----------------------------------------------------------------------

  // The ring holds the payload stable while req is high, so it is taken
  // straight into these registers in the first cycle that req is seen.
  logic        capture_clk;
  logic [13:0] cap_addr;
  logic        cap_write;
  logic [31:0] cap_data;

  agc_clock_gate u_cg_capture (
    .clk          (clk),
    .enable       (take),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (rst) begin
      cap_addr  <= '0;
      cap_write <= 1'b0;
      cap_data  <= '0;
    end else begin
      cap_addr  <= ring_addr;
      cap_write <= ring_write;
      cap_data  <= ring_wdata;
    end
  end

  // ----------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------

  logic sel_id;
  logic sel_ctrl;
  logic sel_status;
  logic sel_commit;
  logic sel_track;
  logic sel_clip;
  logic sel_window;
  logic sel_limit;
  logic sel_mask;
  logic sel_gain;
  logic sel_log_addr;
  logic sel_log_data;
  logic sel_power;
  logic sel_shadow;
  logic sel_active;
  logic coef_in_range;
  logic listed;
  logic read_only;
  logic bad_access;

  assign sel_id        = cap_addr == 14'h000;
  assign sel_ctrl      = cap_addr == 14'h001;
  assign sel_status    = cap_addr == 14'h002;
  assign sel_commit    = cap_addr == 14'h003;
  assign sel_track     = cap_addr == 14'h004;
  assign sel_clip      = cap_addr == 14'h005;
  assign sel_window    = cap_addr == 14'h006;
  assign sel_limit     = cap_addr == 14'h007;
  assign sel_mask      = cap_addr == 14'h008;
  assign sel_gain      = cap_addr == 14'h009;
  assign sel_log_addr  = cap_addr == 14'h00A;
  assign sel_log_data  = cap_addr == 14'h00B;
  assign sel_power     = cap_addr[13:2] == 12'h003;
  assign coef_in_range = {1'b0, cap_addr[5:0]} < 7'(COEFS);
  assign sel_shadow    = (cap_addr[13:6] == 8'h01) & coef_in_range;
  assign sel_active    = (cap_addr[13:6] == 8'h02) & coef_in_range;

  assign listed = sel_id | sel_ctrl | sel_status | sel_commit | sel_track | sel_clip
                | sel_window | sel_limit | sel_mask | sel_gain | sel_log_addr
                | sel_log_data | sel_power | sel_shadow | sel_active;

  assign read_only  = sel_id | sel_log_data | sel_power | sel_active;
  assign bad_access = ~listed | (cap_write & read_only);

  // ----------------------------------------------------------------------
  // Access completion
  // ----------------------------------------------------------------------

  // A shadow write waits while a commit is pending, a log read waits for
  // the log port. Everything else finishes in its first access cycle.
  logic shadow_wait;
  logic log_wait;

  assign shadow_wait = sel_shadow & cap_write & ~coef_write_ready;
  assign log_wait    = sel_log_data & ~cap_write & ~log_read_valid;
  assign finish      = access & ~shadow_wait & ~log_wait;

  logic write_done;

  assign write_done = finish & cap_write;

  always_ff @(posedge clk) begin
    if (rst)
      log_read_request <= 1'b0;
    else
      log_read_request <= access & log_wait;
  end

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  // CTRL
  logic ctrl_clk;

  agc_clock_gate u_cg_ctrl (
    .clk          (clk),
    .enable       (write_done & sel_ctrl),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      cfg_agc_enable  <= 4'hF;
      cfg_clip_enable <= 4'hF;
    end else begin
      cfg_agc_enable  <= cap_data[3:0];
      cfg_clip_enable <= cap_data[7:4];
    end
  end

  // TRACK
  logic track_clk;

  agc_clock_gate u_cg_track (
    .clk          (clk),
    .enable       (write_done & sel_track),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (rst) begin
      cfg_shift     <= 4'd4;
      cfg_threshold <= 12'd2047;
    end else begin
      cfg_shift     <= cap_data[3:0];
      cfg_threshold <= cap_data[27:16];
    end
  end

  // CLIP
  logic clip_clk;

  agc_clock_gate u_cg_clip (
    .clk          (clk),
    .enable       (write_done & sel_clip),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (clip_clk)
  );

  always_ff @(posedge clip_clk) begin
    if (rst) begin
      cfg_backoff <= 7'd12;
      cfg_holdoff <= 16'd512;
    end else begin
      cfg_backoff <= cap_data[6:0];
      cfg_holdoff <= cap_data[31:16];
    end
  end

  // WINDOW, with w limited to 2..10 on the way in
  logic       window_clk;
  logic [3:0] window_limited;

  always_comb begin
    if (cap_data[3:0] < 4'd2)
      window_limited = 4'd2;
    else if (cap_data[3:0] > 4'd10)
      window_limited = 4'd10;
    else
      window_limited = cap_data[3:0];
  end

  agc_clock_gate u_cg_window (
    .clk          (clk),
    .enable       (write_done & sel_window),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (rst) begin
      cfg_window <= 4'd4;
      cfg_smooth <= 3'd2;
      cfg_margin <= 8'd80;
      cfg_target <= 8'd120;
    end else begin
      cfg_window <= window_limited;
      cfg_smooth <= cap_data[10:8];
      cfg_margin <= cap_data[23:16];
      cfg_target <= cap_data[31:24];
    end
  end

  // LIMIT
  logic limit_clk;

  agc_clock_gate u_cg_limit (
    .clk          (clk),
    .enable       (write_done & sel_limit),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (rst) begin
      cfg_gmin   <= 7'd0;
      cfg_gmax   <= 7'd127;
      cfg_wbceil <= 9'd252;
    end else begin
      cfg_gmin   <= cap_data[6:0];
      cfg_gmax   <= cap_data[14:8];
      cfg_wbceil <= cap_data[24:16];
    end
  end

  // MASK
  logic mask_clk;

  agc_clock_gate u_cg_mask (
    .clk          (clk),
    .enable       (write_done & sel_mask),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (rst)
      cfg_mask <= '0;
    else
      cfg_mask <= cap_data[15:0];
  end

  // LOG_ADDR
  always_ff @(posedge clk) begin
    if (rst)
      log_read_addr <= '0;
    else if (write_done & sel_log_addr)
      log_read_addr <= cap_data[7:0];
  end

  // ----------------------------------------------------------------------
  // STATUS flags
  // ----------------------------------------------------------------------

  // An event in the cycle of a clearing write stays set
  logic status_clear;
  logic overrun;
  logic log_drop;

  assign status_clear = write_done & sel_status;

  always_ff @(posedge clk) begin
    if (rst)
      overrun <= 1'b0;
    else if (overrun_pulse)
      overrun <= 1'b1;
    else if (status_clear & cap_data[0])
      overrun <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      log_drop <= 1'b0;
    else if (log_drop_pulse)
      log_drop <= 1'b1;
    else if (status_clear & cap_data[1])
      log_drop <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Writes to other units
  // ----------------------------------------------------------------------

  // Index, code and data come straight from the captured request, which
  // holds until the next request is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_write_valid <= 1'b0;
      commit_request   <= 1'b0;
      gain_force_valid <= 1'b0;
    end else begin
      coef_write_valid <= write_done & sel_shadow;
      commit_request   <= write_done & sel_commit & cap_data[0];
      gain_force_valid <= write_done & sel_gain;
    end
  end

  assign coef_write_index = cap_addr[5:0];
  assign coef_write_data  = cap_data[15:0];
  assign gain_force_chain = cap_data[9:8];
  assign gain_force_code  = cap_data[6:0];

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  // coefficient word, both banks padded to 64 entries
  logic [64*16-1:0] shadow_padded;
  logic [64*16-1:0] active_padded;
  logic [15:0]      shadow_word;
  logic [15:0]      active_word;

  assign shadow_padded = {{(64-COEFS)*16{1'b0}}, coef_shadow_flat};
  assign active_padded = {{(64-COEFS)*16{1'b0}}, coef_active_flat};
  assign shadow_word   = shadow_padded[16*cap_addr[5:0] +: 16];
  assign active_word   = active_padded[16*cap_addr[5:0] +: 16];

  // tracker state of the addressed chain
  logic [23:0] power_word;

  assign power_word = trk_power[24*cap_addr[1:0] +: 24];

  logic [31:0] status_word;
  logic [31:0] gain_word;
  logic [31:0] read_word;

  assign status_word = {19'b0, queued_windows, 5'b0, commit_pending, log_drop, overrun};
  assign gain_word   = {1'b0, gain_codes[27:21], 1'b0, gain_codes[20:14],
                        1'b0, gain_codes[13:7],  1'b0, gain_codes[6:0]};

  always_comb begin
    read_word = '0;
    read_word |= {32{sel_id}}       & ID_VALUE;
    read_word |= {32{sel_ctrl}}     & {24'b0, cfg_clip_enable, cfg_agc_enable};
    read_word |= {32{sel_status}}   & status_word;
    read_word |= {32{sel_track}}    & {4'b0, cfg_threshold, 12'b0, cfg_shift};
    read_word |= {32{sel_clip}}     & {cfg_holdoff, 9'b0, cfg_backoff};
    read_word |= {32{sel_window}}   & {cfg_target, cfg_margin, 5'b0, cfg_smooth, 4'b0, cfg_window};
    read_word |= {32{sel_limit}}    & {7'b0, cfg_wbceil, 1'b0, cfg_gmax, 1'b0, cfg_gmin};
    read_word |= {32{sel_mask}}     & {16'b0, cfg_mask};
    read_word |= {32{sel_gain}}     & gain_word;
    read_word |= {32{sel_log_addr}} & {24'b0, log_read_addr};
    read_word |= {32{sel_log_data}} & log_read_data;
    read_word |= {32{sel_power}}    & {8'b0, power_word};
    read_word |= {32{sel_shadow}}   & {16'b0, shadow_word};
    read_word |= {32{sel_active}}   & {16'b0, active_word};
  end

  // ----------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------

  // The response registers have no reset and their gate stays closed
  // during reset. The ring may still see the acknowledge of a finished
  // access for two of its cycles after a core reset, and then takes
  // these registers, which must still hold that access's answer.
  logic response_clk;

  agc_clock_gate u_cg_response (
    .clk          (clk),
    .enable       (finish),
    .test_enable  (scan_en),
    .reset_active (1'b0),
    .gated_clk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    core_error <= bad_access;
    core_rdata <= (bad_access | cap_write) ? 32'b0 : read_word;
  end

endmodule
