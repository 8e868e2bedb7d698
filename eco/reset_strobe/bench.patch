diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,8 +32,9 @@
                        requests with their allowed responses, resets
    NAME.beats.hex      expected status beats in order, with alternatives
                        where the model allows a choice
-   NAME.gain.hex       expected ``gain_code`` changes, each with its earliest
-                       and latest edge
+   NAME.gain.hex       expected ``gain_code`` changes and strobes, each with
+                       its earliest and latest edge (signed, since the
+                       power-up strobe comes before stimulus edge 0)
    =================== ========================================================
 
 In cycles without ``smp_valid`` the sample inputs carry -2048 with every
@@ -58,13 +59,18 @@
                          lies in its edge range; no other change
    ``gain_strobe``       high in every cycle after ``gain_code`` changed; high
                          with the codes unchanged only where an expected change
-                         holds them (a GAIN write that moves no code)
+                         holds them (a GAIN write that moves no code) and after
+                         the first edge out of every core reset
+   RF controller         a model that takes the four codes on ``gain_strobe``
+                         holds, at every move of a code outside a core reset,
+                         the code that the move starts from
    status beats          every accepted beat equals the next expected beat;
                          subchannels run 0 to 15 under one occupancy map; a
                          stalled beat keeps ``sts_valid`` and its value
    core reset            while ``rst_core_n`` is low and 8 edges after,
-                         ``gain_code`` is 64 on every chain, ``gain_strobe``
-                         and ``sts_valid`` are low
+                         ``gain_code`` is 64 on every chain and ``sts_valid``
+                         is low; ``gain_strobe`` is high after core edge 3
+                         alone (core edge 1 with ``scan_mode`` high)
    ``ring_out``          a byte that is not part of a request to this node
                          leaves unchanged two ``clk_ring`` cycles later,
                          request bytes leave as idle bytes, and only idle
@@ -115,8 +121,11 @@
                         applied, other nodes' packets forwarded through the reset,
                         requests and samples right after the reset, the first
                         request after 8-edge resets at both bounds of the free
-                        band, and a reset with ``scan_mode`` high, which is not
-                        synchronized
+                        band, a reset with ``scan_mode`` high, which is not
+                        synchronized, and a 20-cycle reset after GAIN writes
+                        to every chain, whose first backoff must start from
+                        the 64 that the RF controller took on the reset's
+                        strobe
    +test=ring_reset     ``rst_ring_n`` alone in traffic with the core unaffected,    R14, V3
                         resets in mid-packet for this node and for others, a whole
                         request inside a reset, headers at the two edges of the
@@ -203,6 +212,21 @@
 wins. Two GAIN writes never act in one edge, since the node holds one
 request at a time.
 
+From revision 3 ``gain_strobe`` is also high after the first edge out of
+every core reset, with 64 on every chain, so that the RF front end drops
+the codes it held before the reset. The bench expects this strobe after
+core edge 3 of each reset, its own and the stimulus's, and after core
+edge 1 with ``scan_mode`` high. The expected files list it for every reset
+of the stimulus and for the power-up reset, at stimulus edge -22. The RF
+controller of the bench takes the codes at each strobe and keeps them
+through a reset. It powers up holding none of the block's codes, so the
+first move of any chain fails unless a strobe came before it. At the end
+of the ``core_reset`` run the chains take GAIN writes of 20, 30, 90 and
+100, a core reset of 20 cycles follows, and a sample overloaded on every
+chain at core edge 3 backs each chain off at core edge 6. The RF
+controller must then hold 64 on every chain, which only the strobe after
+the reset gives it, and the run fails unless the four moves were checked.
+
 The first request after a reset is checked at the bounds of specification
 5.13. After each of two 8-edge core resets the ``core_reset`` run sends an
 own request timed so that ring edge r - 1 falls less than one core period
