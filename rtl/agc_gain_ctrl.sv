// ----------------------------------------------------------------------
// agc_gain_ctrl.sv    Gain codes, clip backoff and gain events
// ----------------------------------------------------------------------

module agc_gain_ctrl #(
  parameter int TAPS = 6
) (
  input  logic         clk,
  input  logic         rst,

  // clip flags and frame count from the west
  input  logic [3:0]   clip_mid,
  input  logic [15:0]  frames_written,

  // settings
  input  logic [3:0]   cfg_agc_enable,
  input  logic [3:0]   cfg_clip_enable,
  input  logic [6:0]   cfg_backoff,
  input  logic [15:0]  cfg_holdoff,
  input  logic [6:0]   cfg_gmin,
  input  logic [6:0]   cfg_gmax,

  // GAIN register write
  input  logic         gain_force_valid,
  input  logic [1:0]   gain_force_chain,
  input  logic [6:0]   gain_force_code,

  // window update from the decision unit
  input  logic         update_valid,
  input  logic [31:0]  update_delta,
  input  logic [15:0]  update_first_frame,

  // gain pins, also read back by the register file
  output logic [27:0]  gain_code,
  output logic         gain_strobe,

  // gain events to the accumulators
  output logic [3:0]   gain_event,
  output logic [63:0]  event_frame
);

  localparam logic [6:0]  CODE_RESET = 7'd64;
  localparam logic [15:0] TRAIL_SPAN = 16'd16384;
  localparam logic [15:0] CLEAN_MIN  = 16'(TAPS);

  // ----------------------------------------------------------------------
  // Frame count relay
  // ----------------------------------------------------------------------

  // The count crosses the die in one register, so an event at edge t
  // records G as it stood after edge t - 2.
  logic [15:0] frames_relay;

  always_ff @(posedge clk) begin
    if (rst)
      frames_relay <= '0;
    else
      frames_relay <= frames_written;
  end

  // ----------------------------------------------------------------------
  // Clean-window test, one edge ahead
  // ----------------------------------------------------------------------

  // The event frame held at the next edge is the present one, G (after an
  // event) or the present one plus one (trailing G, which rises by at most
  // one frame a cycle). The test is registered for all three, and the
  // update picks the one that happened, so the 16-bit compare stays out of
  // the update path. update_first_frame is held from a cycle before
  // update_valid.
  logic [15:0] event_age;
  logic        event_clean;

  assign event_age   = update_first_frame - frames_relay;
  assign event_clean = (event_age >= CLEAN_MIN) & ~event_age[15];

  logic event_clean_held;

  always_ff @(posedge clk) begin
    if (rst)
      event_clean_held <= 1'b0;
    else
      event_clean_held <= event_clean;
  end

  // ----------------------------------------------------------------------
  // Per-chain code, hold-off and event frame
  // ----------------------------------------------------------------------

  logic [3:0] code_changed;

  for (genvar c = 0; c < 4; c++) begin : g_chain

    logic [6:0]        code;
    logic [15:0]       holdoff_count;
    logic              holdoff_running;
    logic [15:0]       event_last;
    logic              trailed;

    logic              clip;
    logic              backoff;
    logic signed [7:0] backoff_diff;
    logic [6:0]        backoff_code;

    logic              force_write;

    logic [15:0]       age;
    logic              clean_if_held;
    logic              clean_if_trailed;
    logic              held_clean;
    logic              trailed_clean;
    logic              update_clean;
    logic              update_apply;
    logic signed [7:0] delta;
    logic signed [7:0] delta_limited;
    logic signed [9:0] update_sum;
    logic [6:0]        update_code;
    logic              update_event;

    logic              event_now;
    logic              trail_now;

    assign holdoff_running = holdoff_count != '0;

    // clip backoff
    assign clip         = clip_mid[c];
    assign backoff      = clip & cfg_clip_enable[c] & ~holdoff_running;
    assign backoff_diff = $signed({1'b0, code}) - $signed({1'b0, cfg_backoff});

    // A code already at or below gmin is left as it is.
    always_comb begin
      if (code <= cfg_gmin)
        backoff_code = code;
      else if (backoff_diff < $signed({1'b0, cfg_gmin}))
        backoff_code = cfg_gmin;
      else
        backoff_code = backoff_diff[6:0];
    end

    // register write
    assign force_write = gain_force_valid & (gain_force_chain == 2'(c));

    // clean test against the event frame of the next edge
    assign age              = update_first_frame - event_last;
    assign clean_if_held    = (age >= CLEAN_MIN) & ~age[15];
    assign clean_if_trailed = (age >= CLEAN_MIN + 16'd1) & (age <= 16'd32768);

    always_ff @(posedge clk) begin
      if (rst) begin
        held_clean    <= 1'b0;
        trailed_clean <= 1'b0;
      end else begin
        held_clean    <= clean_if_held;
        trailed_clean <= clean_if_trailed;
      end
    end

    always_comb begin
      if (gain_event[c])
        update_clean = event_clean_held;
      else if (trailed)
        update_clean = trailed_clean;
      else
        update_clean = held_clean;
    end

    // window update
    assign update_apply = update_valid & cfg_agc_enable[c] & update_clean;

    assign delta = $signed(update_delta[8*c+:8]);

    always_comb begin
      if (holdoff_running & (delta > 8'sd0))
        delta_limited = 8'sd0;
      else
        delta_limited = delta;
    end

    assign update_sum = $signed({3'b000, code}) + 10'(delta_limited);

    always_comb begin
      if (update_sum > $signed({3'b000, cfg_gmax}))
        update_code = cfg_gmax;
      else if (update_sum < $signed({3'b000, cfg_gmin}))
        update_code = (cfg_gmin > cfg_gmax) ? cfg_gmax : cfg_gmin;
      else
        update_code = update_sum[6:0];
    end

    // Backoff wins over a write, which wins over a window update.
    assign update_event = update_apply & ~backoff & ~force_write & (update_code != code);
    assign event_now    = clip | force_write | update_event;
    assign trail_now    = ~event_now & (16'(frames_relay - event_last) > TRAIL_SPAN);

    always_comb begin
      if (backoff)
        code_changed[c] = backoff_code != code;
      else if (force_write)
        code_changed[c] = gain_force_code != code;
      else
        code_changed[c] = update_event;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        code          <= CODE_RESET;
        holdoff_count <= '0;
        event_last    <= '0;
        trailed       <= 1'b0;
        gain_event[c] <= 1'b0;
      end else begin
        if (backoff)
          code <= backoff_code;
        else if (force_write)
          code <= gain_force_code;
        else if (update_event)
          code <= update_code;

        if (backoff)
          holdoff_count <= cfg_holdoff;
        else if (holdoff_running)
          holdoff_count <= holdoff_count - 16'd1;

        if (event_now)
          event_last <= frames_relay;
        else if (trail_now)
          event_last <= event_last + 16'd1;

        trailed       <= trail_now;
        gain_event[c] <= event_now;
      end
    end

    assign gain_code[7*c+:7]     = code;
    assign event_frame[16*c+:16] = event_last;

  end

  // ----------------------------------------------------------------------
  // Strobe
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst)
      gain_strobe <= 1'b0;
    else
      gain_strobe <= |code_changed;
  end

endmodule
