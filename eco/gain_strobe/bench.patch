diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -56,7 +56,9 @@
    ===================== ======================================================
    ``gain_code``         every change matches the next expected record and
                          lies in its edge range; no other change
-   ``gain_strobe``       high exactly in the cycles after ``gain_code`` changed
+   ``gain_strobe``       high in every cycle after ``gain_code`` changed; high
+                         with the codes unchanged only where an expected change
+                         holds them (a GAIN write that moves no code)
    status beats          every accepted beat equals the next expected beat;
                          subchannels run 0 to 15 under one occupancy map; a
                          stalled beat keeps ``sts_valid`` and its value
@@ -134,7 +136,11 @@
                         beats after a level step, GAIN writes in the edge of a
                         backoff and of a window update of their chain, and a
                         hold-off of every chain that ends after CLIP.holdoff
-                        edges
+                        edges; writes of the held code on every chain, a write
+                        that loses to a backoff at gmin, and a write in the
+                        edge of other chains' backoffs, each with its strobe,
+                        and a write in the first edge of a core reset, with
+                        none
    +test=coef           shadow load, commit while frames run, commit while idle      R13
                         then shadow writes, return to the default bank, commits
                         that reach the core on a slot's first read at every ring
@@ -182,6 +188,21 @@
 within 2 ps of a core edge across the M ps that the two clocks slip, and
 the write must change the code exactly in the update's edge.
 
+From release 1.5.1 every GAIN write raises ``gain_strobe``, also one that
+moves no code, and the expected file lists such a strobe as a change to
+the codes already held. Two further bursts of the stimulus hold chain 2 at
+gmin while it backs off at every edge: in the first, chain 2's own write
+loses to the backoff, and in the second, chain 0 takes its held code. The
+``registers`` run then ends with writes that the bench checks alone. After
+a core reset, with LIMIT.gmin at the reset code, every chain takes its
+held code, and chains 2 and 3 take writes while overload bits on their own
+and other chains set off a backoff at every edge. Each write must raise
+the strobe for exactly one cycle with the codes unchanged. A last write
+is placed on the first edge of a core reset, in the way that the window
+update case places its write, and must raise no strobe, because the reset
+wins. Two GAIN writes never act in one edge, since the node holds one
+request at a time.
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
 
-  localparam logic [31:0] ID_VALUE         = 32'h4441_4701;
+  localparam logic [31:0] ID_VALUE         = 32'h4441_4702;
 
   // vector files
   localparam int          STIM_WORDS      = 65536;
@@ -733,9 +733,13 @@
       return;
     end
 
+    // A strobe that moves no code stands for a GAIN write, and must meet
+    // an expected change that holds the codes.
     changed = gain_code !== gain_previous;
-    if (gain_strobe !== changed)
+    if (gain_strobe !== 1'b0 && gain_strobe !== 1'b1)
       report_error($sformatf("gain_strobe %b while gain_code went %07h -> %07h", gain_strobe, gain_previous, gain_code));