diff -ruN a/tb/duitama_agc_tb.sv b/tb/duitama_agc_tb.sv
--- a/tb/duitama_agc_tb.sv
+++ b/tb/duitama_agc_tb.sv
@@ -38,7 +38,7 @@
   localparam logic [13:0] ADDR_COEF_SHADOW = 14'h040;
   localparam logic [13:0] ADDR_COEF_ACTIVE = 14'h080;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4441_4702;
+  localparam logic [31:0] ID_VALUE         = 32'h4441_4703;
 
   // vector files
   localparam int          STIM_WORDS      = 65536;
@@ -160,8 +160,8 @@
   endtask
 
   task automatic finish_run();
-    $display("%s: %0d errors, %0d beats, %0d gain changes, %0d ring accesses",
-             test_name, errors, beats_seen, gain_changes_seen, ring_accesses);
+    $display("%s: %0d errors, %0d beats, %0d gain changes, %0d ring accesses, %0d moves against the RF controller",
+             test_name, errors, beats_seen, gain_changes_seen, ring_accesses, rf_moves_checked);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -715,6 +715,45 @@
     return edge_number >= core_reset_first && edge_number <= core_reset_last + core_reset_quiet;
   endfunction
 
+  // The first edge out of a core reset is core edge 3, or core edge 1 with
+  // scan_mode high, where the pin drives the reset.
+  function automatic longint reset_strobe_edge();
+    return core_reset_last + (scan_mode ? 1 : 3);
+  endfunction
+
+  // Record edges are signed, because the power-up strobe comes before
+  // stimulus edge 0.
+  function automatic longint record_earliest(input logic [127:0] record);
+    return longint'($signed(record[119:88]));
+  endfunction
+
+  function automatic longint record_latest(input logic [127:0] record);
+    return longint'($signed(record[87:56]));
+  endfunction
+
+  // The reset codes with gain_strobe high, once. A stimulus reset has its
+  // strobe in the expected file, and a reset of the bench's own checks has
+  // none.
+  task automatic check_reset_strobe(input longint at);
+    logic [127:0] record;
+    if (gain_code !== GAIN_RESET_WORD)
+      report_error($sformatf("gain_code %07h at the first edge out of a core reset, expected 64 on every chain",
+                             gain_code));
+    if (gain_strobe !== 1'b1) begin
+      report_error($sformatf("gain_strobe %b at the first edge out of a core reset, expected 1", gain_strobe));
+    end else begin
+      gain_changes_seen++;
+      record = gain_mem[gain_pointer];
+      if (record[127:124] == 4'h1 && at >= record_earliest(record) && at <= record_latest(record)) begin
+        if (record[27:0] !== GAIN_RESET_WORD)
+          report_error($sformatf("gain_code %07h, expected %07h", gain_code, record[27:0]));
+        gain_pointer++;
+      end
+    end
+    gain_expected = GAIN_RESET_WORD;
+    gain_previous = GAIN_RESET_WORD;
+  endtask
+
   task automatic check_gain(input longint edge_number);
     logic [127:0] record;
     bit           changed;
@@ -723,6 +762,10 @@
     int           code_after;
     longint       at;
     at = edge_number - base_edge;
+    if (edge_number == reset_strobe_edge()) begin
+      check_reset_strobe(at);
+      return;
+    end
     if (core_reset_window(edge_number)) begin
       if (gain_code !== GAIN_RESET_WORD)
         report_error($sformatf("gain_code %07h in reset, expected 64 on every chain", gain_code));
@@ -748,9 +791,9 @@
       bench_gain_edge = -1;
     end
     record = gain_mem[gain_pointer];
-    if (stim_active && record[127:124] == 4'h1 && at > longint'(record[87:56])) begin
+    if (record[127:124] == 4'h1 && at > record_latest(record)) begin
       report_error($sformatf("gain change to %07h expected by edge %0d did not happen",
-                             record[27:0], record[87:56]));
+                             record[27:0], record_latest(record)));
       gain_expected = record[27:0];
       gain_pointer++;
       record = gain_mem[gain_pointer];
@@ -764,12 +807,12 @@
                                  gain_code, at, bench_gain_word, bench_gain_edge - base_edge,
                                  bench_gain_latest - base_edge));
         bench_gain_edge = -1;
