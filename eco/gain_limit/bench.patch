diff --git a/tb/README.rst b/tb/README.rst
index 6d09130..95a426f 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -120,13 +120,20 @@ the findings of the design review record that it covers.
                         synchronized release and at ring edge 4 after it, resets
                         while a request is held, a request in the first cycle
                         after each reset, and a reset with ``scan_mode`` high
-   +test=registers      reset values, field masks, W1C, ADDRESS for unlisted and
+   +test=registers      reset values, field masks, W1C, ADDRESS for unlisted and     V8
                         read-only addresses, WINDOW limits, GAIN writes, PWR and
                         LOG_DATA, forwarding of every other node's packets,
                         reserved types, idle bytes with node bits, stray payload
                         bytes, own packets cut by a control byte, a request that
                         completes while one is held, and every coefficient word
-                        through the shadow bank and an idle commit
+                        through the shadow bank and an idle commit; GAIN writes
+                        held to LIMIT below gmin, at gmin and gmax, above gmax
+                        and with gmin > gmax, LIMIT writes that move no code, a
+                        write of the held code whose gain event shows in the
+                        beats after a level step, GAIN writes in the edge of a
+                        backoff and of a window update of their chain, and a
+                        hold-off of every chain that ends after CLIP.holdoff
+                        edges
    +test=coef           shadow load, commit while frames run, commit while idle      R13
                         then shadow writes, return to the default bank
    +test=backpressure   ``sts_ready`` low past 16 windows, STATUS.log_drop, a        R6, R12
@@ -156,6 +163,18 @@ high, or at that edge when ``scan_mode`` is high. The ``clip``, ``settle``
 and ``registers`` runs also end with checks of their own, whose expected
 values follow from the specification alone.
 
+Two cases of the ``registers`` run place a GAIN write in the edge of
+another change to its chain, although the specification leaves the
+crossing's latency free. In the stimulus, chain 2 backs off by one step at
+every edge (CLIP.holdoff 0) over all the edges at which the write can
+reach the core, so the write meets a backoff wherever it lands. At the end
+of the run the bench aims a write at the edge of a window update. A
+reference GAIN write gives the edge at which the core takes a request, and
+the placed write follows it by 2 M ``clk_ring`` cycles, which is 9 M core
+edges at the default periods. Both are sent only where no ring edge comes
+within 2 ps of a core edge across the M ps that the two clocks slip, and
+the write must change the code exactly in the update's edge.
+
 The first request after a reset is checked at the bounds of specification
 5.13. After each of two 8-edge core resets the ``core_reset`` run sends an
 own request timed so that ring edge r - 1 falls less than one core period
diff --git a/tb/duitama_agc_tb.sv b/tb/duitama_agc_tb.sv
index 74adf95..01261c2 100644
--- a/tb/duitama_agc_tb.sv
+++ b/tb/duitama_agc_tb.sv
@@ -1120,6 +1120,7 @@ module duitama_agc_tb;
       "registers": begin
         ring_forwarding_checks();
         coefficient_checks();
+        write_update_check();
       end
       default: ;
     endcase
@@ -1708,6 +1709,131 @@ module duitama_agc_tb;
       report_error("STATUS.commit_pending still set after an idle commit");
   endtask
 
