Release 1.3 stimuli generator: expected responses from the patched model into
tests/cases/eco1, both outcomes of every sampling point race, shaped targets,
and the disabled_hop run.

--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -3,15 +3,20 @@
 # gen_cases.py : command scripts and expectations of the top testbench
 # ============================================================================
 #
-# Each run NAME of tb/meersburg_se_tb.sv reads three files from tests/cases.
+# Each run NAME of tb/meersburg_se_tb.sv reads three files from tests/cases/eco1
+# (release 1.3).
 #
 #   NAME.cmd.hex   32-bit words. Words 0 to 2 hold the watchdog time in
 #                  microseconds, the count of response words and the count of
 #                  sample slots. Commands follow, each an opcode in bits 31:24
 #                  and an argument in bits 23:0, some with words of their own.
-#   NAME.pcm.hex   one sample slot a line. Bit 32 marks a strobe that the
-#                  design must drop, bits 31:16 hold the expected output and
-#                  bits 15:0 the input sample.
+#   NAME.pcm.hex   one sample slot a line. Bit 88 marks a strobe that the
+#                  design must drop, and bit 89 an output that must equal its
+#                  input. Bits 87:80 name the race r whose outcome, with that
+#                  of race r - 1, selects the expected output (FF for none).
+#                  Bits 79:16 hold the expected outputs for r - 1 and r both
+#                  ran (31:16), r disabled (47:32), r - 1 disabled (63:48)
+#                  and both disabled (79:64), and bits 15:0 the input sample.
 #   NAME.rsp.hex   one response word a line: compare mask (32 bits), first
 #                  flag (4 bits) and data (32 bits).
 #
@@ -47,9 +52,14 @@
 #                            after ENABLE was cleared, and k + 2 is STATUS read
 #                            right after; the load must be refused exactly
 #                            when the hop has started, and over the run both
-#                            outcomes must occur
+#                            outcomes must occur. The answer is the outcome of
+#                            the next race, counted from 0.
 #   13      WAIT_TIME n      n picoseconds
 #
+# A race is a write that clears ENABLE near a sampling point. Its script is
+# built once for every outcome of every race, and the commands and expected
+# responses must come out the same in all of them.
+#
 # The model works at sample level. Every request that changes the design
 # completes between two strobes and is followed by a BEFORE check on the next
 # one. A WARP write that lands inside a pass counts as made after it. A sample
@@ -57,6 +67,8 @@
 # by the model, and its output is lost. Every slot within the first eight
 # audio edges after a reset's release must be marked dropped.
 
+import argparse
+import itertools
 import math
 import random
 import sys
@@ -66,7 +78,7 @@
 sys.path.insert(0, str(ROOT / "model"))
 import meersburg_se_model as model  # noqa: E402
 
-CASES = ROOT / "tests" / "cases"
+CASES = ROOT / "tests" / "cases" / "eco1"
 
 PACKET = 0x01
 DATA = 0x02
@@ -100,6 +112,7 @@
 FULL_MASK = 0xFFFFFFFF
 BUSY_MASK = FULL_MASK & ~model.STATUS_BUSY
 CODE_MASK = FULL_MASK & ~0xFF
+NO_RACE = 0xFF
 
 header = model.header_word
 
@@ -117,6 +130,7 @@
         self.responses = []
         self.processed = 0
         self.cycles = 2000
+        self.busy_known = False
 
     def emit(self, opcode, argument=0, words=()):
         assert 0 <= argument < 1 << 24
@@ -130,7 +144,8 @@
         for offset, value in enumerate(values):
             index = first + offset
             self.slots.append({"input": value, "dropped": index in dropped or index in overrun,
-                               "overrun": index in overrun, "output": None,
+                               "overrun": index in overrun, "output": None, "identity": False,
+                               "race": NO_RACE, "outputs": None,
                                "stream": first, "edge": offset * (spacing or SLOT_EDGES)})
         self.emit(SAMPLES, spacing << 16 | len(values))
         self.cycles += len(values) * SLOT_CYCLES
@@ -158,7 +173,9 @@
             if slot["overrun"]:
                 self.block.drop_sample()
             elif not slot["dropped"]:
+                slot["identity"] = self.block.fir_taps == model.UNIT_IMPULSE
                 slot["output"] = self.block.sample(slot["input"])
+                assert not slot["identity"] or slot["output"] == slot["input"]
             self.processed += 1
 
     def next_accepted(self):
@@ -202,7 +219,7 @@
             mask = FULL_MASK
             if data is None:
                 mask, data = 0, 0
-            elif address == model.STATUS:
+            elif address == model.STATUS and not self.busy_known:
                 mask = BUSY_MASK
             self.responses.append([mask, first, data])
             self.cycles += 2
@@ -307,14 +324,24 @@
         self.emit(FIGURES, index)
         return index
 
-    def load_race(self, address, count):
-        """Clear ENABLE and send at once a weight load of the words already
-        held, then read STATUS. Either answer leaves the weights as they are."""
+    def load_race(self, hop_end, cycles, address, count, disabled):
+        """Clear ENABLE cycles after the first falling core edge that follows
+        the reference edge of the hop's last sample, and send at once a weight
+        load of the words already held, then read STATUS. Either answer
+        leaves the weights as they are. The model takes the write before the
+        sampling point when disabled is set, and after it otherwise."""
+        self.advance(hop_end - 1 if disabled else hop_end)
+        self.emit(WAIT_SAMPLE, hop_end << 8)
+        self.wait_cycles(cycles)
         words = [self.block.read_word(address + n) for n in range(count)]
-        for packet in ([header(model.PARAM_WRITE, 1, model.CONTROL), 0],
-                       [header(model.WEIGHT_LOAD, count, address)] + words):
-            self.feed(packet, True)
-            self.emit(PACKET, len(packet), packet)
+        control = [header(model.PARAM_WRITE, 1, model.CONTROL), 0]
+        self.feed(control, True)
+        self.emit(PACKET, len(control), control)
+        self.advance(hop_end)
+        load = [header(model.WEIGHT_LOAD, count, address)] + words
+        self.feed(load, True)
+        self.emit(PACKET, len(load), load)
+        assert self.responses[-1][2] & 0xFF == (model.OK if disabled else model.BUSY)
         self.responses[-1][0] = CODE_MASK
         index = len(self.responses) - 1
         self.read(model.STATUS, 1)
@@ -324,19 +351,29 @@
             self.emit(BEFORE, self.processed)
 
     # output
-    def finish(self):
+    def close(self):
         self.advance(len(self.slots) - 1)
         self.emit(END)
+        for slot in self.slots:
+            if slot["outputs"] is None:
+                slot["outputs"] = [slot["output"]] * 4
+
+    def finish(self):
+        self.close()
+        self.write_files()
+
+    def write_files(self):
         watchdog_us = int(1.5 * self.cycles * CORE_PERIOD_US) + 500
         head = [watchdog_us, len(self.responses), len(self.slots)]
-        note = f"// Generated by tests/gen_cases.py for run {self.name}; do not edit.\n"
+        note = f"// Generated by tests/gen_cases.py of release 1.3 (eco/generator.patch) for run {self.name}; do not edit.\n"
         CASES.mkdir(parents=True, exist_ok=True)
         (CASES / f"{self.name}.cmd.hex").write_text(note + "".join(f"{word:08X}\n" for word in head + self.commands))
         (CASES / f"{self.name}.pcm.hex").write_text(note + "".join(
-            f"{int(slot['dropped']):X}{(slot['output'] or 0) & 0xFFFF:04X}"
-            f"{slot['input'] & 0xFFFF:04X}\n" for slot in self.slots))
+            f"{2 * int(slot['identity']) + int(slot['dropped']):X}{slot['race']:02X}"
+            + "".join(f"{(value or 0) & 0xFFFF:04X}" for value in reversed(slot["outputs"]))
+            + f"{slot['input'] & 0xFFFF:04X}\n" for slot in self.slots))
         (CASES / f"{self.name}.rsp.hex").write_text(note + "".join(
-            f"{mask:08X}{first:01X}{data:08X}\n" for mask, first, data in self.responses))
+            f"{mask:08X}{first:01X}{data & mask:08X}\n" for mask, first, data in self.responses))
         outputs = [slot["output"] for slot in self.slots if not slot["dropped"]]
         changed = sum(slot["output"] != slot["input"] for slot in self.slots if not slot["dropped"])
         clipped = sum(abs(value) >= 32767 for value in outputs)