-      end else if (!stim_active || record[127:124] != 4'h1) begin
+      end else if (record[127:124] != 4'h1) begin
         report_error($sformatf("gain_code changed to %07h with no change expected", gain_code));
       end else begin
-        if (at < longint'(record[119:88]) || at > longint'(record[87:56]))
+        if (at < record_earliest(record) || at > record_latest(record))
           report_error($sformatf("gain_code changed at edge %0d, expected edges %0d to %0d",
-                                 at, record[119:88], record[87:56]));
+                                 at, record_earliest(record), record_latest(record)));
         if (gain_code !== record[27:0])
           report_error($sformatf("gain_code %07h, expected %07h", gain_code, record[27:0]));
         gain_pointer++;
@@ -798,6 +841,45 @@
         clip_edge[chain] = -1;
   endtask
 
+  // ----------------------------------------------------------------------
+  // RF controller
+  // ----------------------------------------------------------------------
+
+  // The RF controller takes all four codes at the edge after gain_strobe
+  // is high, and keeps them through a core reset. It powers up with codes
+  // of its own, which the block cannot know, so until its first strobe it
+  // holds none of the block's codes and every move fails the check. A flag
+  // marks this rather than X, which a two-state simulator reads as 0.
+  logic [27:0] rf_codes;
+  bit          rf_loaded;
+  logic [27:0] rf_offered;
+  bit          rf_taking;
+  int          rf_moves_checked;
+
+  // Gain control computes each move from the code it holds, so outside a
+  // core reset a chain must move from the code that the RF controller
+  // holds at that edge.
+  task automatic rf_controller_step(input longint edge_number);
+    if (rf_taking) begin
+      rf_codes  = rf_offered;
+      rf_loaded = 1'b1;
+    end
+    if (!core_reset_window(edge_number) && edge_number != reset_strobe_edge())
+      for (int chain = 0; chain < 4; chain++)
+        if (gain_code[7 * chain +: 7] !== gain_previous[7 * chain +: 7]) begin
+          rf_moves_checked++;
+          if (!rf_loaded)
+            report_error($sformatf("chain %0d moved from %0d to %0d before the RF controller took any code",
+                                   chain, gain_previous[7 * chain +: 7], gain_code[7 * chain +: 7]));
+          else if (rf_codes[7 * chain +: 7] !== gain_previous[7 * chain +: 7])
+            report_error($sformatf("chain %0d moved from %0d to %0d while the RF controller held %0d",
+                                   chain, gain_previous[7 * chain +: 7], gain_code[7 * chain +: 7],
+                                   rf_codes[7 * chain +: 7]));
+        end
+    rf_taking  = gain_strobe === 1'b1;
+    rf_offered = gain_code;
+  endtask
+
   task automatic check_beat(input logic [51:0] beat);
     logic [63:0] record;
     int          options;
@@ -862,6 +944,7 @@
 
     // outputs after this edge
     if (monitors_on) begin
