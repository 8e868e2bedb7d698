diff -ruN a/model/agc_model.py b/model/agc_model.py
--- a/model/agc_model.py
+++ b/model/agc_model.py
@@ -47,7 +47,7 @@
 ADDR_COEF_SHADOW = 0x040
 ADDR_COEF_ACTIVE = 0x080
 
-ID_VALUE      = 0x44414701
+ID_VALUE      = 0x44414702
 RESP_OK       = 4
 RESP_ADDRESS  = 5
 RESP_CORE     = 6
@@ -179,6 +179,7 @@
         self.expand(stimulus)
         self.beats = []
         self.gains = []
+        self.backoffs = []
         self.accesses = []
         self.windows = []
         self.figures = {"frames": 0, "dropped_frames": 0, "windows": 0, "logged": 0,
@@ -604,6 +605,7 @@
 
     def gain_control(self, edge, inputs):
         g_seen = self.g_at(edge - 2)
+        written = any(code is not None for code in inputs["write"])
         changed = False
         for chain in range(4):
             event = False
@@ -615,6 +617,7 @@
                         code = max(code - self.regs.backoff, self.regs.gmin)
                     self.holdoff_until[chain] = edge + self.regs.holdoff
                     self.figures["backoffs"] += 1
+                    self.backoffs.append((edge, chain))
                     inputs["write"][chain] = None
                     inputs["update"][chain] = None
             if inputs["write"][chain] is not None:
@@ -633,7 +636,9 @@
             if code != self.codes[chain]:
                 self.codes[chain] = code
                 changed = True
-        if changed:
+        # Every GAIN write strobes, also one that changes nothing or loses
+        # to a backoff.
+        if changed or written:
             word = 0
             for chain in range(4):
                 word |= self.codes[chain] << (7 * chain)
diff -ruN a/model/gen_vectors.py b/model/gen_vectors.py
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -598,6 +598,8 @@
 
 BURST_WRITE = 100 | 2 << 8
 HELD_WRITE  = 110 | 1 << 8
+LOST_WRITE  = 60 | 2 << 8
+SIDE_WRITE  = 30 | 0 << 8
 
 
 def burst_span():
@@ -700,6 +702,17 @@
         b.sample([0] * 4, [0] * 4, ovl=0x4)
     b.quiet_read(am.ADDR_GAIN)
 
+    # writes that move no code, in bursts that hold chain 2 at gmin: one
+    # that loses to chain 2's backoff, and one of chain 0's held code
+    b.quiet_write(am.ADDR_GAIN, 20 | 2 << 8)
+    for data in (LOST_WRITE, SIDE_WRITE):
+        b.settle()
+        b.write(am.ADDR_GAIN, data)
+        b.idle(first)
+        for _ in range(count):
+            b.sample([0] * 4, [0] * 4, ovl=0x4)
+        b.quiet_read(am.ADDR_GAIN)
+
     # hold-off of every chain to its last edge
     b.quiet_write(am.ADDR_CLIP, 12 | 512 << 16)
     for chain in range(4):
@@ -755,6 +768,29 @@
                             % changed)
 
 
+def gain_strobe_checks(model, results):
+    """Both burst writes meet a backoff of chain 2 and move no code, and
+    every chain takes a write of its held code, each with its strobe."""
+    gain_limit_checks(model, results)
+    held = set()
+    for access in model.accesses:
+        if access["command"][:2] != ("write", am.ADDR_GAIN) or access["response"] != am.RESP_OK:
+            continue
+        edge = access["arrival"]
+        data = access["command"][2]
+        words = [word for at, word in model.gains if at <= edge]
+        if not words or model.gains[len(words) - 1][0] != edge:
+            raise EnsembleError("registers: GAIN write %03x at edge %d has no strobe" % (data, edge))
+        if len(words) > 1 and words[-1] == words[-2]:
+            held.add((data >> 8) & 3)
+        if data in (LOST_WRITE, SIDE_WRITE):
+            if (edge, 2) not in model.backoffs or len(words) < 2 or words[-1] != words[-2]:
+                raise EnsembleError("registers: GAIN write %03x at edge %d meets no backoff of chain 2 "
+                                    "or moves a code" % (data, edge))
+    if held != {0, 1, 2, 3}:
+        raise EnsembleError("registers: writes of the held code on chains %s only" % sorted(held))
+
+
 def modified_bank(scale, indices):
     bank = list(am.arith.default_half(am.TAPS))
     for index in indices:
@@ -1241,7 +1277,7 @@
     ("clip",         run_clip,         False, None),
     ("core_reset",   run_core_reset,   False, None),
     ("ring_reset",   run_ring_reset,   False, None),
-    ("registers",    run_registers,    False, gain_limit_checks),
+    ("registers",    run_registers,    False, gain_strobe_checks),
     ("coef",         run_coef,         True,  None),
     ("backpressure", run_backpressure, False, None),
     ("overrun",      run_overrun,      False, None),
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -13,7 +13,7 @@
 
 import arith
 import tables
-from agc_model import ADDR_GAIN, ADDR_LIMIT, RESP_OK, TAPS, Model, Stimulus
+from agc_model import ADDR_CLIP, ADDR_GAIN, ADDR_LIMIT, RESP_OK, TAPS, Model, Stimulus, Timing
 
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
 import gen_tables  # noqa: E402
@@ -244,6 +244,7 @@
     for step, (chain, code) in zip((1, 2, 3, 4, 6, 7), ((0, 20), (1, 20), (2, 90), (3, 90), (0, 30), (3, 30))):
         codes[chain] = code
         expected.append((100 * step + arrival, sum(c << (7 * n) for n, c in enumerate(codes))))
+    expected.append((model.accesses[-1]["arrival"], expected[-1][1]))
     check(model.gains == expected, "limited GAIN writes: %s" % model.gains)
 
     # the LIMIT write moves nothing, and a read returns the limited codes
@@ -257,9 +258,33 @@
           "write of the held code: response %d, event frame %d" % (last["response"], model.event_frame[2]))
 
 
+def test_gain_strobe():
+    stim = Stimulus()
+    stim.write(ADDR_LIMIT, 64 | 127 << 8 | 252 << 16)
+    stim.idle(100)
+    stim.write(ADDR_CLIP, 1 | 0 << 16)
+    stim.idle(100)
+    stim.write(ADDR_GAIN, 64 | 1 << 8)
+    stim.idle(100)
+    stim.write(ADDR_GAIN, 100 | 2 << 8)
+    arrival = Timing().arrival
+    stim.idle(arrival - 3 - 4)
+    for _ in range(8):
+        stim.sample([0] * 4, [0] * 4, ovl=0x4)
+    stim.end(200)
+    model = run(stim)
+
+    # the held code on chain 1, then a write to chain 2 that loses to its
+    # backoff at gmin: a strobe each, and no code moves
+    reset_word = sum(64 << (7 * n) for n in range(4))
+    check(model.gains == [(200 + arrival, reset_word), (300 + arrival, reset_word)],
+          "strobes of GAIN writes that move no code: %s" % model.gains)
+    check((300 + arrival, 2) in model.backoffs, "backoff in the edge of the write: %s" % model.backoffs)
+
+
 def main():
     for test in (test_narrowing, test_tables, test_fft, test_bank, test_log2, test_tracker_and_clip,
-                 test_overrun, test_slots, test_gain_write_limit):
+                 test_overrun, test_slots, test_gain_write_limit, test_gain_strobe):
         before = len(FAILURES)
         test()
         print("%-24s %s" % (test.__name__, "pass" if len(FAILURES) == before else "FAIL"))