+  // ----------------------------------------------------------------------
+  // GAIN write in the edge of a window update
+  // ----------------------------------------------------------------------
+
+  // With samples every third edge from a core reset and w = 2, the window
+  // of frames 8 to 11 is updated 732 edges after the first sample. The last
+  // sample of frame 11 comes 573 edges after the first, its slot starts two
+  // edges later, and the update follows 16 C + 109 edges after that.
+  localparam longint UPDATE_EDGES = 732;
+  localparam int     PLACE_SPAN   = 40;
+
+  real core_edge_time;
+
+  always @(posedge clk_core) core_edge_time = $realtime;
+
+  // Returns 1 when the PLACE_SPAN ring edges from `start` keep
+  // PLACE_GUARD_NS from every core edge, both as they are and moved by
+  // `shift` ns.
+  function automatic bit ring_phase_clear(input real start, input real shift);
+    real offset;
+    for (int k = 0; k <= PLACE_SPAN; k++) begin
+      offset = start + real'(k) * ring_period_ns - core_edge_time;
+      offset = offset - $floor(offset / core_period_ns) * core_period_ns;
+      if (offset < PLACE_GUARD_NS || offset > core_period_ns - PLACE_GUARD_NS ||
+          offset + shift < PLACE_GUARD_NS || offset + shift > core_period_ns - PLACE_GUARD_NS)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Chain 0 alone has agc_enable, with target 0, LIMIT 20 to 90 and code 21,
+  // so the update of frames 8 to 11 lowers it to 20. The first pass sees
+  // that update alone. In the second a GAIN write of 120 reaches the core
+  // in the update's edge, and chain 0 must go to 90 in that edge and
+  // nowhere else.
+  //
+  // The crossing's latency is not specified, so each pass first sends a
+  // GAIN write of 21 and notes the edge at which the code changes. A request
+  // pushed 2 M ring cycles later (9 M core cycles less M ps at the default
+  // periods) is taken 9 M edges later, provided that no ring edge of either
+  // request comes within the guard of a core edge, which the push waits for.
+  task automatic write_update_check();
+    logic [47:0] dc_level;
+    longint      pair_edges;
+    longint      pairs;
+    longint      pushed;
+    longint      taken;
+    longint      first;
+    real         shift;
+    int          waited;
+    int          kind;
+    int          n;
+    logic [31:0] value;
+    ready_mode = 2'd0;
+    dc_level   = {36'h0, 12'd1000};
+    pair_edges = longint'($floor(2.0 * ring_period_ns / core_period_ns + 0.5));
+    pairs      = (UPDATE_EDGES + 3 + pair_edges - 1) / pair_edges;
+    shift      = real'(pairs) * (2.0 * ring_period_ns - real'(pair_edges) * core_period_ns);
+
+    for (int pass = 0; pass < 2; pass++) begin
+      wait_core_edges(4);
+      core_reset_first = core_edge + 2;
+      core_reset_last  = core_edge + 9;
+      wait_core_edges(24);
+      reg_write(ADDR_WINDOW, {8'd0, 8'd80, 8'd2, 8'd2});
+      reg_write(ADDR_LIMIT, {7'd0, 9'd252, 1'b0, 7'd90, 1'b0, 7'd20});
+      reg_write(ADDR_CTRL, 32'hF1);
+
+      // reference write and the samples timed from it
+      while (ring_tx.size() > 0 || node_holds || resp_collecting)
+        @(negedge clk_ring);
+      waited = 0;
+      do begin
+        @(posedge clk_ring);
+        waited++;
+      end while (!ring_phase_clear($realtime, shift) && waited < 4000);
+      if (waited >= 4000) begin
+        report_error("no ring phase to place the GAIN write on the update edge");
+        return;
+      end
+      pushed            = ring_slot;
+      taken             = -1;
+      bench_gain_word   = {7'd64, 7'd64, 7'd64, 7'd21};
+      bench_gain_edge   = core_edge;
+      bench_gain_latest = core_edge + 400;
+      fork
+        send_request(1'b1, ADDR_GAIN, 32'd21, kind, value);
+        begin
+          while (gain_code[6:0] !== 7'd21 && core_edge < bench_gain_latest)
+            @(negedge clk_core);
+          if (gain_code[6:0] === 7'd21) begin
+            taken = core_edge;
+            first = taken + pairs * pair_edges - UPDATE_EDGES;
+            for (n = 0; n < 12 * 16; n++)
+              bench_samples[first + 3 * n] = {4'h0, dc_level, 48'h0};
+          end
+        end
+      join
+      if (kind != int'(TYPE_OK))
+        report_error($sformatf("reference GAIN write: response %0d, expected OK", kind));
+      if (taken < 0)
+        return;
+      bench_gain_word   = {7'd64, 7'd64, 7'd64, pass == 0 ? 7'd20 : 7'd90};
+      bench_gain_edge   = first + UPDATE_EDGES;
+      bench_gain_latest = first + UPDATE_EDGES;
+      $display("update edge %0d: reference GAIN write pushed at ring slot %0d and taken at edge %0d%s",
+               first + UPDATE_EDGES - base_edge, pushed, taken - base_edge,
+               pass == 0 ? "" : $sformatf(", placed write at ring slot %0d", pushed + 2 * pairs));
+
+      // placed write
+      if (pass == 1) begin
+        do
+          @(posedge clk_ring);
+        while (ring_slot < pushed + 2 * pairs);
+        if (ring_slot != pushed + 2 * pairs)
+          report_error("the GAIN write for the update edge was pushed late");
+        send_request(1'b1, ADDR_GAIN, 32'd120, kind, value);
+        if (kind != int'(TYPE_OK))
+          report_error($sformatf("GAIN write on the update edge: response %0d, expected OK", kind));
+      end
+      while (core_edge < first + UPDATE_EDGES + 100)
+        @(negedge clk_core);
+    end
+  endtask
+
   // ----------------------------------------------------------------------
   // Forwarding and cut packets
   // ----------------------------------------------------------------------
diff --git a/tests/cases/registers.beats.hex b/tests/cases/registers.beats.hex
index 4e04bb8..de03ec8 100644
--- a/tests/cases/registers.beats.hex
+++ b/tests/cases/registers.beats.hex
@@ -79,4 +79,132 @@
 101101000000000d
 101101000000000e
 101101000000000f
+1011010000000000
+1011010000000001
+1011010000000002
+1011010000000003
+101101085919da94
+1011010000000005
+1011010000000006
+1011010000000007
+1011010000000008
+1011010000000009
+101101000000000a
+101101000000000b
+101101065717d89c
+101101000000000d
+101101000000000e
+101101000000000f
+1011010000000000
+1011010000000001
+1011010000000002
+1011010000000003
+101101085919da94
+1011010000000005
+1011010000000006
+1011010000000007
+1011010000000008
+1011010000000009
+101101000000000a
+101101000000000b
+101101065717d89c
+101101000000000d
+101101000000000e
+101101000000000f
+1011010000000000
+1011010000000001
+1011010000000002
+1011010000000003
+101101085919da94
+1011010000000005
+1011010000000006
+1011010000000007
+1011010000000008
+1011010000000009
+101101000000000a
+101101000000000b
+101101065717d89c
+101101000000000d
+101101000000000e
+101101000000000f
+1011010000000000
+1011010000000001
+1011010000000002
+1011010000000003
+101101054616d794
+1011010000000005
+1011010000000006
+1011010000000007
+1011010000000008
+1011010000000009
+101101000000000a
+101101000000000b
+10110103c485461c
+101101000000000d
+101101000000000e
+101101000000000f
+1011010000000000
+1011010000000001
+1011010000000002
+1011010000000003
+101101054616d794
+1011010000000005
+1011010000000006
+1011010000000007
+1011010000000008
+1011010000000009
+101101000000000a
+101101000000000b
+10110103c485461c
+101101000000000d
+101101000000000e
+101101000000000f
+1011010000000000
+1011010000000001
+1011010000000002
+1011010000000003
+101101054616d794
+1011010000000005
+1011010000000006
+1011010000000007
+1011010000000008
+1011010000000009
+101101000000000a
+101101000000000b
+10110103c485461c
+101101000000000d
+101101000000000e
+101101000000000f
+1011010000000000
+1011010000000001
+1011010000000002
+1011010000000003
+10110107985919d4
+1011010000000005
+1011010000000006
+1011010000000007
+1011010000000008
+1011010000000009
+101101000000000a
+101101000000000b
+1011010606d7985c
+101101000000000d
+101101000000000e
+101101000000000f
+1011010000000000
+1011010000000001
+1011010000000002
+1011010000000003
+10110107985919d4
+1011010000000005
+1011010000000006
+1011010000000007
+1011010000000008
+1011010000000009
+101101000000000a
+101101000000000b
+1011010606d7985c
+101101000000000d
+101101000000000e
+101101000000000f
 f000000000000000
diff --git a/tests/cases/registers.gain.hex b/tests/cases/registers.gain.hex
index 5bd1b5e..feba9ab 100644
--- a/tests/cases/registers.gain.hex
+++ b/tests/cases/registers.gain.hex
@@ -4,4 +4,75 @@
 100000441c0000444000000008003f8a
 10000045ac000045d00000000c603f8a
 100000506e0000506e0000000b803600
+100000639b000063bf0000000b803605
+1000006463000064870000000f003605
+10000066bb000066df0000000f003614
+100000684b0000686f0000000f000a14
+10000069db000069ff0000000f168a14
+1000006b6b00006b8f0000000b568a14
+1000006dc300006de70000000b568a1e
+1000006f5300006f770000000b568f1e
+10000070e3000071070000000b478f1e
+1000007593000075b70000000b540f1e
+1000007653000076530000000b53cf1e
+1000007654000076540000000b538f1e
+1000007655000076550000000b534f1e
+1000007656000076560000000b530f1e
+1000007657000076570000000b52cf1e
+1000007658000076580000000b528f1e
+1000007659000076590000000b524f1e
+100000765a0000765a0000000b520f1e
+100000765b0000765b0000000b51cf1e
+100000765c0000765c0000000b518f1e
+100000765d0000765d0000000b514f1e
+100000765e0000765e0000000b510f1e
+100000765f0000765f0000000b50cf1e
+1000007660000076600000000b508f1e
+1000007661000076610000000b504f1e
+1000007662000076620000000b500f1e
+1000007663000076630000000b4fcf1e
+1000007664000076640000000b4f8f1e
+1000007665000076650000000b4f4f1e
+1000007666000076660000000b4f0f1e
+1000007667000076670000000b4ecf1e
+1000007668000076680000000b4e8f1e
+1000007669000076690000000b4e4f1e
+100000766a0000766a0000000b4e0f1e
+100000766b0000766b0000000b4dcf1e
+100000766c0000766c0000000b4d8f1e
+100000766d0000766d0000000b4d4f1e
+100000766e0000766e0000000b4d0f1e
+100000766f0000766f0000000b4ccf1e
+1000007670000076700000000b4c8f1e
+1000007671000076710000000b4c4f1e
+1000007672000076720000000b4c0f1e
+1000007673000076730000000b4bcf1e
+1000007674000076740000000b4b8f1e
+1000007675000076750000000b4b4f1e
+1000007676000076760000000b4b0f1e
+1000007677000076770000000b4acf1e
+1000007678000076780000000b4a8f1e
+1000007679000076790000000b4a4f1e
+100000767a0000767a0000000b4a0f1e
+100000767b0000767b0000000b49cf1e
+100000767c0000767c0000000b498f1e
+100000767d0000767d0000000b494f1e
+100000767e0000767e0000000b490f1e
+100000767f0000767f0000000b48cf1e
+1000007680000076800000000b488f1e
+1000007681000076810000000b484f1e
+1000007682000076820000000b480f1e
+1000007683000076830000000b47cf1e
+1000007684000076840000000b478f1e
+1000007685000076850000000b474f1e
+1000007686000076860000000b470f1e
+1000007687000076870000000b46cf1e
+10000078b3000078d70000000b46cf5a
+100000797b0000799f0000000b46ed5a
+1000007a4300007a670000000b56ad5a
+1000007bb200007bb200000009d3a74e
+1000007db300007db30000000850a142
+1000007f6500007f890000000850ad42
+100000830d0000830d0000000a936d41
+1000008766000087660000000a71ad2e
 f0000000000000000000000000000000
diff --git a/tests/cases/registers.stim.hex b/tests/cases/registers.stim.hex
index 6e6dcb4..037a5df 100644
--- a/tests/cases/registers.stim.hex
+++ b/tests/cases/registers.stim.hex
@@ -621,4 +621,649 @@
 04100000000000000000000300000000
 020000000000000000000000000000c8
 0510ffffffff00000000000200000000
+020000000000000000000000000000c8
+04100000000000000000000900000005
+020000000000000000000000000000c8
+04100000000000000000000900000378
+020000000000000000000000000000c8
+04100000000000000000000700fc5a14
+020000000000000000000000000000c8
+0510ffffffff78006c05000900000000
+020000000000000000000000000000c8
+04100000000000000000000900000005
+020000000000000000000000000000c8
+0510ffffffff78006c14000900000000
+020000000000000000000000000000c8
+04100000000000000000000900000114
+020000000000000000000000000000c8
+0510ffffffff78001414000900000000
+020000000000000000000000000000c8
+0410000000000000000000090000025a
+020000000000000000000000000000c8
+0510ffffffff785a1414000900000000
+020000000000000000000000000000c8
+04100000000000000000000900000378
+020000000000000000000000000000c8
+0510ffffffff5a5a1414000900000000
+020000000000000000000000000000c8
+04100000000000000000000700fc1e64
+020000000000000000000000000000c8
+04100000000000000000000900000040
+020000000000000000000000000000c8
+0510ffffffff5a5a141e000900000000
+020000000000000000000000000000c8
+0410000000000000000000090000010a
+020000000000000000000000000000c8
+0510ffffffff5a5a1e1e000900000000
+020000000000000000000000000000c8
+0410000000000000000000090000027f
+020000000000000000000000000000c8
+0510ffffffff5a1e1e1e000900000000
+020000000000000000000000000000c8
+04100000000000000000000700fc5a28
+020000000000000000000000000000c8
+0510ffffffff5a1e1e1e000900000000
+020000000000000000000000000000c8
+04100000000000000000000700fc5a14
+020000000000000000000000000000c8
+04100000000000000000000500000001
+020000000000000000000000000000c8
+04100000000000000000000900000250
+020000000000000000000000000000c8
+04100000000000000000000900000264
+02000000000000000000000000000019
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+01000004000000000000000000000000
+0200000000000000000000000000007a
+0510ffffffff5a1b1e1e000900000000
+020000000000000000000000000000c8
+0410000000000000000000050200000c
+020000000000000000000000000000c8
+0410000000000000000000090000005a
+020000000000000000000000000000c8
+0410000000000000000000090000015a
+020000000000000000000000000000c8
+0410000000000000000000090000025a
+020000000000000000000000000000c8
+0410000000000000000000090000035a
+020000000000000000000000000000c8
+0100000f000000000000000000000000
+0101ff0f000000000000000000000000
+0100000f000000000000000000000000
+0510ffffffff42424242000900000000
+020000000000000000000000000000c8
+041000000000000000000001000000fd
+020000000000000000000000000000c8
+04100000000000000000000900000164
+020000000000000000000000000000c8
+0100000004002306bf8e017017060f71
+01000000ffb00a020fa4fe0fa4fdcfe6
+01000000fd3fe6fc202efd6fe5f830ab
+01000000ffdfcdfd504d01d05001303d
+0100000001f00800b011035023089f52
+0100000001304e02efd3fe6fc9ffcfa8
+01000000ffdffe02cfa8fbdfd9f7e09e
+01000000fe5fa3fd600a010015ff1065
+01000000febfeafa708703c021069f90
+0100000002605a01f01cffb00f021fa2
+0100000002c01e078f53fd1fe9fc1030
+01000000fe0fafff2fc1ffcfcffd304e
+01000000fc6fdaf740b101a00c007010
+0100000001c03b00205601004d02efd0
+0100000004502b081f64ffe00602bfaa
+01000000feffea016f9bfe6fa3fd7008
+01000000fc2fddf99070fe9febfa408b
+01000200007ff3fe305d02105c02001b
+0100030003001803dfd002d02207ef58
+0100030000803102cfb4fe6fb0feefbf
+01000200fe5ff5ff4fecfc6fd9f7a0b1
+01000000feefb3fd203001903b001054
+01000200002ffcfd805403f027081f64
+0100020001b05e02bff8feffe9016f9d
+01000400018012058f71fc4fddf9a073
+01000100fdffa4fdffe7007ff0fe305d
+01000100fd6fe3f860ab02f01a03ffca
+0100040002204d01303c00a03202dfb2
+01000200038026089f50fe4ff6ff5ff0
+01000000fe8fc9003fabfeffb2fd002e
+01000400fc0fd9f7f0a0005ff6fd8057
+01000100010016fee05d01b05c02dff9
+0100030003d021067f8c015012058f76
+01000000ffa00b01ffa1fdcfa2fdffe6
+01000200fd0fe5fc1034fd2fe4f850a7
+01000300ffafd1fd404d02405600f03f
+0100010001a00b00b00f03b02a087f4a
+0100040001404c02dfd2fe7fcbffefa7
+01000000ffc00602ffabfc0fdbf7e09d
+01000300fe5fa5fd8009013016feb063
+01000200febfeafaa08e03d021067f8b
+0100010001f059022019ffd00e021f9e
+0100030002f020079f53fd0fe9fc3032
+01000300fe5fb3ff0fc5ff5fcdfd704c
+01000000fc7fd6f770b202000800d012
+0100030001a03500105401004c02ffd1
+0100030004502607ff62ffc00302ffa9
+01000000feefe700ff9dfe5fa3fd9004
+01000400fc6fdff94075feafeefaa087
+01000000006feffe206001f05c02101f
+0100030003201803ffcf02a023079f52
+0100020000803402bfb4fe5faeff1fc4
+01000200fe6ff5ff9feffc4fdbf770b1
+01000200feffb2fd402f01b038000058
+01000300005ffdfd2057043024084f63
+0100000001d05d029ff8ff0fe8013f9f
+0100030001601505af75fc2fdff99075
+01000100fe2fa2fe0fe0004fedfe305b
+01000300fd6fe0f860aa03201703efce
+0100020001e05201304000a03102afb6
+0100020003a026088f50fe7ff5ff6fed
+01000300fe5fc7003fa9fedfb3fd202d
+01000000fbffd7f7e09d003ffafd3055
+0100040001101bfee06201d05c02aff7
+0100000003f02306bf90016015054f73
+01000300ff7011022f9dfe2fa6fddfe0
+01000200fcefeafc1035fd6fdef870b1
+01000200ff9fcefd304c02305201103d
+0100030001a00800b01203802508af4d
+0100000001304a02dfd2fe6fccffefaa
+01000200ffc00202afa9fc0fd9f7d09c
+01000400fe7fa7fd500b011018ff2063
+01000200feafecfa808c03f021067f91
+0100000001f05d021019ff8011021f9f
+0100040002c01f07df54fd1fe8fc6031
+01000200fe0fadff0fc1ffefcdfd804a
+01000100fc3fd9f790b101b00d00a011
+0100020001d03900105a01404b02efd4
+0100010004202a082f65ffd00402cfaa
+01000300fedfe7013f9efe6fa7fd7008
+01000200fc5fdff95074fe9fedfa8088
+01000200003ff7fe105f01e05d01f01e
+0100030003301a040fcb02a02007bf57
+0100010000703002efb8fdefaffebfc3
+01000200fe5ff5ff3ff0fc6fd9f750b3
+01000200fecfb0fcf030018038002058
+01000200003ffcfd4057042026080f5f
+0100020001905a02bff7fecfe4014f9f
+01000300017010059f74fc3fdff95071
+01000200fdffa2fdefe5006ff3fde05e
+01000200fd6fe1f880a703101a03cfcd
+0100000002005001103f00a02f029fb4
+01000200037026088f4dfe8ff8ff8fee
+01000400fe2fca001fabff0fb1fd3031
+01000100fbffdbf8009dfffffafd2057
+01000200015019ff106101a05c029ff5
+01000200036023069f8f017017058f74
+01000200ffa010022fa2fe0fa3fe0fe3
+01000300fd0fe3fc0033fd3fdef870a8
+01000200ffafcafd904a01c05200f03e
+0100010001a00700c01003b02908cf51
+01000300012049030fd2fe5fccffffab
+01000000ffd00202bfa6fbcfd8f7e09d
+01000200fe5fa5fd9008012017ff1063
+01000200fe8feafa608903c023069f91
+0100020002106001f01bff700e01ffa3
+0100040002c02107af55fd2fe7fc5033
+01000200fe3fb1ff1fc2ffafd3fd704c
+01000100fc4fd7f760b101c00e008015
+0100030001803800005a01304d030fd2
+0100000003d026084f5efff001029fae
+01000400fedfec013f9efe6fa4fd500e
+01000100fbffdbf95073fecfebfa408c
+01000300006ff1fdd05e01d05e02301f
+0100010002f01b040fcc02b01d07af59
+0100020000803102efb7fe1fb0ff2fc3
+01000200fe4ff4ff6feafc7fdef780b3
+01000200fedfb2fcf03201903a001056
+01000100002ffdfd405804102807ef64
+0100030001905e02bff4feefee011f9f
+01000200015012056f78fc1fddf9c06d
+01000100fdefa2fe0fe3005ff5fde05d
+01000300fd2fe2f840ac03001903cfce
+01000300021051014041005031028fb4
+0100020003a02608bf4afe3ff4ff6fe9
+01000000fe6fc7003fabfedfb5fd402c
+01000300fc0fd6f7c09c006ffdfd4054
+01000100013013ff106001a05902cff6
+0100040003d020066f91017012059f75
+01000100ffb012020fa0fe1fa1fdffe2
+01000200fcffe4fc3034fd5fdef860ac
+01000100ffcfcefd404d02205101003e
+0100030001b00600901103a02808cf4c
+0100030001004f031fd3fe4fc5001fab
+01000200ffd00802cfacfbefdaf7d09d
+01000000fe9fa2fda007010016fec065
+01000200feafecfa908d03a024067f93
+0100030001e05d02101cffb010022fa2
+0100030002e02007cf53fd1fe4fc2035
+01000000fe3faffecfc1ffafd1fd704b
+01000400fc8fdcf750b101a00c00a012
+0100000001c03800305901504d031fd0
+01000200043026083f61ffd00602bfac
+01000300feefe8013f9cfe6fa2fd5008
+01000200fc1fddf99072fe8febfaa08b
+01000100007feefe105c01d06101f01c
+0100040003101b03dfc702a02107bf54
+0100010000403502ffb6fdffb1feffc1
+01000200fe4ff5ff9febfcafd8f770b2
+01000300feefb8fce02d01d039001057
+01000200004ffbfd3053041028082f61
+0100010001a05802aff8ff1fe8015f9d
+01000300017016057f77fc3fdbf99072
+01000200fdcfa4fe0fe3006ff0fe405c
+01000200fd4fe2f850a902d01603ffcd
+0100010002104e01304000302e02bfb6
+0100030003c028087f50fe1ff5ff5fef
+01000100fe4fc8ffbfa7feffb5fd202d
+01000100fc2fd8f7d09d006ffafd4056
+01000300012013fed06501d05b028ff4
+0100020003b020067f9101601505af75
+01000200ff9011020fa5fdefa2fdffdf
+01000200fd0feafc1033fd4fe4f870b0
+01000200ff8fd1fd604c01e052012040
+0100020001c00a008011039023088f50
+0100030000f04e035fcffe7fc9ffffa9
+01000100ffa00402efadfc2fd9f8109b
+01000100fe5fa3fd600c01201afee061
+01000200febfeafa708a03b021068f8f
+0100030002105d023019ffd00d020f9e
+0100010003001f07ef50fccfebfbf034
+01000400fdffacfedfc0ffafcefd704b
+01000200fc7fd9f790af01b00d00a013
+0100000001803500205501104a030fd7
+0100040004502a082f63ffd005028fab
+01000200ff1feb010f9efe1fa5fd8007
+01000000fc2fdbf97071feafeefa708b
+01000200005feffdf05c02005d02201d
+0100040003201b03ffce02d01b07af53
+0100020000502f029fb3fe0fb2ff0fc3
+01000200fe0ff2ff5feefcbfd9f760b1
+01000100feafb6fd303501d035fff058
+01000200003ff9fd605604102307ff61
+0100010001905f028ff4fedfe7013f9e
+01000200014013059f71fc3fdef99073
+01000300fdefa2fdffe3005ff3fe005b
+01000200fd3fe1f840aa02f01a038fcb
+0100020001e052012042005031029fb6
+0100010003b02308bf49fe4ff4ff5fed
+01000200fe7fc6ffcfa8fedfb5fd202c
+01000300fc1fd8f7b09d004ffcfd8055
+01000200013014fee05e01c05b02dff7
+01000100039022069f90019014058f75
+01000400ff8011020fa3fe0fa4fdffe1
+01000200fd0febfc4035fd6fe2f870ab
+01000200ffefd2fd304e02404e011040
+0100000001d00c00b013037027085f4e
+0100040001104e02efd2fe8fc7001fa6
+01000200ffa00502afabfbefdef7f09f
+01000200fe5fa8fd500900f018fea062
+01000200febfecfa608b039024066f91
+0100020001c05d01e01affb00c020f9c
+0100010002b01c079f52fcdfe7fc1032
+01000300fe3fafff2fc1ff7fcefd404c
+01000000fc7fd8f750af01b00a00a014
+0100040001c03900205700f04d030fd2
+0100000003f02607ef60ffc00602afa8
+01000300fedfea00ef9cfdffa6fd600d
+01000100fc6fdef9806dfebfeffa408b
+01000200006ff0fe105f02305801d01d
+0100020002f01a03dfc802f02307cf57
+0100030000202e02afb2fe1fafff2fc4
+01000200fe3ff7ff4feffc6fdcf750b3
+01000200fecfb6fd402b01a039003058
+01000300009ffcfd5053042026083f61
+0100010001f05d02bff8feffe8013f9e
+0100030001601405df74fc1fe1f96071
+01000200fdcfa4fe1fe200aff1fdf05f
+01000200fd5fe1f830ab03201703ffcf
+0100010001f04f01003b00702e02cfb8
+0100020003a029089f50fe4ff6ff4fed
+01000200fe8fc5ffdfadff4fb2fd202b
+01000200fbffdbf7f09b003ffefd6051
+01000300011014ff306701c061027ff8
+0100020003f01f069f8b01601505cf77
+01000200ff700d022fa1fe1fa2fdcfe3
+01000100fcefebfbf031fd3fe4f850aa
+01000100ff9fcdfd404a01c04f01003f
+0100030001c00a00901203b028085f4b
+0100030001004b030fd1fe6fca000faa
+01000200000004029facfbdfd8f7c09e
+01000200fe4fa1fd800c014019fef061
+01000000fe9fecfa408c03c025066f8f
+0100030002005f01d01affc00e021fa1
+0100030002702207cf54fcffebfc3036
+01000000fdffafff0fc4ffdfd0fd704b
+01000400fc8fdaf780b201a00b00c013
+0100000001a03100205601204d02dfd6
+0100030004102a081f60ffe00402bfaa
+01000100feefeb011fa0fe4fa5fd500a
+01000200fc1fe0f97072feafecfa6088
+01000200004ff0fdf05b01d06001e01e
+01000400030019040fca02e02007bf57
+0100000000303202cfb5fe2faffedfc1
+01000200fe5ff6ffafebfc2fddf770b2
+01000400fe9fb6fd302e017035001056
+01000100003ffbfd605904402507ff64
+0100030001805e02cff8feefe8012fa1
+0100020001301105bf78fc2fdbf98071
+01000200fe2fa2fe1fe7008feffdf05d
+01000100fd2fe1f870a903201703afcb
+0100020001f05300f04000402f02bfb3
+0100010003b029084f51fe5ff6ff5ff0
+01000200feafc8005fa7fecfb6fd1030
+01000400fbefd9f7c09f005ff9fd5054
+01000100012017fec06101d05d02aff7
+02000000000000000000000000000190
+0410000000000000000000090000016e
+020000000000000000000000000000c8
+010000000b1062126ebe03e0360fbe7c
+01000000ff002a05aef7fa4efbfa6fb1
+01000000f7cfbbf52091f89fa9ea61e1
+01000000fedf77f860d505a0e502f0af
+0100000004f01e0200320a406c184e09
+010000000370d407ff7bfb6f62002f0d
+01000000ff500d075f10f4af90e931bd
+01000000fb6f00f8a019030042fce113
+01000000fc1fcaf061880ab063125ec3
+0100000005610605904fff302605cef7
+01000000079058156e1ff77fbaf53092
+01000000fa9f1dfcff53feef74f890d6
+01000000f57f94e7e1f805101c022037
+0100000004b0a0ffe0f40320d8083f7d
+010000000b6072170e40ff8011078f0f
+01000000fcdfbf032eedfb7f00f86019
+01000000f55f9dedc13efc3fc9f03189
+01000200010fdafa210905c10805d04b
+010002000890430b2f6f07b059157e1e
+0100030001108c077f2cfa2f1afcff52
+01000300fb2fe7fe7fcbf5bf96e7e1fa
+01000100fd2f2af8208504d09b0000f2
+01000300008ff2f8a0f10b507016fe44
+0100020004b107076fe8fd2fc4034eeb
+0100000003a03a0fde76f51fa1edd13e
+01000300fa1ef9fa5faf014fdafa310a
+01000300f87fa8ea61e708a0480aff71
+0100000005b0e30300b200f08b075f2b
+010002000a606b183e09fb1fe3fe2fcc
+01000200fb1f62001f0afd0f29f7d082
+01000400f48f90e951bc009ff1f880f2
+01000100034043fcf11504e104078fe4
+010002000af065123ec103d0360fae78
+01000100ff002a05eef5fa5ef9fa7faf
+01000400f78fbcf5308ff83fa6ea71e5
+01000000feff75f880d60580e50350b0
+0100040005202001e0360ab068182e08
+010000000310d8082f7ffb8f62ffff09
+01000400ff600c078f10f48f92e901bf
+01000200fb4efaf8d01e03603dfce114
+01000100fc1fcbf021870aa060127ec0
+0100010005710b05b052fee02405cef5
+0100040007d05415be1ff77fbaf5008f
+01000000fa7f1cfcef4dff2f78f880d5
+01000400f5af93e781f304f01c01e036
+0100010004c0a3fff0f40320d7083f7f
+010002000b407216de44ff400b077f0f
+01000300fccfc0033eecfb6efbf8901a
+01000100f56f9eedc141fc7fc5f03187
+01000100012fd4fa510905d10905a052
+010002000860450b3f7007905615de1c
+01000400013087078f2afa7f18fd1f50
+01000000fb3fe3fe2fccf5cf93e7e1fa
+01000300fcdf2bf7c08504d09e0010f1
+01000300009ff1f890ef0b507116fe46
+0100010004b101077fe3fcffc2031eeb
+0100020003c0350fde79f53f9fedb139
+01000300fa7efbfa6fae012fd7fa610b
+01000000f87fa9ea81e108a0420aff72
+010003000590df0310b3014089078f2b
+010001000a406d184e0afaffe1fe3fcc
+01000400fb7f61000f0dfcef2cf7e082
+01000000f4af90e931bc007ff1f8a0f4
+01000200032041fca11204c103079fe7
+010003000ab061125ec503d0370fde75
+01000200ff002a05cef9fa6ef6fa4faf
+01000100f78fbff54090f84fa8ea81e5
+01000300fecf78f880d505b0e502d0b4
+0100020004f01f01d0340a506c181e06
+010003000390d8084f7efb4f63001f0b
+01000000ff600d077f11f49f91e921b9
+01000400fb0efcf8a019035041fce114
+01000200fc5fccf011870ac060129ec3
+0100010005910305b052ff4027059ef7
+01000100078057158e1bf7cfbdf4f094
+01000400fa7f1ffcdf4ffedf74f870d6
+01000200f5cf95e7b1f404d01c01f034
+0100000004b09effc0f40360d5081f7e
+010004000b606d16fe43ff400e079f14
+01000100fd0fbd032eedfaff00f8601a
+01000300f52f9fedb13dfc4fc7f03187
+0100010000efdafa410605d10505a04e
+010001000870430b2f6f07c05a158e20
+0100020001608a077f2cfa8f1ffd1f53
+01000200fb0fdffe5fcdf58f97e831f5
+01000200fcef29f8108204b09f0020f4
+0100020000bff0f880ee0b807016ee44
+0100030004c101076fe5fcbfc0035ee9
+0100020003d0370fbe7af55f9fed9140
+01000300fa7ef9fa7fb0011fd9fa5107
+01000000f89fa6eaa1e608c0410b1f6f
+010002000570e602b0b101408907bf28
+010002000a606c182e07fb2fe4fe1fc6
+01000400fb4f62ffef0afccf29f7e084
+01000100f4bf93e931bc00dff3f890ec
+0100020003503ffca11104e106076fe9
+010001000af061124ec203f03b0fce78
+01000400ff502905cef6fa5efcfa8faf
+01000100f77fbef4f091f87fa7eaa1e4
+01000100ff1f73f860d70560e40320ad
+0100040005101d01e0340a206a180e07
+010000000310d807ff80fb5f64003f0f
+01000200ff700c078f10f48f94e8c1bc
+01000400fb5efcf8b019032040fcb112
+01000200fc4fc9f0418a0ae062129ebe
+01000200059108059053ff102705cef9
+0100000007b059158e1ef78fbef52095
+01000300fa6f1ffd2f50ff0f77f870d7
+01000200f5bf92e7f1f704e01b01a034
+0100010004c09dffc0f20330d9083f7e
+010003000b906c172e40ff4011074f10
+01000200fcffc0032eeafb2efef8801c
+01000300f50f9feda140fc0fc6f05189
+01000000010fd7fa510905a10605504f
+010004000890410aff7007e05a15ae19
+01000200014086078f2bfa8f1dfd0f4f
+01000100fb2fe5fe2fcbf5bf91e7f1f8
+01000300fcbf28f8208504f0a20000f7
+01000000009ff4f880f20b706d172e44
+0100040004d103078fe8fcffbf031eee
+010002000400370fbe77f54fa4ed713e
+01000100fa4efcfa3fad011fd9fa7108
+01000100f82fa5ea61e60830450aff72
+0100030005a0e50330ac013088079f25
+010003000a606b182e08fb3fe4fe4fcf
+01000100fb3f62000f0cfc9f2cf8007f
+01000300f49f91e901be00aff1f890ef
+01000200034042fc711204b10007bfe9
+010000000ac05f125ec303f036100e77
+01000200ff202305cef7fa8ef9fa2fb0
+01000300f76fbff52093f86fa6ea71e6
+01000300feaf78f870d60590e60300b0
+0100010004c0230210330a606c182e08
+010002000320d6080f7cfb5f66ffef0a
+01000300ff800f079f0ff49f92e921bf
+01000100fb2ef9f8a01d033040fcc112
+01000300fc4fc9f0418a0aa05e124ec0
+0100010005810605c050fef02605bef8
+0100020007c059159e1cf77fc1f53091
+01000100fa5f1cfd2f50feef79f890d6
+01000200f5cf94e7e1fb04d01d021036
+0100030004909fffb0f40350d7083f7e
+010003000b606c16fe43ffc01207ef12
+01000200fcdfc1033ee8fb9efdf89017
+01000000f55fa1edb141fc5fcbf0618a
+0100040000ffd9fa510c056104059053
+010000000880420aaf7207a05815ae1c
+0100020001108707bf2dfa6f1ffcff4f
+01000200faffe3fe1fcdf5ef94e7d1f8
+01000200fcdf28f7a08504e09bffd0f1
+01000300009ff0f860f00b906d16fe40
+0100010004b10507cfe5fcefc0033eeb
+0100030003d0380fbe78f58fa1edd13e
+01000100fa6ef6fa5faf010fd7fa410a
+01000300f83fabea81e70880410acf70
+010002000590e40310b001108b07bf2c
+010001000a8068183e0dfb1fe5fe3fca
+01000200fb2f62001f0cfcaf29f81083
+01000400f4af92e921bc00bfeef860f2
+01000100035040fca11204a104075fe2
+010003000ac060125ec103a03e0fae78
+01000000fee02905fef6faaefafa3fae
+01000300f7afbcf5408ef86fa8ea71e2
+01000300feef71f890d40570e40300b0
+0100020005102001a0310a406917ee09
+010001000320d8082f79fb6f62000f0b
+01000100ff600c07af10f4cf93e911bd
+01000400fb6efaf8401903003ffcd112
+01000200fc3fc8f0318a0ae05f124ec1
+01000000059107059051ff102a060ef4
+0100020007c05c159e18f78fbaf51092
+01000200fa2f1dfd0f51feff77f860d6
+01000200f57f95e801f805001c020035
+0100020004a09effc0f60340d807df81
+010003000b706e16fe44ff700e07af12
+01000200fcdfbf036eecfb3efff8801b
+01000100f54fa0edc142fc5fc8f04189
+01000400011fd9fa410e05a10705c053
+010001000860430b0f6d07905815ae1e
+0100030001208a076f2afa5f1ffd0f4e
+01000100fb2fe2fe1fcbf5af92e7d1f7
+01000300fcef2af7f08404c09d0040f8
+0100020000aff5f8a0f00b606f170e42
+0100000004e101077fe5fcefc102feea
+010002000400340fce77f50fa0ed913f
+01000400fa4efafa7faf012fd7fa4106
+01000000f87fa5ea71e40860490acf70
+0100030005c0e70300ae01508b076f2a
+010001000a306e186e0ffaffe1fe5fc8
+01000200fb4f63001f09fcdf26f7f082
+01000200f48f92e901bd00afeef870f0
+0100030002f043fcd11204d103075fe7
+010002000a9061123ec003c03b0fde75
+01000200ff102305def7fa6ef7fa9fb0
+01000300f76fbcf50091f84facea71df
+01000100fecf77f850d60590e50320b0
+0100020004b01e01b0340a306c185e0a
+010002000310d507ff7ffb6f65ffff0c
+01000200ff401107cf10f4df91e8f1ba
+01000300fb6efff8c01c03203ffcd110
+01000200fc5fc7f041890ab05f127ec1
+0100000005810a05a051fef027058ef8
+01000200078058159e1ff7bfbef50091
+01000200fa5f1dfd2f53feef7bf8a0d2
+01000300f5cf93e7e1f504d01c01d035
+0100020004c09c0000f20360d8080f7d
+010002000b406c16de44ff700f078f0f
+01000300fccfbc033eeffb3efff8801b
+01000100f55fa1ed613cfc1fcaf0518b
+0100030000efd8fa310b05810705c055
+0100010008c0450abf72078057155e1b
+0100020001208e078f2bfa6f1bfd0f4e
+01000300fb2fe5fe6fcbf5df92e7e1f6
+01000000fcdf2bf8107f04e0a20000f4
+0100030000aff2f890f20b206e175e45
+0100020004d0fd078fe5fcefc1032eee
+0100020003b0350f9e74f54fa1eda13e
+01000100fa8efafa6fac016fd5fa1107
+01000200f84fa9ea81e408a0400b0f6c
+010003000590e20300b0012087078f2a
+010002000a106b182e08fb1fe4fe3fcc
+01000300fb6f64001f0bfcbf2af7f083
+01000000f4af93e911bc009ff2f850f3
+01000300031040fcf11604b104075fe7
+010002000af062127ebe03c0380fbe7b
+01000300feb02905eef8fa7ef6fa2fac
+01000100f79fbcf50094f83fa6ea81e2
+01000100feef72f8a0d50580e60350b2
+0100020005101801d0340a906d182e08
+010002000350d7082f84fb4f63ffff0b
+01000200ff900f077f0df48f91e901bc
+01000300fb2efff8801903303efcd116
+01000100fc4fc8f061870ad061126ec1
+0100040005910905804ffed02b05eef8
+0100010007705b15be19f79fbbf57091
+01000300faaf1ffcff52fedf78f8a0d8
+01000000f5bf91e7b1f204e01f01d035
+0100040004e09ffff0f40350d6083f7c
+010001000b506d16fe44ff300f077f11
+01000100fd0fbf035eeafb9efdf86019
+01000200f56f9feda13ffbefc6f07186
+0100020000ffddfa110a05910805a050
+010002000880430aef6e07605b15be19
+0100040001508807af28fa6f1bfcdf52
+01000000fb4fe3fe3fcdf59f95e811f7
+01000200fcdf2cf7f08104b09d0010f4
+0100040000afeff870f30b307016ee47
+0100020004f10207afe3fcdfbc031eef
+0100020003c0350fde7df53f9eede13f
+01000100fa4ef9fa7fb100dfd8fa410b
+01000100f88fa3ea41e308c0450abf6d
+0100030005a0e30300af01508b073f2d
+010001000a506c183e0afb3fe4fe4fcd
+01000400fb1f61001f0cfcdf2af80082
+01000100f4af8fe901bb009ff1f880ed
+01000300032040fce11604f100077fe6
+02000000000000000000000000000258
+0510ffffffff53465a2e000900000000
+020000000000000000000000000000c8
+0510ffffffff00000001000200000000
 0f000000000000000000000000000258