+      rf_controller_step(edge_number);
       check_gain(edge_number);
       if (core_reset_window(edge_number)) begin
         if (sts_valid !== 1'b0)
@@ -994,7 +1077,7 @@
     beat_record = beat_mem[beat_pointer];
     if (gain_record[127:124] == 4'h1)
       report_error($sformatf("expected gain changes left from record %0d, next %07h at edge %0d",
-                             gain_pointer, gain_record[27:0], gain_record[119:88]));
+                             gain_pointer, gain_record[27:0], record_earliest(gain_record)));
     if (beat_record[63:60] == 4'h1 || beat_in_window != 0)
       report_error($sformatf("expected beats left from record %0d (%0d of a window received)",
                              beat_pointer, beat_in_window));
@@ -1033,6 +1116,11 @@
     gain_expected     = GAIN_RESET_WORD;
     gain_previous     = GAIN_RESET_WORD;
     gain_changes_seen = 0;
+    rf_codes          = '0;
+    rf_loaded         = 1'b0;
+    rf_offered        = '0;
+    rf_taking         = 1'b0;
+    rf_moves_checked  = 0;
     beat_pointer      = 0;
     beat_in_window    = 0;
     beats_seen        = 0;
@@ -1119,6 +1207,7 @@
         core_reset_ring_check();
         core_reset_bound_checks();
         core_reset_release_check();
+        reset_front_end_check();
         scan_mode_core_reset_check();
       end
       "registers": begin
@@ -1628,6 +1717,70 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // RF front end after a core reset
+  // ----------------------------------------------------------------------
+
+  // After a reset the chains take GAIN writes of 20, 30, 90 and 100, each
+  // taken by the RF controller on its strobe. A core reset of 20 cycles
+  // follows while a packet for node 3 passes the ring node, then an
+  // overloaded sample on every chain at core edge 3. Its backoff at core
+  // edge 6 moves every chain from 64 to 52, so the RF controller must hold
+  // 64 by then, which only the strobe after core edge 3 gives it.
+  localparam logic [6:0] FRONT_END_CODES [4] = '{7'd20, 7'd30, 7'd90, 7'd100};
+
+  task automatic reset_front_end_check();
+    logic [27:0] written;
+    logic [27:0] held;
+    int          checked;
+    wait_core_edges(4);
+    core_reset_first = core_edge + 2;
+    core_reset_last  = core_edge + 9;
+    wait_core_edges(24);
+
+    // codes held before the reset
+    written = GAIN_RESET_WORD;
+    for (int chain = 0; chain < 4; chain++) begin
+      written[7 * chain +: 7] = FRONT_END_CODES[chain];
+      bench_gain_word         = written;
+      bench_gain_edge         = core_edge;
+      bench_gain_latest       = core_edge + 400;
+      reg_write(ADDR_GAIN, {22'b0, 2'(chain), 1'b0, FRONT_END_CODES[chain]});
+      while (bench_gain_edge >= 0)
+        @(negedge clk_core);
+    end
+    wait_core_edges(4);
+    if (!rf_loaded || rf_codes !== written)
+      report_error($sformatf("RF controller holds %07h after the GAIN writes, expected %07h", rf_codes, written));
+
+    // reset, and the sample at core edge 3
+    core_reset_quiet  = 2;
+    core_reset_first  = core_edge + 2;
+    core_reset_last   = core_reset_first + 19;
+    bench_samples[core_reset_last + 3] = {4'hF, 96'h0};
+    bench_gain_word   = {4{7'd52}};
+    bench_gain_edge   = core_reset_last + 6;
+    bench_gain_latest = core_reset_last + 6;
+    checked           = rf_moves_checked;
+    push_packet(TYPE_READ, 4'd3, ADDR_ID, 32'h0);
+    while (core_edge < core_reset_last + 6)
+      @(negedge clk_core);
+    held = rf_codes;
+    while (core_edge < core_reset_last + 12)
+      @(negedge clk_core);
+    core_reset_quiet = RESET_QUIET_EDGES;
+    bench_samples.delete();
+    wait_ring_sent();
+
+    if (rf_moves_checked - checked != 4)
+      report_error($sformatf("%0d moves checked against the RF controller after the reset, expected 4",
+                             rf_moves_checked - checked));
+    if (rf_codes !== {4{7'd52}})
+      report_error($sformatf("RF controller holds %07h after the backoff, expected 52 on every chain", rf_codes));
+    $display("core reset ending at edge %0d: RF controller held %07h at the backoff on core edge 6, %07h after it",
+             core_reset_last - base_edge, held, rf_codes);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Resets with scan_mode high
   // ----------------------------------------------------------------------
 