+    else if (changed && gain_strobe !== 1'b1)
+      report_error($sformatf("gain_strobe low while gain_code went %07h -> %07h", gain_previous, gain_code));
 
     // a missed change
     if (bench_gain_edge >= 0 && edge_number > bench_gain_latest) begin
@@ -1121,6 +1125,7 @@
         ring_forwarding_checks();
         coefficient_checks();
         write_update_check();
+        strobe_write_checks();
       end
       default: ;
     endcase
@@ -1835,6 +1840,116 @@
   endtask
 
   // ----------------------------------------------------------------------
+  // GAIN writes that move no code
+  // ----------------------------------------------------------------------
+
+  // After a core reset, with LIMIT.gmin at the reset code of 64, CLIP.backoff
+  // 1, no hold-off and the window updates off, each chain takes a write of
+  // its held code. Then chain 2 takes a write of 100 while it backs off at
+  // every edge, which the write loses and which moves nothing at gmin, and
+  // chain 3 takes its held code while chains 1 and 2 back off. Each write
+  // must raise gain_strobe for one cycle with the codes unchanged.
+  task automatic strobe_write_checks();
+    ready_mode = 2'd0;
+    wait_core_edges(4);
+    core_reset_first = core_edge + 2;
+    core_reset_last  = core_edge + 9;
+    wait_core_edges(24);
+    reg_write(ADDR_LIMIT, {7'd0, 9'd252, 1'b0, 7'd127, 1'b0, 7'd64});
+    reg_write(ADDR_CLIP, {16'd0, 16'd1});
+    reg_write(ADDR_CTRL, 32'hF0);
+    for (int chain = 0; chain < 4; chain++)
+      strobe_write(2'(chain), 7'd64, 4'h0);
+    strobe_write(2'd2, 7'd100, 4'h4);
+    strobe_write(2'd3, 7'd64, 4'h6);
+    strobe_reset_check();
+  endtask
+
+  // One GAIN write, with the overload bits `ovl` set at every edge from
+  // before the request until its strobe has been seen
+  task automatic strobe_write(input logic [1:0] chain, input logic [6:0] code, input logic [3:0] ovl);
+    longint first;
+    first = core_edge + 2;
+    if (ovl != 4'h0)
+      for (longint e = first; e < first + 400; e++)
+        bench_samples[e] = {ovl, 96'h0};
+    bench_gain_word   = gain_code;
+    bench_gain_edge   = first;
+    bench_gain_latest = first + 400;
+    reg_write(ADDR_GAIN, {22'b0, chain, 1'b0, code});
+    while (bench_gain_edge >= 0)
+      @(negedge clk_core);
+    bench_samples.delete();
+    wait_core_edges(8);
+  endtask
+
+  // A GAIN write that reaches gain control in the first edge of a core
+  // reset raises no strobe, because the reset wins. A reference write of
+  // the held code gives the edge of its strobe, and a second write pushed
+  // 2 M ring cycles later acts 9 M edges later, as in write_update_check,
+  // where the reset starts. A write that acts an edge early strobes
+  // outside the reset and fails the run.
+  localparam longint RESET_PAIRS = 24;
+
+  task automatic strobe_reset_check();
+    longint pair_edges;
+    longint pushed;
+    longint taken;
+    real    shift;
+    int     waited;
+    int     kind;
+    logic [31:0] value;
+    pair_edges = longint'($floor(2.0 * ring_period_ns / core_period_ns + 0.5));
+    shift      = real'(RESET_PAIRS) * (2.0 * ring_period_ns - real'(pair_edges) * core_period_ns);
+
+    while (ring_tx.size() > 0 || node_holds || resp_collecting)
+      @(negedge clk_ring);
+    waited = 0;
+    do begin
+      @(posedge clk_ring);
+      waited++;
+    end while (!ring_phase_clear($realtime, shift) && waited < 4000);
+    if (waited >= 4000) begin
+      report_error("no ring phase to place the GAIN write on the reset edge");
+      return;
+    end
+    pushed            = ring_slot;
+    taken             = -1;
+    bench_gain_word   = gain_code;
+    bench_gain_edge   = core_edge;
+    bench_gain_latest = core_edge + 400;
+    fork
+      send_request(1'b1, ADDR_GAIN, {22'b0, 2'd1, 1'b0, 7'd64}, kind, value);
+      begin
+        while (gain_strobe !== 1'b1 && core_edge < bench_gain_latest)
+          @(negedge clk_core);
+        if (gain_strobe === 1'b1) begin
+          taken            = core_edge;
+          core_reset_first = taken + RESET_PAIRS * pair_edges;
+          core_reset_last  = core_reset_first + 7;
+        end
+      end
+    join
+    if (kind != int'(TYPE_OK))
+      report_error($sformatf("reference GAIN write: response %0d, expected OK", kind));
+    if (taken < 0)
+      return;
+    $display("core reset from edge %0d: reference GAIN write pushed at ring slot %0d and taken at edge %0d",
+             core_reset_first - base_edge, pushed, taken - base_edge);
+
+    do
+      @(posedge clk_ring);
+    while (ring_slot < pushed + 2 * RESET_PAIRS);
+    if (ring_slot != pushed + 2 * RESET_PAIRS)
+      report_error("the GAIN write for the reset edge was pushed late");
+    send_request(1'b1, ADDR_GAIN, {22'b0, 2'd1, 1'b0, 7'd64}, kind, value);
+    if (kind != int'(TYPE_OK) && kind != int'(TYPE_CORE_RESET))
+      report_error($sformatf("GAIN write on the reset edge: response %0d, expected OK or CORE_RESET", kind));
+    while (core_edge <= core_reset_last + CORE_BAND_LAST)
+      @(negedge clk_core);
+  endtask
+
+  // ----------------------------------------------------------------------
   // Forwarding and cut packets
   // ----------------------------------------------------------------------
 
