diff --git a/model/agc_model.py b/model/agc_model.py
index 70a21e7..966e8a6 100644
--- a/model/agc_model.py
+++ b/model/agc_model.py
@@ -710,7 +710,7 @@ class Model:
         elif address == ADDR_MASK:
             regs.mask = data & 0xFFFF
         elif address == ADDR_GAIN:
-            gain_inputs["write"][(data >> 8) & 3] = data & 0x7F
+            gain_inputs["write"][(data >> 8) & 3] = min(max(data & 0x7F, regs.gmin), regs.gmax)
         elif address == ADDR_LOG_ADDR:
             regs.log_addr = data & 0xFF
         elif ADDR_COEF_SHADOW <= address < ADDR_COEF_SHADOW + 8 * taps:
diff --git a/model/gen_vectors.py b/model/gen_vectors.py
index 03b3409..5a65d7a 100644
--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -560,7 +560,19 @@ def run_ring_reset():
     return b.stim
 
 
-def run_registers():
+BURST_WRITE = 100 | 2 << 8
+HELD_WRITE  = 110 | 1 << 8
+
+
+def burst_span():
+    """Idle edges before the clip burst and its length, so that its backoffs
+    cover every edge at which a variant delivers the write, with 8 to spare."""
+    arrivals = [timing.arrival for timing in variants()]
+    first = min(arrivals) - 3 - 8
+    return first, max(arrivals) - min(arrivals) + 17
+
+
+def run_registers(held_write=True):
     b = Builder(seed=15)
     b.ready(1)
     for address in (am.ADDR_ID, am.ADDR_CTRL, am.ADDR_STATUS, am.ADDR_COMMIT, am.ADDR_TRACK,
@@ -620,10 +632,93 @@ def run_registers():
     b.quiet_read(am.ADDR_COMMIT)
     b.quiet_write(am.ADDR_COMMIT, 0)
     b.quiet_read(am.ADDR_STATUS)
+
+    # GAIN writes under LIMIT, which moves no code itself
+    b.quiet_write(am.ADDR_GAIN, 5 | 0 << 8)
+    b.quiet_write(am.ADDR_GAIN, 120 | 3 << 8)
+    b.quiet_write(am.ADDR_LIMIT, limit_word(20, 90, 252))
+    b.quiet_read(am.ADDR_GAIN)
+    for chain, code in ((0, 5), (1, 20), (2, 90), (3, 120)):
+        b.quiet_write(am.ADDR_GAIN, code | chain << 8)
+        b.quiet_read(am.ADDR_GAIN)
+
+    # gmax wins over a larger gmin
+    b.quiet_write(am.ADDR_LIMIT, limit_word(100, 30, 252))
+    for chain, code in ((0, 64), (1, 10), (2, 127)):
+        b.quiet_write(am.ADDR_GAIN, code | chain << 8)
+        b.quiet_read(am.ADDR_GAIN)
+    b.quiet_write(am.ADDR_LIMIT, limit_word(40, 90, 252))
+    b.quiet_read(am.ADDR_GAIN)
+
+    # write and backoff of chain 2 in one edge
+    # With no hold-off chain 2 backs off at every edge of the burst, so the
+    # write meets a backoff whatever the ring's latency.
+    b.quiet_write(am.ADDR_LIMIT, limit_word(20, 90, 252))
+    b.quiet_write(am.ADDR_CLIP, 1 | 0 << 16)
+    b.quiet_write(am.ADDR_GAIN, 80 | 2 << 8)
+    b.settle()
+    b.write(am.ADDR_GAIN, BURST_WRITE)
+    first, count = burst_span()
+    b.idle(first)
+    for _ in range(count):
+        b.sample([0] * 4, [0] * 4, ovl=0x4)
+    b.quiet_read(am.ADDR_GAIN)
+
+    # hold-off of every chain to its last edge
+    b.quiet_write(am.ADDR_CLIP, 12 | 512 << 16)
+    for chain in range(4):
+        b.quiet_write(am.ADDR_GAIN, 90 | chain << 8)
+    b.settle()
+    b.sample([0] * 4, [0] * 4, ovl=0xF)
+    b.sample([0] * 4, [0] * 4, ovl=0xF, gap=511)
+    b.sample([0] * 4, [0] * 4, ovl=0xF)
+    b.quiet_read(am.ADDR_GAIN)
+
+    # write of the held code before a 9 dB step on chain 1
+    b.quiet_write(am.ADDR_CTRL, 0xFD)
+    b.quiet_write(am.ADDR_GAIN, 100 | 1 << 8)
+    b.settle()
+    b.stream(Signal(spectra({4: -24, 12: -30}, 510), noise=2.0, seed=24), 16 * 4 * 4)
+    b.idle(400)
+    # a read in its place gives the run without the event
+    if held_write:
+        b.quiet_write(am.ADDR_GAIN, HELD_WRITE)
+    else:
+        b.quiet_read(am.ADDR_GAIN)
+    b.settle()
+    b.stream(Signal(spectra({4: -15, 12: -21}, 510), noise=2.0, seed=25), 16 * 4 * 4)
+    b.idle(600)
+    final_reads(b, (am.ADDR_GAIN, am.ADDR_STATUS))
     b.end(600)
     return b.stim
 
 
+def gain_limit_checks(model, results):
+    """The burst's write meets a backoff of chain 2, and the write of the
+    held code changes chain 1's beats."""
+    def arrival(data):
+        edges = [a["arrival"] for a in model.accesses if a["command"] == ("write", am.ADDR_GAIN, data)]
+        if len(edges) != 1:
+            raise EnsembleError("registers: GAIN write %03x found %d times" % (data, len(edges)))
+        return edges[0]
+
+    words = dict(model.gains)
+    edge = arrival(BURST_WRITE)
+    before = max(e for e in words if e < edge)
+    if edge not in words or (words[edge] >> 14) & 0x7F >= (words[before] >> 14) & 0x7F:
+        raise EnsembleError("registers: the burst's GAIN write at edge %d meets no backoff" % edge)
+
+    edge = arrival(HELD_WRITE)
+    other = Model(run_registers(held_write=False)).run()
+    after = windows_of([beat for beat in model.beats if beat[0] > edge])
+    without = windows_of([beat for beat in other.beats if beat[0] > edge])
+    changed = sum(1 for x, y in zip(after, without)
+                  if [(word >> 8) & 0xFF for _, word, _ in x] != [(word >> 8) & 0xFF for _, word, _ in y])
+    if changed < 2:
+        raise EnsembleError("registers: the write of the held code changes %d windows of chain 1, 2 needed"
+                            % changed)
+
+
 def modified_bank(scale, indices):
     bank = list(am.arith.default_half(am.TAPS))
     for index in indices:
@@ -895,7 +990,7 @@ RUNS = [
     ("clip",         run_clip,         False, None),
     ("core_reset",   run_core_reset,   False, None),
     ("ring_reset",   run_ring_reset,   False, None),
-    ("registers",    run_registers,    False, None),
+    ("registers",    run_registers,    False, gain_limit_checks),
     ("coef",         run_coef,         True,  None),
     ("backpressure", run_backpressure, False, None),
     ("overrun",      run_overrun,      False, None),
diff --git a/model/selftest.py b/model/selftest.py
index 9041d3f..c748ebc 100644
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -13,7 +13,7 @@ import numpy as np
 
 import arith
 import tables
-from agc_model import TAPS, Model, Stimulus
+from agc_model import ADDR_GAIN, ADDR_LIMIT, RESP_OK, TAPS, Model, Stimulus
 
 sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts"))
 import gen_tables  # noqa: E402
@@ -217,9 +217,49 @@ def test_slots():
     check(model.figures["real_slots"] == 3 and model.figures["bubbles"] >= 1, "slots and bubble")
 
 
+def test_gain_write_limit():
+    stim = Stimulus()
+    writes = [(ADDR_LIMIT, 20 | 90 << 8 | 252 << 16),
+              (ADDR_GAIN, 5 | 0 << 8), (ADDR_GAIN, 20 | 1 << 8), (ADDR_GAIN, 90 | 2 << 8),
+              (ADDR_GAIN, 120 | 3 << 8),
+              (ADDR_LIMIT, 100 | 30 << 8 | 252 << 16),
+              (ADDR_GAIN, 64 | 0 << 8), (ADDR_GAIN, 10 | 3 << 8),
+              (ADDR_LIMIT, 40 | 90 << 8 | 252 << 16)]
+    for address, data in writes:
+        stim.write(address, data)
+        stim.idle(100)
+    stim.read(ADDR_GAIN)
+    stim.idle(100)
+    for n in range(16 * 3):
+        stim.sample([n] * 4, [0] * 4, gap=2)
+    stim.idle(100)
+    stim.write(ADDR_GAIN, 127 | 2 << 8)
+    stim.end(200)
+    model = run(stim)
+    arrival = model.timing.arrival
+
+    # below gmin, at gmin, at gmax, above gmax, then gmax over gmin
+    codes = [64, 64, 64, 64]
+    expected = []
+    for step, (chain, code) in zip((1, 2, 3, 4, 6, 7), ((0, 20), (1, 20), (2, 90), (3, 90), (0, 30), (3, 30))):
+        codes[chain] = code
+        expected.append((100 * step + arrival, sum(c << (7 * n) for n, c in enumerate(codes))))
+    check(model.gains == expected, "limited GAIN writes: %s" % model.gains)
+
+    # the LIMIT write moves nothing, and a read returns the limited codes
+    read = [access for access in model.accesses if access["command"][0] == "read"]
+    check(read and read[0]["data"] == 30 | 20 << 8 | 90 << 16 | 30 << 24,
+          "GAIN read after LIMIT: %s" % read[:1])
+
+    # a write that loads the held code is answered OK and is a gain event
+    last = model.accesses[-1]
+    check(last["response"] == RESP_OK and model.event_frame[2] == 3,
+          "write of the held code: response %d, event frame %d" % (last["response"], model.event_frame[2]))
+
+
 def main():
     for test in (test_narrowing, test_tables, test_fft, test_bank, test_log2, test_tracker_and_clip,
-                 test_overrun, test_slots):
+                 test_overrun, test_slots, test_gain_write_limit):
         before = len(FAILURES)
         test()
         print("%-24s %s" % (test.__name__, "pass" if len(FAILURES) == before else "FAIL"))
