// ----------------------------------------------------------------------
// agc_decision.sv    Window RSSI, occupancy map and gain update
// ----------------------------------------------------------------------

module agc_decision #(
  parameter int TAPS = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // smoothed values from the accumulators, lane L in field L
  input  logic [1:0]   acc_val_valid,
  input  logic [3:0]   acc_val_chain,
  input  logic [7:0]   acc_val_subch,
  input  logic [31:0]  acc_val_s,

  // window marks from u_acc0
  input  logic         acc_window_start,
  input  logic         acc_window_last,
  input  logic [15:0]  acc_window_first_frame,

  // settings
  input  logic [7:0]   cfg_margin,
  input  logic [7:0]   cfg_target,
  input  logic [15:0]  cfg_mask,
  input  logic [8:0]   cfg_wbceil,

  // tracker state, chain c at [24c+23:24c]
  input  logic [95:0]  trk_power,

  // window update to gain control
  output logic         update_valid,
  output logic [31:0]  update_delta,
  output logic [15:0]  update_first_frame,

  // log writes and queueing to the status unit
  output logic         log_write_valid,
  output logic         log_write_first,
  output logic [3:0]   log_write_subch,
  output logic [31:0]  log_write_data,
  output logic         window_done,
  output logic [15:0]  window_map
);

  // ----------------------------------------------------------------------
  // Schedule
  // ----------------------------------------------------------------------

  // Cycles per branch, and the depth of each value queue. The 64 values of
  // a window arrive four every CYCLES cycles against one conversion a
  // cycle; the depth is the measured backlog with one entry to spare.
  localparam int CYCLES      = (TAPS + 1) / 2;
  localparam int DEPTH       = (34 - 8 * CYCLES > 4) ? 34 - 8 * CYCLES : 4;
  localparam int PTR_WIDTH   = $clog2(DEPTH);

  // Phases count the edges after the one that takes acc_window_last. The
  // accumulators deliver the first value of the last frame at the edge
  // VALUE_DELAY phases later, and the last conversion is stored 68 edges
  // after that, so the sweep can start on a fixed phase.
  localparam int VALUE_DELAY = 5;
  localparam int SWEEP_START = VALUE_DELAY + 69;
  localparam int POWER_START = SWEEP_START + 8;
  localparam int DELTA_PHASE = SWEEP_START + 16;

  localparam int TAG_WIDTH   = 7;

  logic       running;
  logic [6:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      phase   <= '0;
    end else if (acc_window_last) begin
      running <= 1'b1;
      phase   <= '0;
    end else if (running) begin
      running <= phase != 7'(DELTA_PHASE);
      phase   <= phase + 7'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Window settings
  // ----------------------------------------------------------------------

  // Latched at the window's first bin, then handed to the decision at its
  // last frame, because the next window opens before the decision ends.
  logic [7:0]  window_margin;
  logic [7:0]  window_target;
  logic [15:0] window_mask;
  logic [7:0]  decide_margin;
  logic [7:0]  decide_target;
  logic [15:0] decide_mask;
  logic [15:0] decide_first_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_margin <= '0;
      window_target <= '0;
      window_mask   <= '0;
    end else if (acc_window_start) begin
      window_margin <= cfg_margin;
      window_target <= cfg_target;
      window_mask   <= cfg_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_margin <= '0;
      decide_target <= '0;
      decide_mask   <= '0;
    end else if (acc_window_last) begin
      decide_margin <= window_margin;
      decide_target <= window_target;
      decide_mask   <= window_mask;
    end
  end

  // Gain control judges the window on this value a cycle ahead of
  // update_valid, so it is held from the first value to the next window.
  always_ff @(posedge clk) begin
    if (rst)
      decide_first_frame <= '0;
    else if (acc_val_valid[0])
      decide_first_frame <= acc_window_first_frame;
  end

  assign update_first_frame = decide_first_frame;

  // ----------------------------------------------------------------------
  // Value queues, one per accumulator
  // ----------------------------------------------------------------------

  logic [1:0]         queue_ready;
  logic [1:0]         queue_pop;
  logic [21:0]        queue_head [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_queue

    logic [21:0]          entry [DEPTH];
    logic [PTR_WIDTH-1:0] write_ptr;
    logic [PTR_WIDTH-1:0] read_ptr;
    logic [PTR_WIDTH:0]   count;
    logic                 push;

    assign push = acc_val_valid[lane];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_clk;

      agc_clock_gate u_gate (
        .clk          (clk),
        .enable       (push & (write_ptr == PTR_WIDTH'(i))),
        .test_enable  (scan_en),
        .reset_active (rst),
        .gated_clk    (entry_clk)
      );

      logic [21:0] stored;

      always_ff @(posedge entry_clk) begin
        if (rst)
          stored <= '0;
        else
          stored <= {acc_val_chain[2*lane+:2], acc_val_subch[4*lane+:4], acc_val_s[16*lane+:16]};
      end

      assign entry[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
      end else begin
        if (push)
          write_ptr <= (write_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
        if (queue_pop[lane])
          read_ptr <= (read_ptr == PTR_WIDTH'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        count <= count + (PTR_WIDTH + 1)'(push) - (PTR_WIDTH + 1)'(queue_pop[lane]);
      end
    end

    assign queue_ready[lane] = count != '0;

    logic [21:0] head;

    always_comb begin
      head = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (read_ptr == PTR_WIDTH'(i))
          head = entry[i];
      end
    end

    assign queue_head[lane] = head;

    // no value is lost
    always_ff @(posedge clk) begin
      if (!rst)
        assert (!push || queue_pop[lane] || count != (PTR_WIDTH + 1)'(DEPTH));
    end

  end

  // ----------------------------------------------------------------------
  // Converter feed
  // ----------------------------------------------------------------------

  // Values and tracker states share the converter. The tracker states of
  // all four chains are taken at one edge, chain 0 straight into the
  // converter and chains 1 to 3 into a snapshot fed over the next cycles.
  logic                 power_feed;
  logic [1:0]           power_chain;
  logic [71:0]          power_snapshot;
  logic                 power_take;
  logic                 pop_lane;
  logic                 turn;

  logic                 convert_valid;
  logic [23:0]          convert_value;
  logic [TAG_WIDTH-1:0] convert_tag;

  assign power_take  = running & (phase == 7'(POWER_START));
  assign power_feed  = running & (phase >= 7'(POWER_START)) & (phase < 7'(POWER_START + 4));
  assign power_chain = 2'(phase - 7'(POWER_START));

  assign pop_lane     = queue_ready[1] & (~queue_ready[0] | turn);
  assign queue_pop[0] = ~power_feed & queue_ready[0] & ~pop_lane;
  assign queue_pop[1] = ~power_feed & queue_ready[1] & pop_lane;

  always_ff @(posedge clk) begin
    if (rst)
      turn <= 1'b0;
    else if (|queue_pop)
      turn <= ~pop_lane;
  end

  logic snapshot_clk;

  agc_clock_gate u_snapshot_gate (
    .clk          (clk),
    .enable       (power_take),
    .test_enable  (scan_en),
    .reset_active (rst),
    .gated_clk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (rst)
      power_snapshot <= '0;
    else
      power_snapshot <= trk_power[95:24];
  end

  always_comb begin
    convert_valid = |queue_pop;
    convert_value = {8'd0, queue_head[pop_lane][15:0]};
    convert_tag   = {1'b0, queue_head[pop_lane][21:16]};
    if (power_feed) begin
      convert_valid = 1'b1;
      convert_tag   = {1'b1, power_chain, 4'd0};
      case (power_chain)
        2'd0:    convert_value = trk_power[23:0];
        2'd1:    convert_value = power_snapshot[23:0];
        2'd2:    convert_value = power_snapshot[47:24];
        default: convert_value = power_snapshot[71:48];
      endcase
    end
  end

  // all values converted before the tracker states
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(power_feed && (queue_ready != 2'b00)));
  end

  logic                 level_valid;
  logic [8:0]           level;
  logic [TAG_WIDTH-1:0] level_tag;

  agc_log2 #(
    .TAG_WIDTH (TAG_WIDTH)
  ) u_log2 (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (convert_valid),
    .in_value  (convert_value),
    .in_tag    (convert_tag),
    .out_valid (level_valid),
    .out_level (level),
    .out_tag   (level_tag)
  );

  logic       level_power;
  logic [1:0] level_chain;
  logic [3:0] level_subch;

  assign level_power = level_tag[6];
  assign level_chain = level_tag[5:4];
  assign level_subch = level_tag[3:0];

  // ----------------------------------------------------------------------
  // RSSI array, chain maxima and wideband levels
  // ----------------------------------------------------------------------

  logic [7:0] rssi [4][16];
  logic [7:0] chain_max [4];
  logic [8:0] wideband [4];

  for (genvar c = 0; c < 4; c++) begin : g_rssi_chain
    for (genvar k = 0; k < 16; k++) begin : g_rssi_subch
      logic rssi_clk;

      agc_clock_gate u_gate (
        .clk          (clk),
        .enable       (level_valid & ~level_power & (level_chain == 2'(c)) & (level_subch == 4'(k))),
        .test_enable  (scan_en),
        .reset_active (rst),
        .gated_clk    (rssi_clk)
      );

      logic [7:0] stored;

      always_ff @(posedge rssi_clk) begin
        if (rst)
          stored <= '0;
        else
          stored <= level[7:0];
      end

      assign rssi[c][k] = stored;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_chain_level
    logic level_here;

    assign level_here = level_valid & (level_chain == 2'(c));

    always_ff @(posedge clk) begin
      if (rst)
        chain_max[c] <= '0;
      else if (acc_window_last)
        chain_max[c] <= '0;
      else if (level_here & ~level_power & ~decide_mask[level_subch] & (level[7:0] > chain_max[c]))
        chain_max[c] <= level[7:0];
    end

    always_ff @(posedge clk) begin
      if (rst)
        wideband[c] <= '0;
      else if (level_here & level_power)
        wideband[c] <= level;
    end
  end

  // ----------------------------------------------------------------------
  // Sweep: log words, occupancy and chain levels
  // ----------------------------------------------------------------------

  logic        sweep_valid;
  logic [3:0]  sweep_subch;
  logic [31:0] sweep_word;
  logic        sweep_next;
  logic [3:0]  sweep_next_subch;

  assign sweep_next       = running & (phase >= 7'(SWEEP_START - 1)) & (phase < 7'(SWEEP_START + 15));
  assign sweep_next_subch = 4'(phase - 7'(SWEEP_START - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_valid <= 1'b0;
      sweep_subch <= '0;
      sweep_word  <= '0;
    end else begin
      sweep_valid <= sweep_next;
      sweep_subch <= sweep_next_subch;
      sweep_word  <= {rssi[3][sweep_next_subch], rssi[2][sweep_next_subch],
                      rssi[1][sweep_next_subch], rssi[0][sweep_next_subch]};
    end
  end

  assign log_write_valid = sweep_valid;
  assign log_write_first = sweep_valid & (sweep_subch == 4'd0);
  assign log_write_subch = sweep_subch;
  assign log_write_data  = sweep_word;

  logic [3:0]  votes;
  logic [3:0]  near_max;
  logic        occupied;
  logic [15:0] map;
  logic [7:0]  chain_level [4];

  // A chain whose peak does not reach the margin has no subchannel that
  // stands out from its floor, so it does not vote.
  for (genvar c = 0; c < 4; c++) begin : g_near
    always_ff @(posedge clk) begin
      if (rst)
        votes[c] <= 1'b0;
      else if (sweep_next & (sweep_next_subch == 4'd0))
        votes[c] <= chain_max[c] >= decide_margin;
    end

    assign near_max[c] = votes[c] & ({1'b0, sweep_word[8*c+:8]} + {1'b0, decide_margin} >= {1'b0, chain_max[c]});
  end

  assign occupied = ~decide_mask[sweep_subch] & (|near_max);

  always_ff @(posedge clk) begin
    if (rst)
      map <= '0;
    else if (sweep_valid)
      map <= {occupied, map[15:1]};
  end

  for (genvar c = 0; c < 4; c++) begin : g_level
    always_ff @(posedge clk) begin
      if (rst)
        chain_level[c] <= '0;
      else if (acc_window_last)
        chain_level[c] <= '0;
      else if (sweep_valid & occupied & (sweep_word[8*c+:8] > chain_level[c]))
        chain_level[c] <= sweep_word[8*c+:8];
    end
  end

  // ----------------------------------------------------------------------
  // Window update
  // ----------------------------------------------------------------------

  logic delta_phase;

  assign delta_phase = running & (phase == 7'(DELTA_PHASE));

  for (genvar c = 0; c < 4; c++) begin : g_delta
    logic [7:0]        level_used;
    logic [7:0]        headroom;
    logic signed [8:0] error;
    logic signed [7:0] step;
    logic signed [7:0] step_capped;

    // With no subchannel occupied the chain's peak stands for its level.
    assign level_used = (map == '0) ? chain_max[c] : chain_level[c];
    assign headroom   = (cfg_wbceil > wideband[c]) ? 8'((cfg_wbceil - wideband[c]) >> 1) : 8'd0;
    assign error      = $signed({1'b0, decide_target}) - $signed({1'b0, level_used});
    assign step       = 8'(error >>> 1);

    always_comb begin
      if ((step > 8'sd0) && ($signed({1'b0, step}) > $signed({1'b0, headroom})))
        step_capped = headroom;
      else
        step_capped = step;
    end

    always_ff @(posedge clk) begin
      if (rst)
        update_delta[8*c+:8] <= '0;
      else if (delta_phase)
        update_delta[8*c+:8] <= step_capped;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      window_done  <= 1'b0;
      window_map   <= '0;
    end else begin
      update_valid <= delta_phase & (decide_mask != '1);
      window_done  <= delta_phase;
      if (delta_phase)
        window_map <= map;
    end
  end

  // one decision at a time
  always_ff @(posedge clk) begin
    if (!rst)
      assert (!(acc_window_last && running));
  end

endmodule
