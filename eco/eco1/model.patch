--- a/model/ecr_model.py
+++ b/model/ecr_model.py
@@ -32,6 +32,7 @@
 CAP_ADDR = 0x04C
 CAP_LO = 0x050
 CAP_HI = 0x054
+TX_CLIP = 0x058
 
 # CTRL and STATUS bits
 ADAPT = 1 << 0
@@ -44,6 +45,8 @@
 LOOP_HOLD = 1 << 4
 SRC = 1 << 5
 
+CLIP_LIMIT = 0xFFFF
+
 SAMPLE_RATE = 15.36e6
 MINIMUM_SPACING = 8
 REFERENCE_WORDS = 256
@@ -177,6 +180,7 @@
         self.tap_sat = False
         self.tap_snapshot = (0, 0)
         self.cap_snapshot = 0
+        self.tx_clip = [0, 0]
 
         # sample stream
         self.sample = 0
@@ -222,13 +226,21 @@
         # last sample, for the case generator
         self.last_residual = None
         self.last_echo = None
+        self.last_clip = (False, False)
 
     # ------------------------------------------------------------------
     # sample stream
 
-    def receive(self, cycle, rx_data):
-        """Accept or drop one receive beat; return tx_data or None."""
+    def receive(self, cycle, rx_data, clip_clear=False):
+        """Accept or drop one receive beat; return tx_data or None.
+
+        clip_clear is a TX_CLIP write that the core performs in the cycle in
+        which this sample's transmit beat leaves. The clear comes first and the
+        sample's clip is counted after it.
+        """
         if self.last_cycle is not None and cycle - self.last_cycle < MINIMUM_SPACING:
+            if clip_clear:
+                raise ValueError("a dropped beat has no transmit beat for a clear to meet")
             self.overrun = True
             return None
         self.last_cycle = cycle
@@ -257,7 +269,16 @@
                 sat(rnd(imag * cos - real * sin, 13), 16),
             ))
         self.phase = (self.phase + self.word) & MASK32
-        transmit = [(sat(rnd(real * self.gain, 14), 14), sat(rnd(imag * self.gain, 14), 14)) for real, imag in derotated]
+        rounded = [(rnd(real * self.gain, 14), rnd(imag * self.gain, 14)) for real, imag in derotated]
+        transmit = [(sat(real, 14), sat(imag, 14)) for real, imag in rounded]
+
+        # clip counters, one count per branch for I, Q or both
+        clipped = tuple(rounded[j] != transmit[j] for j in range(2))
+        if clip_clear:
+            self.tx_clip = [0, 0]
+        for j in range(2):
+            if clipped[j]:
+                self.tx_clip[j] = min(self.tx_clip[j] + 1, CLIP_LIMIT)
 
         self._correlate(n, derotated)
         self._cancel(n, residual)
@@ -278,6 +299,7 @@
 
         self.last_residual = residual
         self.last_echo = echo
+        self.last_clip = clipped
         self.sample = n + 1
         return pack_samples(transmit, 14)
 
@@ -467,6 +489,8 @@
                 self.capture_word = 0
         elif address == CAP_ADDR:
             self.cap_addr = data & 0x3FF
+        elif address == TX_CLIP:
+            self.tx_clip = [0, 0]
 
     def read(self, address):
         """APB read; None where the RTL returns a never-written memory word."""
@@ -522,4 +546,6 @@
             if self.cap_snapshot is None:
                 return None
             return self.cap_snapshot >> 32
+        if address == TX_CLIP:
+            return self.tx_clip[0] | self.tx_clip[1] << 16
         return 0
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -16,7 +16,8 @@
     ADAPT, CAP_ADDR, CAP_BUSY, CAP_CTRL, CAP_DONE, CAP_HI, CAP_LO, CONFIG, CTRL, DELAY,
     FREEZE, FREQ, GAIN, ID, ID_VALUE, INTEG, LOOP, LOOP_HOLD, LOOP_SRC, MASK32, OVERRUN,
     SRC, STATUS, STEP, SYMLEN, TAP_CMD, TAP_INDEX, TAP_LIMIT, TAP_RI, TAP_RQ, TAP_SAT,
