--- a/model/ecr_model.py
+++ b/model/ecr_model.py
@@ -7,7 +7,7 @@
 MASK32 = (1 << 32) - 1
 TAP_LIMIT = (1 << 23) - 1
 
-ID_VALUE = 0x45435201
+ID_VALUE = 0x45435202
 
 # register addresses
 ID = 0x000
@@ -44,6 +44,7 @@
 CAP_DONE = 1 << 3
 LOOP_HOLD = 1 << 4
 SRC = 1 << 5
+HOLD_SEEN = 1 << 6
 
 CLIP_LIMIT = 0xFFFF
 
@@ -207,6 +208,7 @@
         self.integ = 0
         self.source = 0
         self.loop_hold = False
+        self.hold_seen = False
         self.last_fw_in = 0
         self.correlator = [[(0, 0)] * CORRELATOR_LAG for _ in range(2)]
         self.correlator_written = 0
@@ -231,23 +233,31 @@
     # ------------------------------------------------------------------
     # sample stream
 
-    def receive(self, cycle, rx_data, clip_clear=False):
+    def receive(self, cycle, rx_data, clip_clear=False, hold_clear=False):
         """Accept or drop one receive beat; return tx_data or None.
 
         clip_clear is a TX_CLIP write that the core performs in the cycle in
         which this sample's transmit beat leaves. The clear comes first and the
         sample's clip is counted after it.
+
+        hold_clear is a STATUS write with bit 6 set that the core performs in
+        the cycle of the update point that this sample starts. A held symbol
+        there wins, so HOLD_SEEN stays set.
         """
         if self.last_cycle is not None and cycle - self.last_cycle < MINIMUM_SPACING:
-            if clip_clear:
-                raise ValueError("a dropped beat has no transmit beat for a clear to meet")
+            if clip_clear or hold_clear:
+                raise ValueError("a dropped beat has no transmit beat or update point for a clear to meet")
             self.overrun = True
             return None
         self.last_cycle = cycle
         n = self.sample
         received = unpack_samples(rx_data, 2, 12)
 
+        if hold_clear and self.update_sample != n:
+            raise ValueError(f"sample {n} starts no update point for a HOLD_SEEN clear to meet")
         if self.update_sample == n:
+            if hold_clear:
+                self.hold_seen = False
             self._update_point()
 
         # echo and residual
@@ -428,6 +438,7 @@
         self.source = 1 if self.ctrl & LOOP_SRC else 0
         held = not clean or magnitude < self.thresh
         self.loop_hold = held
+        self.hold_seen = self.hold_seen or held
         if self.source == 0:
             if not held:
                 self.integ, self.word = loop_filter(self.integ, angle, self.loop & 0xF, (self.loop >> 8) & 0xF)
@@ -447,6 +458,7 @@
             | (CAP_DONE if self.capture_done else 0)
             | (LOOP_HOLD if self.loop_hold else 0)
             | (SRC if self.source else 0)
+            | (HOLD_SEEN if self.hold_seen else 0)
         )
 
     def write(self, address, data):
@@ -471,6 +483,8 @@
                 self.overrun = False
             if data & TAP_SAT:
                 self.tap_sat = False
+            if data & HOLD_SEEN:
+                self.hold_seen = False
         elif address == TAP_INDEX:
             self.tap_index = data & 0xFF
         elif address == TAP_WI:
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,9 +10,9 @@
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
 
 from ecr_model import (  # noqa: E402
-    ADAPT, CLIP_LIMIT, CTRL, DELAY, FREEZE, GAIN, OVERRUN, QUARTER_TABLE, STATUS, STEP,
-    TAP_CMD, TAP_INDEX, TAP_WI, TAP_WQ, THRESH, TX_CLIP, EcrModel, cordic, loop_filter,
-    nco_lookup, pack_samples, rnd, sat, unpack_samples, wrap,
+    ADAPT, CLIP_LIMIT, CTRL, DELAY, FREEZE, GAIN, HOLD_SEEN, ID, LOOP_HOLD, LOOP_SRC, OVERRUN,
+    QUARTER_TABLE, SRC, STATUS, STEP, SYMLEN, TAP_CMD, TAP_INDEX, TAP_WI, TAP_WQ, THRESH,
+    TX_CLIP, EcrModel, cordic, loop_filter, nco_lookup, pack_samples, rnd, sat, unpack_samples, wrap,
 )
 
 
