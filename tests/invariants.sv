// ----------------------------------------------------------------------
// invariants.sv    White-box invariants of duitama_agc, bound into the RTL
// ----------------------------------------------------------------------

// ======================================================================
// Power accumulator and its register file
// ======================================================================

module power_acc_invariants (
  input logic        clk,
  input logic        rst,
  input logic [15:0] low_re,
  input logic [15:0] low_im,
  input logic        frame_start,
  input logic [9:0]  window_position,
  input logic [15:0] frame_number,
  input logic [15:0] window_first,
  input logic        write_enable,
  input logic [4:0]  write_address,
  input logic [45:0] write_data,
  input logic [45:0] macro_word
);

  logic [15:0] first_frame;
  logic        written;
  longint      checked [3];

  always @(posedge clk) begin
    // square bit 1
    checked[0]++;
    assert (low_re[1] == 1'b0 && low_im[1] == 1'b0)
      else $error("INVARIANT square_bit1: low_re %h low_im %h", low_re, low_im);

    // frame_first reads window_first only inside a window, so a load of
    // window_first between windows is never seen.
    if (!rst && window_position != '0) begin
      checked[1]++;
      assert (window_first == first_frame)
        else $error("INVARIANT window_first: window_first %0d, window opened at frame %0d",
                    window_first, first_frame);
    end

    // A write with the enable low would store the word already there.
    if (!rst && written && !write_enable) begin
      checked[2]++;
      assert (macro_word == write_data)
        else $error("INVARIANT idle_rewrite: word %0d holds %h, write data %h",
                    write_address, macro_word, write_data);
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      first_frame <= '0;
      written     <= 1'b0;
    end else begin
      if (frame_start && window_position == '0)
        first_frame <= frame_number;
      if (write_enable)
        written <= 1'b1;
    end
  end

  final begin
    $display("CHECKED square_bit1 %0d", checked[0]);
    $display("CHECKED window_first %0d", checked[1]);
    $display("CHECKED idle_rewrite %0d", checked[2]);
  end

endmodule

bind agc_power_acc power_acc_invariants u_invariants (
  .clk             (clk),
  .rst             (rst),
  .low_re          (low_re),
  .low_im          (low_im),
  .frame_start     (frame_start),
  .window_position (window_position),
  .frame_number    (frame_number),
  .window_first    (window_first),
  .write_enable    (write_enable),
  .write_address   (write_address),
  .write_data      (write_data),
  .macro_word      (u_mem.u_macro.mem[write_address])
);

// ======================================================================
// Delay-line buffer
// ======================================================================

module dl_mem_invariants (
  input logic        clk,
  input logic        rst,
  input logic        read_pending,
  input logic [47:0] read_data,
  input logic [63:0] macro_data
);

  logic   loaded;
  longint checked;

  // The read data register may reload the macro output in any cycle,
  // because the macro holds its output between reads.
  always @(posedge clk) begin
    if (!rst && loaded && !read_pending) begin
      checked++;
      assert (read_data == macro_data[47:0])
        else $error("INVARIANT read_data_held: read data %h, macro output %h",
                    read_data, macro_data[47:0]);
    end
  end

  always @(posedge clk) begin
    if (rst)
      loaded <= 1'b0;
    else if (read_pending)
      loaded <= 1'b1;
  end

  final
    $display("CHECKED read_data_held %0d", checked);

endmodule

bind agc_dl_mem dl_mem_invariants u_invariants (
  .clk          (clk),
  .rst          (rst),
  .read_pending (read_pending),
  .read_data    (read_data),
  .macro_data   (macro_data)
);

// ======================================================================
// Delay-line words in the filter products
// ======================================================================

// Buffer e<n> feeds the even taps of lane n and o<n> its odd taps. A
// word enters the products at the edge after the lane's step, together
// with the coefficient that the bank registered for it.
module filter_read_invariants (
  input logic               clk,
  input logic               rst,
  input logic [3:0]         read_pending,
  input logic [1:0]         step_valid,
  input logic signed [16:0] coef_even [2],
  input logic signed [16:0] coef_odd [2]
);

  // buffers e0, o0, e1, o1
  logic [3:0] loaded;
  longint     checked;

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (!rst && step_valid[lane] && loaded[2*lane+:2] != 2'b11) begin
        checked++;
        assert (loaded[2*lane] || coef_even[lane] == '0)
          else $error("INVARIANT unread_buffer: lane %0d takes even coefficient %0d before its buffer's first read",
                      lane, coef_even[lane]);
        assert (loaded[2*lane+1] || coef_odd[lane] == '0)
          else $error("INVARIANT unread_buffer: lane %0d takes odd coefficient %0d before its buffer's first read",
                      lane, coef_odd[lane]);
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      loaded <= '0;
    else
      loaded <= loaded | read_pending;
  end

  final
    $display("CHECKED unread_buffer %0d", checked);

endmodule

bind duitama_agc filter_read_invariants u_filter_invariants (
  .clk          (clk_core),
  .rst          (rst_core),
  .read_pending ({u_buf_o1.read_pending, u_buf_e1.read_pending,
                  u_buf_o0.read_pending, u_buf_e0.read_pending}),
  .step_valid   ({u_lane1.step_valid, u_lane0.step_valid}),
  .coef_even    ('{u_lane0.coef_even, u_lane1.coef_even}),
  .coef_odd     ('{u_lane0.coef_odd, u_lane1.coef_odd})
);

// ======================================================================
// Reset synchronizer
// ======================================================================

module reset_sync_invariants (
  input logic clk,
  input logic rst_n,
  input logic scan_mode,
  input logic functional,
  input logic released,
  input logic rst
);

  int unsigned edges;
  longint      checked [4];

  always @(posedge clk) begin
    // bypass inverter
    checked[0]++;
    if (scan_mode)
      checked[1]++;
    assert (functional == !scan_mode)
      else $error("INVARIANT mode_inverter: inverter output %b with scan_mode %b",
                  functional, scan_mode);

    // With released low the bypass select does not matter in reset.
    if (!rst_n) begin
      checked[2]++;
      assert (!released)
        else $error("INVARIANT released_in_reset: released is high with rst_n low");
    end

    // reset length
    if (!rst && edges != 0) begin
      checked[3]++;
      assert (edges >= 2)
        else $error("INVARIANT reset_length: reset held for %0d edge", edges);
    end
  end

  always @(posedge clk)
    edges <= rst ? ((edges < 1000) ? edges + 1 : edges) : 0;

  final begin
    $display("CHECKED mode_inverter %0d", checked[0]);
    $display("CHECKED mode_inverter_scan %0d", checked[1]);
    $display("CHECKED released_in_reset %0d", checked[2]);
    $display("CHECKED reset_length %0d", checked[3]);
  end

endmodule

bind agc_reset_sync reset_sync_invariants u_invariants (
  .clk        (clk),
  .rst_n      (rst_n),
  .scan_mode  (scan_mode),
  .functional (functional),
  .released   (released),
  .rst        (rst)
);

// ======================================================================
// Decision
// ======================================================================

module decision_invariants (
  input logic        clk,
  input logic        rst,
  input logic        level_valid,
  input logic        level_power,
  input logic [3:0]  level_subch,
  input logic        acc_window_last,
  input logic        running,
  input logic        update_valid,
  input logic [15:0] decide_first_frame,
  input logic [15:0] acc_window_first_frame
);

  logic   same_before;
  longint checked [3];

  always @(posedge clk) begin
    if (!rst) begin
      // tracker levels at subchannel 0
      if (level_valid && level_power) begin
        checked[0]++;
        assert (level_subch == '0)
          else $error("INVARIANT power_level_subch: tracker level with subchannel %0d", level_subch);
      end

      // one decision at a time
      if (acc_window_last) begin
        checked[1]++;
        assert (!running)
          else $error("INVARIANT window_last_idle: window ends while the decision runs");
      end

      // decided first frame
      if (update_valid) begin
        checked[2]++;
        assert (same_before && decide_first_frame == acc_window_first_frame)
          else $error("INVARIANT decided_first_frame: update for frame %0d, window first frame %0d",
                      decide_first_frame, acc_window_first_frame);
      end
    end
  end

  always @(posedge clk)
    same_before <= !rst && decide_first_frame == acc_window_first_frame;

  final begin
    $display("CHECKED power_level_subch %0d", checked[0]);
    $display("CHECKED window_last_idle %0d", checked[1]);
    $display("CHECKED decided_first_frame %0d", checked[2]);
  end

endmodule

bind agc_decision decision_invariants u_invariants (
  .clk                    (clk),
  .rst                    (rst),
  .level_valid            (level_valid),
  .level_power            (level_power),
  .level_subch            (level_subch),
  .acc_window_last        (acc_window_last),
  .running                (running),
  .update_valid           (update_valid),
  .decide_first_frame     (decide_first_frame),
  .acc_window_first_frame (acc_window_first_frame)
);

// ======================================================================
// Rotator
// ======================================================================

// A slot's steps share one tag, so a tag that arrives a step late can
// differ only at a slot's first step, where the FFT does not read it. The
// output bank loads from rising-edge registers that hold through a whole
// step, so a bank loaded half a cycle early gives the FFTs the same word.
module rotator_invariants (
  input logic clk,
  input logic rst,
  input logic scan_en,
  input logic filt_valid,
  input logic filt_real,
  input logic filt_first,
  input logic rot_valid,
  input logic rot_real,
  input logic rot_first,
  input logic sum_b
);

  logic   filt_seen;
  logic   filt_real_before;
  logic   rot_seen;
  logic   rot_real_before;
  logic   sum_b_before;
  longint checked [3];

  always @(posedge clk) begin
    if (!rst) begin
      // one tag a slot, at the input
      if (filt_valid && !filt_first && filt_seen) begin
        checked[0]++;
        assert (filt_real == filt_real_before)
          else $error("INVARIANT slot_tag: input step tagged %b after %b within a slot", filt_real, filt_real_before);
      end

      // one tag a slot, at the output
      if (rot_valid && !rot_first && rot_seen) begin
        checked[1]++;
        assert (rot_real == rot_real_before)
          else $error("INVARIANT slot_tag: output step tagged %b after %b within a slot", rot_real, rot_real_before);
      end

      // output loads at least two cycles apart
      if (!scan_en && sum_b) begin
        checked[2]++;
        assert (!sum_b_before)
          else $error("INVARIANT output_load_spacing: output bank loaded in two cycles in a row");
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      filt_seen    <= 1'b0;
      rot_seen     <= 1'b0;
      sum_b_before <= 1'b0;
    end else begin
      if (filt_valid) begin
        filt_seen        <= 1'b1;
        filt_real_before <= filt_real;
      end
      if (rot_valid) begin
        rot_seen        <= 1'b1;
        rot_real_before <= rot_real;
      end
      sum_b_before <= sum_b;
    end
  end

  final begin
    $display("CHECKED slot_tag_input %0d", checked[0]);
    $display("CHECKED slot_tag_output %0d", checked[1]);
    $display("CHECKED output_load_spacing %0d", checked[2]);
  end

endmodule

bind agc_rotator rotator_invariants u_invariants (
  .clk        (clk),
  .rst        (rst),
  .scan_en    (scan_en),
  .filt_valid (filt_valid),
  .filt_real  (filt_real),
  .filt_first (filt_first),
  .rot_valid  (rot_valid),
  .rot_real   (rot_real),
  .rot_first  (rot_first),
  .sum_b      (sum_b)
);

// ======================================================================
// Gain control
// ======================================================================

// The bench is not expected to run 16384 frames without a gain event, so
// the trailing properties other than the distance may never be exercised.
module gain_invariants #(
  parameter logic [15:0] TRAIL_SPAN = 16'd16384,
  parameter logic [15:0] CLEAN_MIN  = 16'd5
) (
  input logic        clk,
  input logic        rst,
  input logic [15:0] frames_relay,
  input logic        update_valid,
  input logic [15:0] update_first_frame,
  input logic [3:0]  gain_event,
  input logic [3:0]  trailed,
  input logic [3:0]  held_clean,
  input logic [3:0]  trailed_clean,
  input logic [15:0] event_last [4]
);

  // Ages this far inside the clean range keep their verdict under an
  // event frame off by 32.
  localparam logic [15:0] MARGIN = 16'd64;

  // A trailing step is a change of the event frame without an event.
  logic [15:0] event_before [4];
  logic [3:0]  trail_step;
  logic [3:0]  trailed_before;
  logic [3:0]  trailed_since_event;
  longint      checked [3];

  for (genvar c = 0; c < 4; c++) begin : g_step
    assign trail_step[c] = !gain_event[c] && event_last[c] != event_before[c];
  end

  assign trailed_since_event = trail_step | (trailed_before & ~gain_event);

  always @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < 4; c++) begin
        logic [15:0] distance;
        logic [15:0] age;

        distance = frames_relay - event_last[c];
        age      = update_first_frame - event_last[c];

        // trailing distance
        checked[0]++;
        assert (distance <= TRAIL_SPAN + 16'd1)
          else $error("INVARIANT trail_distance: chain %0d event frame %0d behind frame %0d",
                      c, distance, frames_relay);

        // both clean tests agree
        if (update_valid && trailed[c] && !gain_event[c]) begin
          checked[1]++;
          assert (held_clean[c] == trailed_clean[c])
            else $error("INVARIANT trailed_clean: chain %0d held test %b, trailed test %b",
                        c, held_clean[c], trailed_clean[c]);
        end

        // age of a trailed chain
        if (update_valid && trailed_since_event[c]) begin
          checked[2]++;
          assert (age >= CLEAN_MIN + MARGIN && age <= 16'd32767 - MARGIN)
            else $error("INVARIANT trailed_age: chain %0d updated at age %0d", c, age);
        end
      end
    end
  end

  always @(posedge clk) begin
    trailed_before <= rst ? '0 : trailed_since_event;
    event_before   <= event_last;
  end

  final begin
    $display("CHECKED trail_distance %0d", checked[0]);
    $display("CHECKED trailed_clean %0d", checked[1]);
    $display("CHECKED trailed_age %0d", checked[2]);
  end

endmodule

bind agc_gain_ctrl gain_invariants #(
  .TRAIL_SPAN (TRAIL_SPAN),
  .CLEAN_MIN  (CLEAN_MIN)
) u_invariants (
  .clk                (clk),
  .rst                (rst),
  .frames_relay       (frames_relay),
  .update_valid       (update_valid),
  .update_first_frame (update_first_frame),
  .gain_event         (gain_event),
  .trailed            ({g_chain[3].trailed, g_chain[2].trailed, g_chain[1].trailed, g_chain[0].trailed}),
  .held_clean         ({g_chain[3].held_clean, g_chain[2].held_clean, g_chain[1].held_clean, g_chain[0].held_clean}),
  .trailed_clean      ({g_chain[3].trailed_clean, g_chain[2].trailed_clean,
                        g_chain[1].trailed_clean, g_chain[0].trailed_clean}),
  .event_last         ('{g_chain[0].event_last, g_chain[1].event_last,
                         g_chain[2].event_last, g_chain[3].event_last})
);
