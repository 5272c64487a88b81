Release 1.3 reference model: a hop that finds ENABLE clear loads the unit
impulse with BUSY low (specification 4.1), with the self-test for it. The
README gives the block's BUSY rule, which the model times only by samples.

--- a/model/README.rst
+++ b/model/README.rst
@@ -68,7 +68,9 @@
 stands for one accepted input sample and returns its output. It runs the pass
 with the current taps and the ramp step, makes the pending tap load after the
 pass of the first sample that follows a hop, and runs the hop's work after the
-pass of every hop's last sample while ENABLE is set.
+pass of every hop's last sample while ENABLE is set. A hop that finds ENABLE
+clear loads the unit impulse in the same place, with BUSY low, and changes
+nothing else (release 1.3).
 
 =====================================  ==========================================================
 Method                                 Effect
@@ -90,10 +92,11 @@
 ``read_word`` returns None for a word that depends on cycle timing. These are
 PASS_MAX, RAMP_MAX and LATENCY_MAX, and the state SRAM's working storage
 (addresses 128 to 255 other than rh at 192 to 255) once a hop has run. STATUS
-assumes that no deadline was missed. Its BUSY bit is set from a hop's last
-sample until the tap load after the next sample, and the block can still be
-busy for about 400 cycles after that sample's output, so a bench should read
-BUSY only when the engine is known to be idle.
+assumes that no deadline was missed. Its BUSY bit is set from the last
+sample of a hop that runs until the next sample. The block clears BUSY when
+its coefficient unit is done, up to about 400 cycles after that sample's
+output and also when no next sample comes, so a bench should read BUSY only
+when the engine is known to be idle.
 
 ``ConfigPort(block)`` models the packet parser of interface section 3.
 ``feed(word, first)`` takes one request word and returns the response words
--- a/model/meersburg_se_model.py
+++ b/model/meersburg_se_model.py
@@ -24,6 +24,8 @@
 MASK32 = (1 << 32) - 1
 MASK64 = (1 << 64) - 1
 
+UNIT_IMPULSE = [65536] + [0] * (TAPS - 1)
+
 
 # ============================================================================
 # Integer helpers
@@ -466,12 +468,13 @@
         self.registers = dict(REGISTER_RESET)
         self.sticky = 0
         self.delay_state = [0] * TAPS
-        self.fir_taps = [65536] + [0] * (TAPS - 1)
+        self.fir_taps = list(UNIT_IMPULSE)
         self.steps = [0] * TAPS
         self.ramp_counter = 0
         self.sample_count = 0
         self.hop_count = 0
         self.pending_targets = None
+        self.hop_running = False
         self.state = [0] * 256
         self.history = [[0] * BANDS for _ in range(HISTORY_SLOTS)]
         self.last_hop = None
@@ -502,7 +505,7 @@
         self.sticky |= STATUS_DROPPED
 
     def busy(self):
-        return self.pending_targets is not None
+        return self.pending_targets is not None and self.hop_running
 
     def read_word(self, address):
         if WEIGHT_BASE <= address <= WEIGHT_END:
@@ -550,9 +553,15 @@
             self.steps = tap_load(self.fir_taps, self.pending_targets)
             self.ramp_counter = RAMP_STEPS
             self.pending_targets = None
+            self.hop_running = False
 
-        if self.sample_count % HOP == HOP - 1 and self.registers[CONTROL] & 1:
-            self.hop(taps)
+        # Release 1.3: a disabled hop loads the unit impulse at the time an
+        # enabled hop would load its targets, and leaves BUSY low.
+        if self.sample_count % HOP == HOP - 1:
+            if self.registers[CONTROL] & 1:
+                self.hop(taps)
+            else:
+                self.pending_targets = list(UNIT_IMPULSE)
         self.sample_count += 1
         return y
 
@@ -584,6 +593,7 @@
 
         self.hop_count += 1
         self.pending_targets = targets