@@ -216,3 +216,82 @@
         model.phase = generator.getrandbits(32)
         model.receive(8 * n, pack_samples([(1500, -1200), (0, 0)], 12))
         assert model.last_clip == (True, False)
+
+
+def test_revision_in_id():
+    assert EcrModel(10).read(ID) == 0x45435202
+
+
+def hold_model(thresh):
+    model = EcrModel(10)
+    model.write(CTRL, ADAPT | FREEZE)
+    model.write(SYMLEN, 64)
+    model.write(THRESH, thresh)
+    return model
+
+
+def run_to_update(model, generator, count=1):
+    """Stream random samples up to and including the count-th next update point."""
+    for _ in range(count):
+        while True:
+            update = model.update_sample == model.sample
+            rx = pack_samples([(generator.randint(-900, 900), generator.randint(-900, 900)) for _ in range(2)], 12)
+            model.receive(8 * model.sample, rx)
+            if update:
+                break
+
+
+def test_hold_seen_follows_held_symbols():
+    generator = random.Random(11)
+    model = hold_model(0)
+    assert model.read(STATUS) == 0
+
+    # the first symbols are not clean, so they are held
+    run_to_update(model, generator)
+    assert model.read(STATUS) & (HOLD_SEEN | LOOP_HOLD | SRC) == HOLD_SEEN | LOOP_HOLD
+
+    # clean symbols with THRESH at zero are not held, and the flag stays
+    while model.sample < 640:
+        run_to_update(model, generator)
+    assert model.read(STATUS) & (HOLD_SEEN | LOOP_HOLD) == HOLD_SEEN
+
+    # only bit 6 clears it
+    model.write(STATUS, 0xFFFFFFBF)
+    assert model.read(STATUS) & HOLD_SEEN
+    model.write(STATUS, HOLD_SEEN)
+    assert not model.read(STATUS) & HOLD_SEEN
+    run_to_update(model, generator, 2)
+    assert model.read(STATUS) & (HOLD_SEEN | LOOP_HOLD) == 0
+
+    # a held symbol with fw_in selected sets it too
+    model.write(CTRL, ADAPT | FREEZE | LOOP_SRC)
+    run_to_update(model, generator)
+    assert model.read(STATUS) & (HOLD_SEEN | LOOP_HOLD | SRC) == SRC
+    model.write(THRESH, 0xFFFFFF)
+    run_to_update(model, generator)
+    assert model.read(STATUS) & (HOLD_SEEN | LOOP_HOLD | SRC) == HOLD_SEEN | LOOP_HOLD | SRC
+
+    # a core reset clears it
+    model.reset()
+    assert model.read(STATUS) == 0
+
+
+def test_hold_seen_set_wins_over_clear():
+    generator = random.Random(12)
+    model = hold_model(0xFFFFFF)
+    run_to_update(model, generator)
+    assert model.read(STATUS) & HOLD_SEEN
+
+    # the clear in the cycle of a held update point leaves the flag set
+    while model.update_sample != model.sample:
+        model.receive(8 * model.sample, 0)
+    model.receive(8 * model.sample, 0, hold_clear=True)
+    assert model.read(STATUS) & HOLD_SEEN
+
+    # a clear one sample later takes effect
+    model.receive(8 * model.sample, 0)
+    model.write(STATUS, HOLD_SEEN)
+    assert not model.read(STATUS) & HOLD_SEEN
+
+    with pytest.raises(ValueError):
+        model.receive(8 * model.sample, 0, hold_clear=True)