@@ -390,6 +427,24 @@
     return {"bias": bias, "weight": weight}
 
 
+def shaped_gains():
+    """Log-gains whose targets h_1 to h_32 all lie 1,024 or more from zero
+    under SHAPED_LIMIT, with h_0 away from 65,536. A flat curve would give
+    h_1 to h_32 = 0, which the unit impulse shares."""
+    return [round(20 * band / 31 + 30 * math.cos(math.pi * band / 3)) for band in range(32)]
+
+
+def check_shaped(gains, limit):
+    knee = model.signed(limit, 8)
+    slope = (limit >> 8) & 0xFF
+    floor = model.signed(limit >> 16, 8)
+    history = [[0] * 32 for _ in range(model.HISTORY_SLOTS)]
+    targets = model.coefficients(gains, history, 0, knee, slope, floor, 0)[0]
+    rounded = [16 * (target >> 4) for target in targets]
+    assert min(abs(value) for value in rounded[1:]) >= 1024 and rounded[0] != 65536, \
+        f"the shaped gains give targets {targets}"
+
+
 def constant_gains(gains):
     """Weights whose GRU rows are zero, so the hidden state stays zero and
     every hop gives the same log-gains, half the output biases."""
@@ -401,6 +456,7 @@
 # ============================================================================
 # Runs
 # ============================================================================
+SHAPED_LIMIT = limit_word(20, 0x80, -80)
 def workload():
     script = Script("workload")
     script.load_weights(model.random_weights(101))
@@ -917,29 +973,119 @@
     script.finish()
 
 