-    TAP_WI, TAP_WQ, THRESH, EcrModel, hertz_to_word, pack_samples, word_to_hertz, wrap,
+    TAP_WI, TAP_WQ, THRESH, TX_CLIP, EcrModel, hertz_to_word, nco_lookup, pack_samples, rnd,
+    sat, word_to_hertz, wrap,
 )
 
 OP_WRITE = 0x01
@@ -25,12 +26,17 @@
 OP_FW_IN = 0x04
 OP_IDLE = 0x05
 OP_MARK = 0x06
+OP_RESET = 0x07
 OP_END = 0xFF
 
 MARK_IMPULSE = 1
 MARK_SUSTAINED = 2
 MARK_END = 3
 
+RESET_CORE = 1
+RESET_APB = 2
+RESET_BOTH = 3
+
 # 15.36 MSps on a 125 MHz clock
 CONVERTER_SPACING = 125.0 / 15.36
 
@@ -46,6 +52,7 @@
         self.fw_in_allowed = False
         self.after_fw_in = False
         self.samples = 0
+        self.fw_out = []
 
     def _op(self, op, arg0=0, arg1=0, data=0):
         self.stimulus.append(op << 120 | (arg0 & 0xFFFFFF) << 96 | (arg1 & MASK32) << 64 | (data & ((1 << 64) - 1)))
@@ -100,6 +107,14 @@
         self._op(OP_MARK, arg1=number)
         self.streaming = False
 
+    def reset(self, which):
+        self._op(OP_RESET, arg1=which)
+        if which & RESET_CORE:
+            self.fw_out += self.model.fw_out
+            self.model.reset()
+        self.streaming = False
+        self.fw_in_allowed = False
+
     def tap_write(self, index, real, imag):
         self.write(TAP_INDEX, index)
         self.write(TAP_WI, real & 0xFFFFFF)
@@ -125,12 +140,13 @@
             stream.write(f"{len(self.transmit):014x}\n")
             for word in self.transmit:
                 stream.write(f"{word:014x}\n")
+        fw_out = self.fw_out + self.model.fw_out
         with open(directory / f"{self.name}.fw.hex", "w") as stream:
-            stream.write(f"{len(self.model.fw_out):08x}\n")
-            for word in self.model.fw_out:
+            stream.write(f"{len(fw_out):08x}\n")
+            for word in fw_out:
                 stream.write(f"{word:08x}\n")
         sizes = sum((directory / f"{self.name}.{kind}.hex").stat().st_size for kind in ("stim", "tx", "fw"))
-        print(f"{self.name}: {self.samples} samples, {len(self.transmit)} tx, {len(self.model.fw_out)} fw_out, {sizes / 1e6:.2f} MB")
+        print(f"{self.name}: {self.samples} samples, {len(self.transmit)} tx, {len(fw_out)} fw_out, {sizes / 1e6:.2f} MB")
 
 
 class Converter:
@@ -607,6 +623,104 @@
     return case
 
 