+        self.hop_running = True
         self.last_hop = {
             "slot": slot,
             "c": c,
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -382,20 +382,102 @@
     assert [block.read_word(0x2100 + 32 * 1 + k) for k in range(32)] == [v & 0xFFFF for v in history[1]]
 
 
+IMPULSE = [65536] + [0] * 32
+
+
+def shaped_block():
+    """Bias-only weights whose gain curve gives every tap h_1 to h_32 far from zero."""
+    block = Block()
+    weights = {"bias": [0] * 224, "weight": [[0] * model.row_inputs(r) for r in range(224)]}
+    weights["bias"][192:224] = [2 * round(20 * k / 31 + 30 * math.cos(math.pi * k / 3)) for k in range(32)]
+    for address, data in model.weight_load_words(model.macro_images(model.pack_weight_stream(weights))):
+        block.load_weight_word(address, data)
+    block.write_param(model.LIMIT, 0xB08014)
+    block.write_param(model.RELEASE, 0)
+    return block
+
+
 @test
-def disabled_engine_keeps_taps():
-    block = bias_only_block(-32)
+def disabled_hop_loads_impulse():
+    block = shaped_block()
     block.write_param(model.CONTROL, 1)
-    for _ in range(16):
+    for _ in range(17):
         block.sample(500)
-    assert block.busy()
+    shaped = block.pending_targets or block.last_hop["targets"]
+    assert min(abs(16 * (h >> 4)) for h in shaped[1:]) >= 1024
     block.write_param(model.CONTROL, 0)
-    for _ in range(40):
+    history = [list(row) for row in block.history]
+    for _ in range(15):
         block.sample(500)
+
+    # Hop 31 is disabled: impulse after sample 32, never busy
+    assert block.pending_targets == IMPULSE
+    assert not block.busy()
+    assert block.read_word(model.STATUS) & model.STATUS_BUSY == 0
+    block.sample(500)
+    assert block.fir_taps == [16 * (h >> 4) for h in shaped]
+    assert block.ramp_counter == 16
+    assert block.steps == [(u - b) >> 4 for u, b in zip(IMPULSE, block.fir_taps)]
+    for _ in range(15):
+        block.sample(500)
+    assert block.fir_taps != IMPULSE
+    block.sample(500)
+    assert block.fir_taps == IMPULSE
+    assert [block.sample(x) for x in range(-3000, 3000, 97)] == list(range(-3000, 3000, 97))
     assert block.hop_count == 1
+    assert block.history == history
     assert not block.busy()
-    assert block.ramp_counter == 0
-    assert block.fir_taps[0] == 65536 + 16 * ((32768 - 65536) >> 4)
+
+
+@test
+def never_enabled_keeps_impulse():
+    block = shaped_block()
+    generator = random.Random(11)
+    for n in range(80):
+        x = generator.randint(-32768, 32767)
+        assert block.sample(x) == x
+        assert block.fir_taps == IMPULSE
+        assert block.steps == [0] * 33
+        assert not block.busy()
+    assert block.hop_count == 0
+
+
+@test
+def enabled_after_impulse():
+    block = shaped_block()
+    block.write_param(model.CONTROL, 1)
+    for _ in range(16):
+        block.sample(700)
+    block.write_param(model.CONTROL, 0)
+    for _ in range(17):
+        block.sample(700)
+    first = list(block.fir_taps)
+    for _ in range(16):
+        block.sample(700)
+    assert block.fir_taps == IMPULSE
+    block.write_param(model.CONTROL, 1)
+    for _ in range(15):
+        block.sample(700)
+    assert block.busy()
+    assert block.last_hop["slot"] == 1
+    for _ in range(17):
+        block.sample(700)
+    assert block.fir_taps == first
+    assert block.hop_count == 3
+
+
+@test
+def weight_load_in_disabled_hop():
+    block = shaped_block()
+    port = ConfigPort(block)
+    for _ in range(16):
+        block.sample(0)
+    assert block.pending_targets == IMPULSE
+    assert port.feed(header_word(WEIGHT_LOAD, 1, 0x1258), 1) == []
+    assert port.feed(0xC0DE0001, 0) == [status(WEIGHT_LOAD, OK)]
+    block.sample(0)
+    assert port.feed(header_word(READBACK, 2, 0x3008), 1) == [status(READBACK, OK, 2), (0, 0), (0, None)]
+    assert block.read_word(0x1258) == 0xC0DE0001
 
 
 @test