-def sampling_point(offsets):
+def sampling_point_script(offsets, disabled):
     """ENABLE cleared in a window of core cycles around the sampling point of
-    successive hops, each followed at once by a weight load."""
+    successive hops, each followed at once by a weight load. disabled gives
+    the outcome of each race."""
     script = Script("sampling_point")
-    gains = [round(24 * math.cos(math.pi * band / 16)) - 8 for band in range(32)]
-    script.load_weights(constant_gains(gains))
-    script.set_parameters(0x5B, 4, limit_word(0, 0x40, -80), 0)
+    script.load_weights(constant_gains(shaped_gains()))
+    script.set_parameters(0x5B, 4, SHAPED_LIMIT, 0)
 
     # The first hop sets the taps, and its ramp ends before the hop at sample
-    # 31 loads. Every hop after it has the same targets and loads zero steps,
-    # so a hop that does not run changes no output.
-    script.stream(tone_and_noise(16 * (len(offsets) + 1) + 2, 1101))
+    # 31 loads. Every hop that runs has the same targets, and every hop that
+    # does not loads the unit impulse, so the output of a sample depends on
+    # the outcome of the last two races.
+    script.stream(tone_and_noise(16 * (len(offsets) + 1) + 2, 1101, amplitude=3000))
     for number, cycles in enumerate(offsets):
         hop_end = 16 * (number + 2) - 1
-        script.wait_sample(hop_end, 0)
-        script.wait_cycles(cycles)
-        script.load_race(0x0000, 4)
+        script.load_race(hop_end, cycles, 0x0000, 4, disabled[number])
         script.wait_sample(hop_end + 2)
         script.write(model.CONTROL, 1)
 
     script.wait_sample(len(script.slots) - 1)
     script.read(0x0000, 16)
     script.read(model.CONTROL, 9)
+    script.close()
+    return script
+
+
+def sampling_point(offsets):
+    outcomes = list(itertools.product((False, True), repeat=len(offsets)))
+    scripts = {outcome: sampling_point_script(offsets, outcome) for outcome in outcomes}
+    script = scripts[outcomes[0]]
+    responses = [(mask, first, data & mask) for mask, first, data in script.responses]
+    for other in scripts.values():
+        assert other.commands == script.commands, "sampling_point: the race outcomes give different commands"
+        assert [(mask, first, data & mask) for mask, first, data in other.responses] == responses, \
+            "sampling_point: the race outcomes give different responses"
+
+    # Each output may depend only on race r and race r - 1
+    for index, slot in enumerate(script.slots):
+        if slot["dropped"]:
+            continue
+        values = {outcome: scripts[outcome].slots[index]["output"] for outcome in outcomes}
+        races = [race for race in range(len(offsets))
+                 if any(values[outcome] != values[outcome[:race] + (not outcome[race],) + outcome[race + 1:]]
+                        for outcome in outcomes)]
+        slot["identity"] = all(scripts[outcome].slots[index]["identity"] for outcome in outcomes)
+        if not races:
+            continue
+        race = races[-1]
+        assert races[0] >= race - 1, f"sampling_point: sample {index} depends on races {races}"
+        slot["race"] = race
+        slot["outputs"] = []
+        for selection in range(4):
+            outcome = [False] * len(offsets)
+            outcome[race] = bool(selection & 1)
+            if race > 0:
+                outcome[race - 1] = bool(selection & 2)
+            slot["outputs"].append(values[tuple(outcome)])
+    script.write_files()
+
+
+def disabled_hop():
+    """Shaped taps, then hops with ENABLE clear, each reset alone during the
+    ramp to the unit impulse, and ENABLE set again in between."""
+    script = Script("disabled_hop")
+    check_shaped(shaped_gains(), SHAPED_LIMIT)
+    script.load_weights(constant_gains(shaped_gains()))
+    script.set_parameters(0x5B, 4, SHAPED_LIMIT, 0)
+    signal = tone_and_noise(92, 1201, amplitude=3000, frequency=900)
+    script.stream(signal, dropped={37, 38, 86, 87})
+
+    # The hop at sample 15 loads shaped targets after sample 16. ENABLE is
+    # cleared, with the figures, before the hop at sample 31.
+    script.wait_sample(17)
+    script.write(model.CONTROL, 2)
+
+    # The hop at 31 loads the unit impulse in cycles 35 to 68 of sample 32.
+    # A weight load and a readback go in about 46 cycles after its reference
+    # edge, from a falling core edge. BUSY is known to be low.
+    script.at_edge(32, 0, 390.0)
+    script.wait_cycles(1)
+    script.packet([header(model.WEIGHT_LOAD, 4, 0x1258)] + [0xC0DE0000 + n for n in range(4)])
+    script.busy_known = True
+    script.read(0x1258, 4)
+    script.read(model.STATUS, 3)
+    script.expect_zero_figures(2)
+    script.wait_responses()
+
+    # An audio reset alone in the ramp, with a strobe in its first audio
+    # cycle after the release. The ramp goes on after it and ends on the unit
+    # impulse at slot 50, and a disabled hop loads it again at slot 50 with
+    # zero steps.
+    script.wait_sample(36)
+    script.audio_reset(37, 38)
+    script.wait_sample(51)
+    script.read(model.STATUS, 3)
+    script.expect_zero_figures(2)
+
+    # enabled again for the hop at slot 65, the second one to run
+    script.write(model.CONTROL, 1)
+    script.wait_sample(67)
+    script.write(model.CONTROL, 0)
+    script.busy_known = False
+    script.read(model.HISTORY_BASE, 96)
+
+    # A core reset alone in the ramp of the hop at slot 81, with a request
+    # in the first cycle after the release
+    script.wait_sample(85)
+    script.core_reset(86, 87)
+    script.read(0x1258, 4)
+    script.read(model.CONTROL, 12)
+    script.expect_zero_figures()
+    script.wait_sample(91)
+    script.read(model.STATUS, 1)
     script.finish()
 
 
@@ -950,8 +1096,11 @@
 SAMPLING_POINT_OFFSETS = tuple(range(33, 39))
 
 RUNS = (workload, core_reset, audio_reset, packets, backpressure, weights, parameters, saturation, overrun,
-        crossings, lambda: sampling_point(SAMPLING_POINT_OFFSETS))
+        crossings, lambda: sampling_point(SAMPLING_POINT_OFFSETS), disabled_hop)
 
 if __name__ == "__main__":
+    parser = argparse.ArgumentParser()
+    parser.add_argument("--out", type=Path, default=CASES, help="folder of the case files")
+    CASES = parser.parse_args().out
     for run in RUNS:
         run()