+def case_clip_count(lanes):
+    case = Case("clip_count", lanes)
+    rng = np.random.default_rng(17)
+    case.read(TX_CLIP, expected=0)
+
+    # Taps frozen at zero and every symbol held, so the NCO stays at phase zero
+    # and the hand-made samples below reach the gain stage as they were sent.
+    case.write(CTRL, ADAPT | FREEZE)
+    case.write(THRESH, 0xFFFFFF)
+
+    # a donor at gain 4 clips some samples of each branch
+    donor = Donor(rng, 300, 2000.0)
+    link = Link(case, donor, None, 1.0, rng)
+    spacing = Converter()
+    case.write(GAIN, 4 * 4096)
+    link.run(800, spacing)
+    counts = case.read(TX_CLIP)
+    figures = [f"{counts & 0xFFFF} and {counts >> 16} of 800 donor samples clipped at gain 4"]
+    if not all(0 < value < 800 for value in (counts & 0xFFFF, counts >> 16)):
+        raise AssertionError(f"clip_count: counts {counts:08x} do not show some clipped samples and some not")
+
+    # at unity gain the donor never clips, and the counts hold
+    case.write(GAIN, 4096)
+    link.run(300, spacing)
+    case.read(TX_CLIP, expected=counts)
+
+    # any write clears both counters
+    case.write(TX_CLIP, 0)
+    case.read(TX_CLIP, expected=0)
+
+    # I, Q or both of a branch clipped count once; the other branch is not touched
+    case.write(GAIN, 4 * 4096)
+    patterns = (
+        (((1000, 0), (0, 0)), (True, False)),
+        (((0, -1000), (0, 0)), (True, False)),
+        (((0, 0), (-1000, 0)), (False, True)),
+        (((0, 0), (0, 1000)), (False, True)),
+        (((1000, -1000), (-1000, 1000)), (True, True)),
+        (((100, -100), (-100, 100)), (False, False)),
+        (((2047, 2047), (-2048, -2048)), (True, True)),
+    )
+    expected = [0, 0]
+    for samples, clipped in patterns:
+        case.sample(pack_samples(samples, 12))
+        assert case.model.last_clip == clipped
+        expected = [value + flag for value, flag in zip(expected, clipped)]
+        case.read(TX_CLIP, expected=expected[0] | expected[1] << 16)
+
+    # Edges of the narrowing: rounded values of 8191 and -8192 fit, 8192 and
+    # -8193 clip. A gain is found for each, with the part of branch 0 I and
+    # branch 1 Q alone at 500 or -500.
+    assert case.model.word == 0 and nco_lookup(case.model.phase) == nco_lookup(0)
+    cos = nco_lookup(0)[0]
+    for part in (500, -500):
+        derotated = sat(rnd((part << 4) * cos, 13), 16)
+        for target in ((8191, 8192) if part > 0 else (-8192, -8193)):
+            gain = next(gain for gain in range(1 << 16) if rnd(derotated * gain, 14) == target)
+            case.write(GAIN, gain)
+            case.sample(pack_samples(((part, 0), (0, part)), 12))
+            clipped = target in (8192, -8193)
+            assert case.model.last_clip == (clipped, clipped)
+            expected = [value + clipped for value in expected]
+            case.read(TX_CLIP, expected=expected[0] | expected[1] << 16)
+
+    # cleared again by a write of all ones, then the donor once more
+    case.write(TX_CLIP, MASK32)
+    case.read(TX_CLIP, expected=0)
+    case.write(GAIN, 4 * 4096)
+    link.run(400, spacing)
+    counts = case.read(TX_CLIP)
+
+    # an APB reset alone keeps the counts, and they go on counting
+    case.reset(RESET_APB)
+    case.read(TX_CLIP, expected=counts)
+    link.run(200, spacing)
+    counts = case.read(TX_CLIP)
+
+    # A core reset clears them, and the first access after it reads zero. The
+    # gain returns to 1, so they stay at zero until it is raised again.
+    for which in (RESET_CORE, RESET_BOTH):
+        case.reset(which)
+        case.read(TX_CLIP, expected=0)
+        link.run(100, spacing)
+        case.read(TX_CLIP, expected=0)
+        case.write(CTRL, ADAPT | FREEZE)
+        case.write(THRESH, 0xFFFFFF)
+        case.write(GAIN, 4 * 4096)
+        link.run(300, spacing)
+        counts = case.read(TX_CLIP)
+        if not counts & 0xFFFF or not counts >> 16:
+            raise AssertionError("clip_count: no clip counted after a reset")
+        figures.append(f"after reset {which}: {counts & 0xFFFF} and {counts >> 16} of 300 clipped")
+
+    for figure in figures:
+        print(f"clip_count: {figure}")
+    return case
+
+
 CASES = {
     "workload": case_workload,
     "impulse_lags": case_impulse_lags,
@@ -614,6 +728,7 @@
     "delay255": case_delay255,
     "loop": case_loop,
     "taps": case_taps,
+    "clip_count": case_clip_count,
 }
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -10,9 +10,9 @@
 sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))
 
 from ecr_model import (  # noqa: E402
-    ADAPT, CTRL, DELAY, FREEZE, OVERRUN, QUARTER_TABLE, STATUS, STEP, TAP_CMD, TAP_INDEX,
-    TAP_WI, TAP_WQ, EcrModel, cordic, loop_filter, nco_lookup, pack_samples, rnd, sat,
-    unpack_samples, wrap,
+    ADAPT, CLIP_LIMIT, CTRL, DELAY, FREEZE, GAIN, OVERRUN, QUARTER_TABLE, STATUS, STEP,
+    TAP_CMD, TAP_INDEX, TAP_WI, TAP_WQ, THRESH, TX_CLIP, EcrModel, cordic, loop_filter,
+    nco_lookup, pack_samples, rnd, sat, unpack_samples, wrap,
 )
 
 
