diff -ruN a/model/agc_model.py b/model/agc_model.py
--- a/model/agc_model.py
+++ b/model/agc_model.py
@@ -25,6 +25,7 @@
 P_SAMPLE           = 10     # tracker state taken this many edges before U
 RING_ARRIVAL       = 54     # stimulus edge to core access edge of a ring request
 RESET_RELEASE      = 2      # extra edges in reset after rst_core_n rises
+POWER_UP           = 24     # edges from core edge 1 after power-up to stimulus edge 0
 STREAM_LATENCY     = 5      # window queued to its first beat in the output register
 
 # ----------------------------------------------------------------------
@@ -47,7 +48,7 @@
 ADDR_COEF_SHADOW = 0x040
 ADDR_COEF_ACTIVE = 0x080
 
-ID_VALUE      = 0x44414702
+ID_VALUE      = 0x44414703
 RESP_OK       = 4
 RESP_ADDRESS  = 5
 RESP_CORE     = 6
@@ -71,6 +72,7 @@
         self.p_sample = P_SAMPLE
         self.arrival = RING_ARRIVAL
         self.reset_release = RESET_RELEASE
+        self.power_up = POWER_UP
         self.stream = STREAM_LATENCY
         self.ready_seed = 1
         for name, value in overrides.items():
@@ -189,6 +191,7 @@
         self.log_ram = {}
         self.codes = [GAIN_RESET] * 4
         self.in_reset = False
+        self.reset_strobe = False
         self.g_history = {}
         self.p_history = {}
         self.reset_core()
@@ -304,6 +307,9 @@
     # ------------------------------------------------------------------
 
     def run(self):
+        # The power-up reset ends before the stimulus starts, and its strobe
+        # falls at a negative edge.
+        self.gains.append((self.timing.reset_release - self.timing.power_up, self.gain_word()))
         ready_mode = 0
         for edge in range(self.end_edge + 1):
             if edge in self.ready_changes:
@@ -317,6 +323,7 @@
                 if not self.in_reset:
                     self.in_reset = True
                 self.reset_core()
+                self.reset_strobe = True
                 self.g_history[edge] = 0
                 self.p_history[edge] = [0, 0, 0, 0]
                 for request in self.requests.get(edge, []):
@@ -637,12 +644,13 @@
                 self.codes[chain] = code
                 changed = True
         # Every GAIN write strobes, also one that changes nothing or loses
-        # to a backoff.
-        if changed or written:
-            word = 0
-            for chain in range(4):
-                word |= self.codes[chain] << (7 * chain)
-            self.gains.append((edge, word))
+        # to a backoff, and so does the first edge out of a core reset.
+        if changed or written or self.reset_strobe:
+            self.gains.append((edge, self.gain_word()))
+        self.reset_strobe = False
+
+    def gain_word(self):
+        return sum(self.codes[chain] << (7 * chain) for chain in range(4))
 
     # ------------------------------------------------------------------
     # Status stream
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -425,21 +425,32 @@
         handle.write("%016x\n" % (0xF << 60))
     assert beats < MAX_BEATS
 
+    # Edges are 32-bit two's complement, since the power-up strobe comes
+    # before stimulus edge 0.
     assert len(gains) < MAX_GAINS
     with open(os.path.join(CASES, name + ".gain.hex"), "w") as handle:
         header(handle, name, "gain")
         for earliest, latest, word in gains:
-            handle.write("%032x\n" % (1 << 124 | earliest << 88 | latest << 56 | word))
+            handle.write("%032x\n" % (1 << 124 | (earliest & 0xFFFFFFFF) << 88 | (latest & 0xFFFFFFFF) << 56 | word))
         handle.write("%032x\n" % (0xF << 124))
 
 
 def quiet_resets(name, models):
-    """No gain change and no accepted beat in a core reset or 8 edges after it."""
+    """No accepted beat in a core reset or 8 edges after it, and no gain
+    change there but the strobe of the reset codes at the first edge out of
+    it. The power-up reset's strobe comes first."""
+    reset_word = sum(am.GAIN_RESET << (7 * chain) for chain in range(4))
     for model in models:
+        power_up = (model.timing.reset_release - model.timing.power_up, reset_word)
+        if model.gains[:1] != [power_up]:
+            raise EnsembleError("%s: the first gain change is %s, not the power-up strobe %s"
+                                % (name, model.gains[:1], power_up))
         for start, last in model.core_resets:
             near = range(start, last + 9)
-            if any(edge in near for edge, _ in model.gains):
-                raise EnsembleError("%s: gain change near the core reset at edge %d" % (name, start))
+            changes = [(edge, word) for edge, word in model.gains if edge in near]
+            if changes != [(last + 1, reset_word)]:
+                raise EnsembleError("%s: gain changes %s near the core reset at edge %d, only the strobe "
+                                    "at edge %d expected" % (name, changes, start, last + 1))
             if any(beat[0] in near for beat in model.beats):
                 raise EnsembleError("%s: beat accepted near the core reset at edge %d" % (name, start))
 
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -13,13 +13,16 @@
 
 import arith
 import tables
