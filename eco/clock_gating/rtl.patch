diff -ruN a/rtl/agc_acc_mem.sv b/rtl/agc_acc_mem.sv
--- a/rtl/agc_acc_mem.sv
+++ b/rtl/agc_acc_mem.sv
@@ -5,6 +5,7 @@
 module agc_acc_mem (
   input  logic        clk,
   input  logic        rst,
+  input  logic        scan_en,
 
   // write port
   input  logic        write_enable,
@@ -17,13 +18,34 @@
   output logic [45:0] read_data
 );
 
+  logic write_clk;
+  logic read_clk;
+
+  // The write enable already carries the clear sweep, which runs after
+  // the reset ends, so neither gate has a reset term.
+  agc_clock_gate u_cg_wclk (
+    .clk          (clk),
+    .enable       (write_enable),
+    .test_enable  (scan_en),
+    .reset_active (1'b0),
+    .gated_clk    (write_clk)
+  );
+
+  agc_clock_gate u_cg_rclk (
+    .clk          (clk),
+    .enable       (read_enable),
+    .test_enable  (scan_en),
+    .reset_active (1'b0),
+    .gated_clk    (read_clk)
+  );
+
   fakeregfile_32x46 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({46{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data)
diff -ruN a/rtl/agc_decision.sv b/rtl/agc_decision.sv
--- a/rtl/agc_decision.sv
+++ b/rtl/agc_decision.sv
@@ -65,17 +65,26 @@
 
   localparam int TAG_WIDTH   = 7;
 
+  logic       phase_clk;
   logic       running;
   logic [6:0] phase;
 
-  always_ff @(posedge clk) begin
+  agc_clock_gate u_cg_phase (
+    .clk          (clk),
+    .enable       (acc_window_last | running),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (phase_clk)
+  );
+
+  always_ff @(posedge phase_clk) begin
     if (rst) begin
       running <= 1'b0;
       phase   <= '0;
     end else if (acc_window_last) begin
       running <= 1'b1;
       phase   <= '0;
-    end else if (running) begin
+    end else begin
       running <= phase != 7'(DELTA_PHASE);
       phase   <= phase + 7'd1;
     end
@@ -94,25 +103,44 @@
   logic [7:0]  decide_target;
   logic [15:0] decide_mask;
   logic [15:0] decide_first_frame;
+  logic        window_clk;
+  logic        decide_clk;
+  logic        first_frame_clk;
 
-  always_ff @(posedge clk) begin
+  agc_clock_gate u_cg_window (
+    .clk          (clk),
+    .enable       (acc_window_start),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
     if (rst) begin
       window_margin <= '0;
       window_target <= '0;
       window_mask   <= '0;
-    end else if (acc_window_start) begin
+    end else begin
       window_margin <= cfg_margin;
       window_target <= cfg_target;
       window_mask   <= cfg_mask;
     end
   end
 
-  always_ff @(posedge clk) begin
+  agc_clock_gate u_cg_decide (
+    .clk          (clk),
+    .enable       (acc_window_last),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (decide_clk)
+  );
+
+  always_ff @(posedge decide_clk) begin
     if (rst) begin
       decide_margin <= '0;
       decide_target <= '0;
       decide_mask   <= '0;
-    end else if (acc_window_last) begin
+    end else begin
       decide_margin <= window_margin;
       decide_target <= window_target;
       decide_mask   <= window_mask;
@@ -121,10 +149,18 @@
 
   // Gain control judges the window on this value a cycle ahead of
   // update_valid, so it is held from the first value to the next window.
-  always_ff @(posedge clk) begin
+  agc_clock_gate u_cg_first_frame (
+    .clk          (clk),
+    .enable       (acc_val_valid[0]),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (first_frame_clk)
+  );
+
+  always_ff @(posedge first_frame_clk) begin
     if (rst)
       decide_first_frame <= '0;
-    else if (acc_val_valid[0])
+    else
       decide_first_frame <= acc_window_first_frame;
   end
 
@@ -145,6 +181,7 @@
     logic [PTR_WIDTH-1:0] read_ptr;
     logic [PTR_WIDTH:0]   count;
     logic                 push;
+    logic                 pointer_clk;
 
     assign push = acc_val_valid[lane];
 
@@ -171,7 +208,15 @@
       assign entry[i] = stored;
     end
 
-    always_ff @(posedge clk) begin
+    agc_clock_gate u_cg_pointer (
+      .clk          (clk),
+      .enable       (push | queue_pop[lane]),
+      .test_enable  (scan_en),
+      .reset_active (rst),
+      .gated_clk    (pointer_clk)
+    );
+
+    always_ff @(posedge pointer_clk) begin
       if (rst) begin
         write_ptr <= '0;
         read_ptr  <= '0;
@@ -337,21 +382,44 @@
     end
   end
 
+  // One gate serves the four chains of each array, opened by any
+  // chain's load.
+  logic [3:0] max_load;
+  logic       max_clk;
+  logic       wideband_clk;
+
+  agc_clock_gate u_cg_max (
+    .clk          (clk),
+    .enable       (acc_window_last | (|max_load)),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (max_clk)
+  );
+
+  agc_clock_gate u_cg_wideband (
+    .clk          (clk),
+    .enable       (level_valid & level_power),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (wideband_clk)
+  );
+
   for (genvar c = 0; c < 4; c++) begin : g_chain_level
     logic level_here;
 
-    assign level_here = level_valid & (level_chain == 2'(c));
+    assign level_here  = level_valid & (level_chain == 2'(c));
+    assign max_load[c] = level_here & ~level_power & ~decide_mask[level_subch] & (level[7:0] > chain_max[c]);
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge max_clk) begin
       if (rst)
         chain_max[c] <= '0;
       else if (acc_window_last)
         chain_max[c] <= '0;
-      else if (level_here & ~level_power & ~decide_mask[level_subch] & (level[7:0] > chain_max[c]))
+      else if (max_load[c])
         chain_max[c] <= level[7:0];
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge wideband_clk) begin
       if (rst)
         wideband[c] <= '0;
       else if (level_here & level_power)
@@ -395,14 +463,24 @@
   logic        occupied;
   logic [15:0] map;
   logic [7:0]  chain_level [4];
+  logic        votes_clk;
+  logic        map_clk;
+
+  agc_clock_gate u_cg_votes (
+    .clk          (clk),
+    .enable       (sweep_next & (sweep_next_subch == 4'd0)),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (votes_clk)
+  );
 
   // A chain whose peak does not reach the margin has no subchannel that
   // stands out from its floor, so it does not vote.
   for (genvar c = 0; c < 4; c++) begin : g_near
-    always_ff @(posedge clk) begin
+    always_ff @(posedge votes_clk) begin
       if (rst)
         votes[c] <= 1'b0;
-      else if (sweep_next & (sweep_next_subch == 4'd0))
+      else
         votes[c] <= chain_max[c] >= decide_margin;
     end
 
@@ -411,20 +489,41 @@
 
   assign occupied = ~decide_mask[sweep_subch] & (|near_max);
 
-  always_ff @(posedge clk) begin
+  agc_clock_gate u_cg_map (
+    .clk          (clk),
+    .enable       (sweep_valid),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (map_clk)
+  );
+
+  always_ff @(posedge map_clk) begin
     if (rst)
       map <= '0;
-    else if (sweep_valid)
+    else
       map <= {occupied, map[15:1]};
   end
 
+  logic [3:0] level_load;
+  logic       level_clk;
+
+  agc_clock_gate u_cg_level (
+    .clk          (clk),
+    .enable       (acc_window_last | (|level_load)),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (level_clk)
+  );
+
   for (genvar c = 0; c < 4; c++) begin : g_level
-    always_ff @(posedge clk) begin
+    assign level_load[c] = sweep_valid & occupied & (sweep_word[8*c+:8] > chain_level[c]);
+
+    always_ff @(posedge level_clk) begin
       if (rst)
         chain_level[c] <= '0;
       else if (acc_window_last)
         chain_level[c] <= '0;
-      else if (sweep_valid & occupied & (sweep_word[8*c+:8] > chain_level[c]))
+      else if (level_load[c])
         chain_level[c] <= sweep_word[8*c+:8];
     end
   end
@@ -434,9 +533,19 @@
   // ----------------------------------------------------------------------
 
   logic delta_phase;
+  logic delta_clk;
 
   assign delta_phase = running & (phase == 7'(DELTA_PHASE));
 
+  // the deltas and the map of a window
+  agc_clock_gate u_cg_delta (
+    .clk          (clk),
+    .enable       (delta_phase),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (delta_clk)
+  );
+
   for (genvar c = 0; c < 4; c++) begin : g_delta
     logic [7:0]        level_used;
     logic [7:0]        headroom;
@@ -457,24 +566,28 @@
         step_capped = step;
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge delta_clk) begin
       if (rst)
         update_delta[8*c+:8] <= '0;
-      else if (delta_phase)
+      else
         update_delta[8*c+:8] <= step_capped;
     end
   end
 
+  always_ff @(posedge delta_clk) begin
+    if (rst)
+      window_map <= '0;
+    else
+      window_map <= map;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       update_valid <= 1'b0;
       window_done  <= 1'b0;
-      window_map   <= '0;
     end else begin
       update_valid <= delta_phase & (decide_mask != '1);
       window_done  <= delta_phase;
-      if (delta_phase)
-        window_map <= map;
     end
   end
 
diff -ruN a/rtl/agc_delay_ctrl.sv b/rtl/agc_delay_ctrl.sv
--- a/rtl/agc_delay_ctrl.sv
+++ b/rtl/agc_delay_ctrl.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
 
   // input band
   input  logic         band_valid,
@@ -77,6 +78,11 @@
   logic        read_real;
   logic        read_last;
 
+  logic        index_clk;
+  logic        start_clk;
+  logic        written_clk;
+  logic        count_clk;
+
   assign band_write      = band_write_even | band_write_odd;
   assign next_index      = write_index + {3'd0, band_valid};
   assign next_is_start   = (next_index == 4'd0);
@@ -93,19 +99,39 @@
 
   assign frame_complete_next = band_write & (write_index == 4'd15);
 
-  always_ff @(posedge clk) begin
+  // The index moves only on a valid sample.
+  agc_clock_gate u_cg_index (
+    .clk          (clk),
+    .enable       (band_valid),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (index_clk)
+  );
+
+  always_ff @(posedge index_clk) begin
+    if (rst)
+      write_index <= '0;
+    else
+      write_index <= next_index;
+  end
+
+  agc_clock_gate u_cg_start (
+    .clk          (clk),
+    .enable       (next_is_start),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (start_clk)
+  );
+
+  always_ff @(posedge start_clk) begin
     if (rst) begin
-      write_index    <= '0;
       write_block    <= '0;
       frame_accepted <= 1'b0;
       frame_parity   <= 1'b0;
     end else begin
-      write_index <= next_index;
-      if (next_is_start) begin
-        write_block    <= frame_number[2:1];
-        frame_accepted <= accept_now;
-        frame_parity   <= frame_number[0];
-      end
+      write_block    <= frame_number[2:1];
+      frame_accepted <= accept_now;
+      frame_parity   <= frame_number[0];
     end
   end
 
@@ -114,23 +140,47 @@
   // frame numbering, written flags and frame count
   always_ff @(posedge clk) begin
     if (rst) begin
-      frame_number   <= '0;
-      slot_written   <= '0;
-      frames_written <= '0;
-      overrun_pulse  <= 1'b0;
-      slots_done     <= '0;
+      frame_number  <= '0;
+      overrun_pulse <= 1'b0;
+      slots_done    <= '0;
     end else begin
       if (band_write && write_index == 4'd0)
         frame_number <= frame_number + 3'd1;
-      if (band_write)
-        slot_written[{write_block, band_write_odd}] <= 1'b1;
-      if (frame_complete_next)
-        frames_written <= frames_written + 16'd1;
       overrun_pulse <= band_valid & (write_index == 4'd0) & ~frame_accepted;
       slots_done    <= slots_done_next;
     end
   end
 
+  agc_clock_gate u_cg_written (
+    .clk          (clk),
+    .enable       (band_write),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (written_clk)
+  );
+
+  always_ff @(posedge written_clk) begin
+    if (rst)
+      slot_written <= '0;
+    else
+      slot_written[{write_block, band_write_odd}] <= 1'b1;
+  end
+
+  agc_clock_gate u_cg_count (
+    .clk          (clk),
+    .enable       (frame_complete_next),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
+    if (rst)
+      frames_written <= '0;
+    else
+      frames_written <= frames_written + 16'd1;
+  end
+
   // ======================================================================
   // Engine slot schedule
   // ======================================================================
@@ -151,6 +201,8 @@
   logic [2:0]  read_frame_next;
   logic        read_last_next;
   logic [2:0]  read_frame;
+  logic        slot_clk;
+  logic        branch_clk;
 
   assign slot_over    = ~read_valid | read_last;
   assign frame_ready  = (frames_written[2:0] + {2'd0, frame_complete_next}) != next_frame;
@@ -182,25 +234,55 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      read_valid  <= 1'b0;
-      read_real   <= 1'b0;
-      read_last   <= 1'b0;
-      read_branch <= '0;
-      read_cycle  <= '0;
-      read_frame  <= '0;
-      next_frame  <= '0;
+      read_last  <= 1'b0;
+      read_cycle <= '0;
+      next_frame <= '0;
     end else begin
-      read_valid  <= read_valid_next;
-      read_real   <= read_real_next;
-      read_last   <= read_last_next;
-      read_branch <= read_branch_next;
-      read_cycle  <= read_cycle_next;
-      read_frame  <= read_frame_next;
+      read_last  <= read_last_next;
+      read_cycle <= read_cycle_next;
       if (start_real)
         next_frame <= next_frame + 3'd1;
     end
   end
 
+  // The branch steps on the last cycle of a branch and clears where a
+  // slot ends.
+  agc_clock_gate u_cg_branch (
+    .clk          (clk),
+    .enable       (slot_over | (read_cycle == 2'(LAST_CYCLE))),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (branch_clk)
+  );
+
+  always_ff @(posedge branch_clk) begin
+    if (rst)
+      read_branch <= '0;
+    else
+      read_branch <= read_branch_next;
+  end
+
+  // The slot's valid, kind and frame change only where a slot ends.
+  agc_clock_gate u_cg_slot (
+    .clk          (clk),
+    .enable       (slot_over),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (slot_clk)
+  );
+
+  always_ff @(posedge slot_clk) begin
+    if (rst) begin
+      read_valid <= 1'b0;
+      read_real  <= 1'b0;
+      read_frame <= '0;
+    end else begin
+      read_valid <= read_valid_next;
+      read_real  <= read_real_next;
+      read_frame <= read_frame_next;
+    end
+  end
+
   // ======================================================================
   // Read addresses and coefficient selection
   // ======================================================================
diff -ruN a/rtl/agc_dl_mem.sv b/rtl/agc_dl_mem.sv
--- a/rtl/agc_dl_mem.sv
+++ b/rtl/agc_dl_mem.sv
@@ -21,18 +21,38 @@
   logic [63:0]  macro_data;
   logic         read_pending;
   logic         data_clk;
+  logic         write_clk;
+  logic         read_clk;
 
   // ======================================================================
   // Macro
   // ======================================================================
 
+  // Each port is clocked only when its own enable is high. The gates have
+  // no reset term, because the macro holds no reset state.
+  agc_clock_gate u_cg_wclk (
+    .clk          (clk),
+    .enable       (write_enable),
+    .test_enable  (scan_en),
+    .reset_active (1'b0),
+    .gated_clk    (write_clk)
+  );
+
+  agc_clock_gate u_cg_rclk (
+    .clk          (clk),
+    .enable       (read_enable),
+    .test_enable  (scan_en),
+    .reset_active (1'b0),
+    .gated_clk    (read_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  ({16'd0, write_data}),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (macro_data)
diff -ruN a/rtl/agc_gain_ctrl.sv b/rtl/agc_gain_ctrl.sv
--- a/rtl/agc_gain_ctrl.sv
+++ b/rtl/agc_gain_ctrl.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
 
   // clip flags and frame count from the west
   input  logic [3:0]   clip_mid,
@@ -136,6 +137,9 @@
     logic              event_now;
     logic              trail_now;
 
+    logic              holdoff_clk;
+    logic              event_clk;
+
     assign holdoff_running = holdoff_count != '0;
 
     // clip backoff
@@ -217,11 +221,11 @@
         code_changed[c] = update_event;
     end
 
+    // The code is left on the free clock, so the clip backoff path ends
+    // at a register and not at a gate enable.
     always_ff @(posedge clk) begin
       if (rst) begin
         code          <= CODE_RESET;
-        holdoff_count <= '0;
-        event_last    <= '0;
         trailed       <= 1'b0;
         gain_event[c] <= 1'b0;
       end else begin
@@ -232,21 +236,45 @@
         else if (update_event)
           code <= update_code;
 
-        if (backoff)
-          holdoff_count <= cfg_holdoff;
-        else if (holdoff_running)
-          holdoff_count <= holdoff_count - 16'd1;
-
-        if (event_now)
-          event_last <= frames_relay;
-        else if (trail_now)
-          event_last <= event_last + 16'd1;
-
         trailed       <= trail_now;
         gain_event[c] <= event_now;
       end
     end
 
+    agc_clock_gate u_cg_holdoff (
+      .clk          (clk),
+      .enable       (backoff | holdoff_running),
+      .test_enable  (scan_en),
+      .reset_active (rst),
+      .gated_clk    (holdoff_clk)
+    );
+
+    always_ff @(posedge holdoff_clk) begin
+      if (rst)
+        holdoff_count <= '0;
+      else if (backoff)
+        holdoff_count <= cfg_holdoff;
+      else
+        holdoff_count <= holdoff_count - 16'd1;
+    end
+
+    agc_clock_gate u_cg_event (
+      .clk          (clk),
+      .enable       (event_now | trail_now),
+      .test_enable  (scan_en),
+      .reset_active (rst),
+      .gated_clk    (event_clk)
+    );
+
+    always_ff @(posedge event_clk) begin
+      if (rst)
+        event_last <= '0;
+      else if (event_now)
+        event_last <= frames_relay;
+      else
+        event_last <= event_last + 16'd1;
+    end
+
     assign gain_code[7*c+:7]     = code;
     assign event_frame[16*c+:16] = event_last;
 
diff -ruN a/rtl/agc_log_mem.sv b/rtl/agc_log_mem.sv
--- a/rtl/agc_log_mem.sv
+++ b/rtl/agc_log_mem.sv
@@ -4,6 +4,7 @@
 
 module agc_log_mem (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         ce,
   input  logic         we,
   input  logic [7:0]   addr,
@@ -11,8 +12,19 @@
   output logic [31:0]  rdata
 );
 
+  logic macro_clk;
+
+  // clocked only on an access, without a reset term
+  agc_clock_gate u_cg_clk (
+    .clk          (clk),
+    .enable       (ce),
+    .test_enable  (scan_en),
+    .reset_active (1'b0),
+    .gated_clk    (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce),
     .we_in   (we),
     .addr_in (addr),
diff -ruN a/rtl/agc_power_acc.sv b/rtl/agc_power_acc.sv
--- a/rtl/agc_power_acc.sv
+++ b/rtl/agc_power_acc.sv
@@ -52,6 +52,7 @@
   logic       frame_start;
   logic [3:0] subch;
   logic       bin_last;
+  logic       clk_bin_b;
   logic [3:0] subch_b;
   logic       last_b;
 
@@ -60,16 +61,27 @@
   assign subch       = 4'(4'd8 - bin_index);
 
   always_ff @(posedge clk) begin
+    if (rst)
+      take_b <= 1'b0;
+    else
+      take_b <= take_a;
+  end
+
+  agc_clock_gate u_cg_bin_b (
+    .clk          (clk),
+    .enable       (take_a),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (clk_bin_b)
+  );
+
+  always_ff @(posedge clk_bin_b) begin
     if (rst) begin
-      take_b  <= 1'b0;
       subch_b <= '0;
       last_b  <= 1'b0;
     end else begin
-      take_b <= take_a;
-      if (take_a) begin
-        subch_b <= subch;
-        last_b  <= bin_last;
-      end
+      subch_b <= subch;
+      last_b  <= bin_last;
     end
   end
 
@@ -80,6 +92,7 @@
   // Settings and the clean rule are taken at the edge that ends the
   // cycle of the first bin of a frame (frame_start), the edge at which
   // that bin enters the pipeline.
+  logic        clk_frame;
   logic [15:0] frame_number;
   logic [9:0]  window_position;
   logic [3:0]  window_w;
@@ -102,7 +115,15 @@
   assign acc_window_start = frame_start & window_starting;
   assign acc_window_last  = frame_start & frame_closing;
 
-  always_ff @(posedge clk) begin
+  agc_clock_gate u_cg_frame (
+    .clk          (clk),
+    .enable       (frame_start),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (clk_frame)
+  );
+
+  always_ff @(posedge clk_frame) begin
     if (rst) begin
       frame_number    <= '0;
       window_position <= '0;
@@ -110,7 +131,7 @@
       window_a        <= '0;
       window_first    <= '0;
       frame_last      <= 1'b0;
-    end else if (frame_start) begin
+    end else begin
       frame_number    <= frame_number + 16'd1;
       window_position <= frame_closing ? 10'd0 : window_position + 10'd1;
       window_w        <= frame_w;
@@ -133,6 +154,7 @@
   logic [1:0]  clean;
   logic [1:0]  reseed_pending;
   logic [1:0]  reseed_used;
+  logic        clk_close;
   logic [1:0]  close_clean;
   logic [1:0]  close_seed;
   logic [3:0]  close_w;
@@ -149,22 +171,33 @@
   assign reseed_used = acc_window_last ? (clean & reseed_pending) : 2'b00;
 
   always_ff @(posedge clk) begin
+    if (rst)
+      reseed_pending <= 2'b11;
+    else
+      reseed_pending <= gain_event[2*LANE +: 2] | (reseed_pending & ~reseed_used);
+  end
+
+  agc_clock_gate u_cg_close (
+    .clk          (clk),
+    .enable       (acc_window_last),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (clk_close)
+  );
+
+  always_ff @(posedge clk_close) begin
     if (rst) begin
-      reseed_pending         <= 2'b11;
       close_clean            <= '0;
       close_seed             <= '0;
       close_w                <= '0;
       close_a                <= '0;
       acc_window_first_frame <= '0;
     end else begin
-      reseed_pending <= gain_event[2*LANE +: 2] | (reseed_pending & ~reseed_used);
-      if (acc_window_last) begin
-        close_clean            <= clean;
-        close_seed             <= clean & reseed_pending;
-        close_w                <= frame_w;
-        close_a                <= frame_a;
-        acc_window_first_frame <= frame_first;
-      end
+      close_clean            <= clean;
+      close_seed             <= clean & reseed_pending;
+      close_w                <= frame_w;
+      close_a                <= frame_a;
+      acc_window_first_frame <= frame_first;
     end
   end
 
@@ -387,6 +420,7 @@
 
   logic               clk_write;
   logic               clk_value;
+  logic               clk_sweep;
   logic               sweep_active;
   logic [4:0]         sweep_address;
   logic signed [16:0] difference;
@@ -423,11 +457,19 @@
   end
 
   // clear sweep after reset
-  always_ff @(posedge clk) begin
+  agc_clock_gate u_cg_sweep (
+    .clk          (clk),
+    .enable       (sweep_active),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (clk_sweep)
+  );
+
+  always_ff @(posedge clk_sweep) begin
     if (rst) begin
       sweep_active  <= 1'b1;
       sweep_address <= '0;
-    end else if (sweep_active) begin
+    end else begin
       sweep_active  <= (sweep_address != 5'd31);
       sweep_address <= sweep_address + 5'd1;
     end
@@ -480,6 +522,7 @@
   agc_acc_mem u_mem (
     .clk           (clk),
     .rst           (rst),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_address (write_address),
     .write_data    (write_data),
diff -ruN a/rtl/agc_regfile.sv b/rtl/agc_regfile.sv
--- a/rtl/agc_regfile.sv
+++ b/rtl/agc_regfile.sv
@@ -77,12 +77,21 @@
   // reset releases. A request that the ring raised before it could see a
   // short reset is then withdrawn before this side arms again, so it is
   // never executed after the reset.
+  logic       hold_clk;
   logic [4:0] reset_hold;
 
-  always_ff @(posedge clk) begin
+  agc_clock_gate u_cg_hold (
+    .clk          (clk),
+    .enable       (reset_hold != '0),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
     if (rst)
       reset_hold <= '1;
-    else if (reset_hold != '0)
+    else
       reset_hold <= reset_hold - 5'd1;
   end
 
@@ -384,10 +393,20 @@
   end
 
   // LOG_ADDR
-  always_ff @(posedge clk) begin
+  logic log_addr_clk;
+
+  agc_clock_gate u_cg_log_addr (
+    .clk          (clk),
+    .enable       (write_done & sel_log_addr),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (log_addr_clk)
+  );
+
+  always_ff @(posedge log_addr_clk) begin
     if (rst)
       log_read_addr <= '0;
-    else if (write_done & sel_log_addr)
+    else
       log_read_addr <= cap_data[7:0];
   end
 
diff -ruN a/rtl/agc_status.sv b/rtl/agc_status.sv
--- a/rtl/agc_status.sv
+++ b/rtl/agc_status.sv
@@ -52,6 +52,8 @@
   logic       sts_last;
 
   logic [4:0] queued_after_push;
+  logic       tail_clk;
+  logic       queued_clk;
 
   assign queue_full        = queued[4];
   assign queued_after_push = queued + 5'(push);
@@ -65,8 +67,6 @@
     if (rst) begin
       window_logged  <= 1'b0;
       log_drop_pulse <= 1'b0;
-      tail_slot      <= '0;
-      queued         <= '0;
     end else begin
       if (log_write_valid & log_write_first)
         window_logged <= ~queue_full;
@@ -74,15 +74,40 @@
         window_logged <= 1'b0;
 
       log_drop_pulse <= log_write_valid & log_write_first & queue_full;
+    end
+  end
 
-      if (push)
-        tail_slot <= tail_slot + 4'd1;
+  agc_clock_gate u_cg_tail (
+    .clk          (clk),
+    .enable       (push),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (tail_clk)
+  );
 
-      if (dequeue)
-        queued <= queued_after_push - 5'd1;
-      else
-        queued <= queued_after_push;
-    end
+  always_ff @(posedge tail_clk) begin
+    if (rst)
+      tail_slot <= '0;
+    else
+      tail_slot <= tail_slot + 4'd1;
+  end
+
+  // The count holds unless a window is pushed or dequeued.
+  agc_clock_gate u_cg_queued (
+    .clk          (clk),
+    .enable       (push | dequeue),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (queued_clk)
+  );
+
+  always_ff @(posedge queued_clk) begin
+    if (rst)
+      queued <= '0;
+    else if (dequeue)
+      queued <= queued_after_push - 5'd1;
+    else
+      queued <= queued_after_push;
   end
 
   assign queued_windows = queued;
@@ -137,6 +162,9 @@
   logic       tag_macro_stream;
   logic       tag_data_stream;
 
+  logic       read_clk;
+  logic       windows_clk;
+
   assign stream_in_flight = 3'(tag_ctrl_stream) + 3'(tag_macro_stream) + 3'(tag_data_stream);
   assign stream_room      = {1'b0, prefetch_count} + {1'b0, stream_in_flight} < 4'(PREFETCH_DEPTH);
 
@@ -144,26 +172,48 @@
   assign ring_issue   = ~write_now & log_read_request & ~ring_busy;
   assign stream_issue = ~write_now & ~ring_issue & (read_windows != '0) & stream_room;
 
-  always_ff @(posedge clk) begin
+  agc_clock_gate u_cg_read (
+    .clk          (clk),
+    .enable       (stream_issue),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
     if (rst) begin
-      read_slot    <= '0;
-      read_word    <= '0;
-      read_windows <= '0;
-      ring_busy    <= 1'b0;
+      read_slot <= '0;
+      read_word <= '0;
     end else begin
-      if (stream_issue) begin
-        read_word <= read_word + 4'd1;
-        if (read_word == 4'd15)
-          read_slot <= read_slot + 4'd1;
-      end
+      read_word <= read_word + 4'd1;
+      if (read_word == 4'd15)
+        read_slot <= read_slot + 4'd1;
+    end
+  end
+
+  // The count holds unless a window is pushed or its last word is issued.
+  agc_clock_gate u_cg_windows (
+    .clk          (clk),
+    .enable       (push | (stream_issue & (read_word == 4'd15))),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (windows_clk)
+  );
 
+  always_ff @(posedge windows_clk) begin
+    if (rst)
+      read_windows <= '0;
+    else
       read_windows <= read_windows + 5'(push) - 5'(stream_issue & (read_word == 4'd15));
+  end
 
-      if (log_read_valid)
-        ring_busy <= 1'b0;
-      else if (ring_issue)
-        ring_busy <= 1'b1;
-    end
+  always_ff @(posedge clk) begin
+    if (rst)
+      ring_busy <= 1'b0;
+    else if (log_read_valid)
+      ring_busy <= 1'b0;
+    else if (ring_issue)
+      ring_busy <= 1'b1;
   end
 
   // ----------------------------------------------------------------------
@@ -176,13 +226,13 @@
   logic [31:0] mem_wdata;
   logic [31:0] mem_rdata;
   logic [31:0] read_data;
+  logic        address_clk;
+  logic        wdata_clk;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       mem_ce          <= 1'b0;
       mem_we          <= 1'b0;
-      mem_addr        <= '0;
-      mem_wdata       <= '0;
       tag_ctrl_ring   <= 1'b0;
       tag_ctrl_stream <= 1'b0;
     end else begin
@@ -190,24 +240,51 @@
       mem_we          <= write_now;
       tag_ctrl_ring   <= ring_issue;
       tag_ctrl_stream <= stream_issue;
-      if (write_now) begin
-        mem_addr  <= {tail_slot, log_write_subch};
-        mem_wdata <= log_write_data;
-      end else if (ring_issue) begin
-        mem_addr <= log_read_addr;
-      end else if (stream_issue) begin
-        mem_addr <= {read_slot, read_word};
-      end
     end
   end
 
+  agc_clock_gate u_cg_address (
+    .clk          (clk),
+    .enable       (write_now | ring_issue | stream_issue),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (address_clk)
+  );
+
+  always_ff @(posedge address_clk) begin
+    if (rst)
+      mem_addr <= '0;
+    else if (write_now)
+      mem_addr <= {tail_slot, log_write_subch};
+    else if (ring_issue)
+      mem_addr <= log_read_addr;
+    else
+      mem_addr <= {read_slot, read_word};
+  end
+
+  agc_clock_gate u_cg_wdata (
+    .clk          (clk),
+    .enable       (write_now),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (wdata_clk)
+  );
+
+  always_ff @(posedge wdata_clk) begin
+    if (rst)
+      mem_wdata <= '0;
+    else
+      mem_wdata <= log_write_data;
+  end
+
   agc_log_mem u_log (
-    .clk   (clk),
-    .ce    (mem_ce),
-    .we    (mem_we),
-    .addr  (mem_addr),
-    .wdata (mem_wdata),
-    .rdata (mem_rdata)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ce      (mem_ce),
+    .we      (mem_we),
+    .addr    (mem_addr),
+    .wdata   (mem_wdata),
+    .rdata   (mem_rdata)
   );
 
   // Read data arrives late in the cycle and goes straight into a register.
@@ -239,6 +316,7 @@
   logic        prefetch_ready;
   logic        load;
   logic        pop;
+  logic        pop_clk;
 
   for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_prefetch
     logic entry_clk;
@@ -286,21 +364,11 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       prefetch_write_ptr <= '0;
-      prefetch_read_ptr  <= '0;
       prefetch_count     <= '0;
-      out_slot           <= '0;
-      out_word           <= '0;
     end else begin
       if (tag_data_stream)
         prefetch_write_ptr <= (prefetch_write_ptr == 3'(PREFETCH_DEPTH - 1)) ? '0 : prefetch_write_ptr + 3'd1;
 
-      if (pop) begin
-        prefetch_read_ptr <= (prefetch_read_ptr == 3'(PREFETCH_DEPTH - 1)) ? '0 : prefetch_read_ptr + 3'd1;
-        out_word          <= out_word + 4'd1;
-        if (out_word == 4'd15)
-          out_slot <= out_slot + 4'd1;
-      end
-
       if (pop)
         prefetch_count <= prefetch_after_write - 3'd1;
       else
@@ -308,6 +376,27 @@
     end
   end
 
+  agc_clock_gate u_cg_pop (
+    .clk          (clk),
+    .enable       (pop),
+    .test_enable  (scan_en),
+    .reset_active (rst),
+    .gated_clk    (pop_clk)
+  );
+
+  always_ff @(posedge pop_clk) begin
+    if (rst) begin
+      prefetch_read_ptr <= '0;
+      out_slot          <= '0;
+      out_word          <= '0;
+    end else begin
+      prefetch_read_ptr <= (prefetch_read_ptr == 3'(PREFETCH_DEPTH - 1)) ? '0 : prefetch_read_ptr + 3'd1;
+      out_word          <= out_word + 4'd1;
+      if (out_word == 4'd15)
+        out_slot <= out_slot + 4'd1;
+    end
+  end
+
   // ----------------------------------------------------------------------
   // Stream output registers
   // ----------------------------------------------------------------------
diff -ruN a/rtl/duitama_agc.sv b/rtl/duitama_agc.sv
--- a/rtl/duitama_agc.sv
+++ b/rtl/duitama_agc.sv
@@ -338,6 +338,7 @@
   ) u_dlc (
     .clk               (clk_core),
     .rst               (rst_core),
+    .scan_en           (scan_en),
     .band_valid        (band_valid),
     .band_write_even   (band_write_even),
     .band_write_odd    (band_write_odd),
@@ -721,6 +722,7 @@
   ) u_gain (
     .clk                (clk_core),
     .rst                (rst_core),
+    .scan_en            (scan_en),
     .clip_mid           (clip_mid),
     .frames_written     (frames_written),
     .cfg_agc_enable     (cfg_agc_enable),