@@ -138,3 +138,81 @@
     model.write(STATUS, OVERRUN)
     assert not model.read(STATUS) & OVERRUN
     assert model.sample == 2
+
+
+def clipping_model(gain):
+    model = EcrModel(10)
+    model.write(CTRL, ADAPT | FREEZE)
+    model.write(THRESH, 0xFFFFFF)
+    model.write(GAIN, gain)
+    return model
+
+
+def test_clip_counts_follow_the_narrowing():
+    model = clipping_model(4 * 4096)
+    cos, sin = nco_lookup(0)
+    generator = random.Random(5)
+    expected = [0, 0]
+    for n in range(400):
+        samples = [(generator.randint(-900, 900), generator.randint(-900, 900)) for _ in range(2)]
+        model.receive(8 * n, pack_samples(samples, 12))
+        for branch, (real, imag) in enumerate(samples):
+            derotated = (sat(rnd((real * cos + imag * sin) << 4, 13), 16), sat(rnd((imag * cos - real * sin) << 4, 13), 16))
+            rounded = [rnd(part * 4 * 4096, 14) for part in derotated]
+            expected[branch] += any(part > 8191 or part < -8192 for part in rounded)
+        assert model.read(TX_CLIP) == expected[0] | expected[1] << 16
+    assert 0 < expected[0] < 400 and 0 < expected[1] < 400
+
+
+def test_clip_edges():
+    # 500 reaches the gain stage as 7999 and -500 as -7999, at phase zero
+    for gain, rounded, expected in ((16777, (8191, -8191), 0), (16779, (8192, -8192), 0x1), (16781, (8193, -8193), 0x10001)):
+        model = clipping_model(gain)
+        model.receive(0, pack_samples([(500, 0), (-500, 0)], 12))
+        assert (rnd(7999 * gain, 14), rnd(-7999 * gain, 14)) == rounded
+        assert model.read(TX_CLIP) == expected
+
+
+def test_clip_counter_stops_and_clears():
+    model = clipping_model(4 * 4096)
+    model.tx_clip = [CLIP_LIMIT - 2, 0]
+    for n in range(5):
+        model.receive(8 * n, pack_samples([(1000, 0), (1000, 0) if n % 2 else (0, 0)], 12))
+    assert model.read(TX_CLIP) == CLIP_LIMIT | 2 << 16
+
+    # any write clears both; a reset as well
+    model.write(TX_CLIP, 0)
+    assert model.read(TX_CLIP) == 0
+    model.receive(100, pack_samples([(1000, 0), (0, 0)], 12))
+    assert model.read(TX_CLIP) == 1
+    model.reset()
+    assert model.read(TX_CLIP) == 0
+
+
+def test_clip_clear_meeting_a_clipped_sample():
+    model = clipping_model(4 * 4096)
+    clipping = pack_samples([(1000, 0), (0, 0)], 12)
+    for n in range(3):
+        model.receive(8 * n, clipping)
+    assert model.read(TX_CLIP) == 3
+
+    # the clear in the cycle of the sample's beat comes first
+    model.receive(24, clipping, clip_clear=True)
+    assert model.read(TX_CLIP) == 1
+
+    # one cycle later it comes after
+    model.receive(32, clipping)
+    model.write(TX_CLIP, 0)
+    assert model.read(TX_CLIP) == 0
+    model.receive(40, 0, clip_clear=True)
+    assert model.read(TX_CLIP) == 0
+
+
+def test_bench_clip_stream():
+    # the testbench's clip runs count on 1500 - j1200 clipping at any phase
+    generator = random.Random(9)
+    model = clipping_model(0xFFFF)
+    for n in range(200):
+        model.phase = generator.getrandbits(32)
+        model.receive(8 * n, pack_samples([(1500, -1200), (0, 0)], 12))
+        assert model.last_clip == (True, False)