-from agc_model import ADDR_CLIP, ADDR_GAIN, ADDR_LIMIT, RESP_OK, TAPS, Model, Stimulus, Timing
+from agc_model import (ADDR_CLIP, ADDR_GAIN, ADDR_ID, ADDR_LIMIT, GAIN_RESET, ID_VALUE, RESP_OK, TAPS, Model,
+                       Stimulus, Timing)
 
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
 import gen_tables  # noqa: E402
 
 FAILURES = []
 
+RESET_WORD = sum(GAIN_RESET << (7 * chain) for chain in range(4))
+
 
 def check(condition, message):
     if not condition:
@@ -175,6 +178,11 @@
     return Model(stimulus).run()
 
 
+def power_up_strobe():
+    timing = Timing()
+    return (timing.reset_release - timing.power_up, RESET_WORD)
+
+
 def test_tracker_and_clip():
     stim = Stimulus()
     stim.idle(10)
@@ -192,9 +200,9 @@
     check(model.p_history[13] == [625, 0, 0, 0] and model.p_history[18] == [1211, 0, 0, 0],
           "tracker update: %s %s" % (model.p_history[13], model.p_history[18]))
     check(model.p_history[29] == [1136, 0xFFFFFF, 0, 0], "clip forces full scale")
-    check(model.gains[0] == (29, 64 | 52 << 7 | 64 << 14 | 64 << 21), "backoff at n + 3: %s" % model.gains[:1])
-    check(model.gains[1] == (33, 52 | 52 << 7 | 64 << 14 | 64 << 21), "threshold clip")
-    check(len(model.gains) == 2, "no backoff during the hold-off")
+    check(model.gains[1] == (29, 64 | 52 << 7 | 64 << 14 | 64 << 21), "backoff at n + 3: %s" % model.gains[1:2])
+    check(model.gains[2] == (33, 52 | 52 << 7 | 64 << 14 | 64 << 21), "threshold clip")
+    check(len(model.gains) == 3, "no backoff during the hold-off")
 
 
 def test_overrun():
@@ -240,7 +248,7 @@
 
     # below gmin, at gmin, at gmax, above gmax, then gmax over gmin
     codes = [64, 64, 64, 64]
-    expected = []
+    expected = [power_up_strobe()]
     for step, (chain, code) in zip((1, 2, 3, 4, 6, 7), ((0, 20), (1, 20), (2, 90), (3, 90), (0, 30), (3, 30))):
         codes[chain] = code
         expected.append((100 * step + arrival, sum(c << (7 * n) for n, c in enumerate(codes))))
@@ -276,15 +284,47 @@
 
     # the held code on chain 1, then a write to chain 2 that loses to its
     # backoff at gmin: a strobe each, and no code moves
-    reset_word = sum(64 << (7 * n) for n in range(4))
-    check(model.gains == [(200 + arrival, reset_word), (300 + arrival, reset_word)],
+    check(model.gains == [power_up_strobe(), (200 + arrival, RESET_WORD), (300 + arrival, RESET_WORD)],
           "strobes of GAIN writes that move no code: %s" % model.gains)
     check((300 + arrival, 2) in model.backoffs, "backoff in the edge of the write: %s" % model.backoffs)
 
 
+def test_reset_strobe():
+    stim = Stimulus()
+    codes = (20, 30, 90, 100)
+    for chain, code in enumerate(codes):
+        stim.write(ADDR_GAIN, code | chain << 8)
+        stim.idle(100)
+    stim.read(ADDR_ID)
+    stim.idle(100)
+    timing = Timing()
+    stim.core_reset(20)
+    stim.idle(20 + timing.reset_release)
+    stim.sample([0] * 4, [0] * 4, ovl=0xF)
+    stim.idle(100)
+    stim.core_reset(8)
+    stim.end(100)
+    model = run(stim)
+
+    # the power-up strobe, a strobe per write, then the reset codes at the
+    # first edge out of each reset, before the backoff of the sample taken
+    # there
+    written = sum(code << (7 * chain) for chain, code in enumerate(codes))
+    expected = [power_up_strobe()]
+    for chain in range(4):
+        word = sum((codes[n] if n <= chain else GAIN_RESET) << (7 * n) for n in range(4))
+        expected.append((100 * chain + timing.arrival, word))
+    first_out = 500 + 20 + timing.reset_release
+    second_out = first_out + 101 + 8 + timing.reset_release
+    expected += [(first_out, RESET_WORD), (first_out + 3, sum(52 << (7 * n) for n in range(4))),
+                 (second_out, RESET_WORD)]
+    check(expected[4][1] == written and model.gains == expected, "strobes after core resets: %s" % model.gains)
+    check(model.accesses[4]["data"] == ID_VALUE == 0x44414703, "ID read: %08x" % model.accesses[4]["data"])
+
+
 def main():
     for test in (test_narrowing, test_tables, test_fft, test_bank, test_log2, test_tracker_and_clip,
-                 test_overrun, test_slots, test_gain_write_limit, test_gain_strobe):
+                 test_overrun, test_slots, test_gain_write_limit, test_gain_strobe, test_reset_strobe):
         before = len(FAILURES)
         test()
         print("%-24s %s" % (test.__name__, "pass" if len(FAILURES) == before else "FAIL"))
