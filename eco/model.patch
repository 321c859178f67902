--- a/model/cal_model.py
+++ b/model/cal_model.py
@@ -112,7 +112,7 @@
 # ---------------------------------------------------------------------------
 # Corrected sample
 # ---------------------------------------------------------------------------
-def correct(code, parameters, stages):
+def unsaturated(code, parameters, stages):
     decisions, back_end, residue, _ = decode(code, stages)
     linear = parameters[stages + 1]
     for k in range(stages):
@@ -124,10 +124,21 @@
     residue_sq = residue * residue
     cubic_partial = (parameters[stages + 2] * residue) >> 11
     cubic = (cubic_partial * residue_sq) >> 23
-    y = (linear + gain_term + cubic + 128) >> 8
+    return (linear + gain_term + cubic + 128) >> 8
+
+
+def saturate(y):
     return max(OUT_MIN, min(OUT_MAX, y))
 
 
+def clipped(y):
+    return y < OUT_MIN or y > OUT_MAX
+
+
+def correct(code, parameters, stages):
+    return saturate(unsaturated(code, parameters, stages))
+
+
 # ---------------------------------------------------------------------------
 # Farrow regressors
 # ---------------------------------------------------------------------------
@@ -256,6 +267,8 @@
         self.drop_busy = 0
         self.drop_gap = 0
         self.update_count = 0
+        self.clip_count = 0
+        self.clipped = False
         self.commits = []
         self.references = []
 
@@ -267,7 +280,7 @@
     def counters(self):
         return {"accept": self.accept_count, "fill": self.drop_fill,
                 "busy": self.drop_busy, "gap": self.drop_gap,
-                "updates": self.update_count}
+                "updates": self.update_count, "clips": self.clip_count}
 
     # --- host actions --------------------------------------------------------
     def set_enable(self, enabled):
@@ -293,6 +306,10 @@
             self.batch_count = 0
             self.batch_skews = []
 
+    def clear_clip_count(self):
+        """A write of CLIP_COUNT, in any state of the channel."""
+        self.clip_count = 0
+
     def stopped(self):
         return not self.run and self.pending is None
 
@@ -322,13 +339,19 @@
             self.commit()
 
         output = None
+        self.clipped = False
         if self.enabled:
             self.ring[self.written % RING_KEEP] = (1 if adc_valid else 0, adc_code)
             self.written += 1
             if self.written_since_enable is not None:
                 self.written_since_enable += 1
-            if adc_valid and want_output:
-                output = correct(adc_code, self.parameters, self.stages)
+            if adc_valid:
+                y = unsaturated(adc_code, self.parameters, self.stages)
+                self.clipped = clipped(y)
+                if self.clipped:
+                    self.clip_count = min(COUNTER_MAX, self.clip_count + 1)
+                if want_output:
+                    output = saturate(y)
 
         if ref_valid and self.active and self.enabled:
             self.take_reference(n, ref_code)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -4,6 +4,7 @@
 # ---------------------------------------------------------------------------
 import argparse
 import os
+import random
 import sys
 from collections import defaultdict
 
@@ -28,6 +29,14 @@
 COUNTER_LAG = 48
 FILL_MARGIN = SLOT - 4
 
+# A clipped sample captured at index i is counted at i + CLIP_LAG. The
+# bounds of a CLIP_COUNT read or clear widen its access window by
+# CLIP_MARGIN on both sides, and a CTRL write that changes enable leaves
+# the delivery of the samples in flight open (ENABLE_FLIGHT before it).
+CLIP_LAG = 8
+CLIP_MARGIN = 2
+ENABLE_FLIGHT = 14
+
 OP_WRITE = 1
 OP_READ = 2
 OP_POLL = 3
@@ -38,10 +47,13 @@
 OP_TIME = 8
 OP_END = 9
 OP_WATCH = 10
+OP_CLIP = 11
 
 CALL_RESET_SAMPLE = 1
 CALL_RESET_APB = 2
 CALL_FILL_EDGES = 3
+CALL_CLIP_EDGES = 4
+CALL_CLIP_RESET = 5
 
 END_MARK = 0xFFFFFFFF
 
@@ -50,7 +62,7 @@
 CHANNEL_REGISTERS = {
     "CTRL": 0x00, "STATUS": 0x04, "CONFIG": 0x08, "UPDATE_COUNT": 0x0C,
     "UPDATE_TIME": 0x10, "ACCEPT_COUNT": 0x14, "DROP_FILL": 0x18, "DROP_BUSY": 0x1C,
-    "DROP_GAP": 0x20, "WEIGHT1": 0x40, "WEIGHT2": 0x44, "WEIGHT3": 0x48,
+    "DROP_GAP": 0x20, "CLIP_COUNT": 0x24, "WEIGHT1": 0x40, "WEIGHT2": 0x44, "WEIGHT3": 0x48,
     "WEIGHT4": 0x4C, "WEIGHT5": 0x50, "GAIN": 0x60, "OFFSET": 0x64, "CUBIC": 0x68,
     "SKEW": 0x6C,
 }
@@ -69,7 +81,8 @@
 STATUS_UNITS = STATUS_FARROW_BUSY | STATUS_ACCUM_BUSY | STATUS_UPDATE_BUSY
 
 RUNS = ("workload", "reset_sample", "reset_apb", "references", "adaptation", "apb_errors",
-        "skew_limits", "fullscale", "quiet_strong", "disable_enable", "commit_edge")
+        "skew_limits", "fullscale", "quiet_strong", "disable_enable", "commit_edge",
+        "clip_count")
 
 
 def word(value):
@@ -106,10 +119,25 @@
 QUIET_UNTIL = 4300
 QUIET_SCALE = 0.04
 
+# The clip stream opens with the normal tones, which clip at their peaks
+# once WEIGHT1 is raised to CLIP_WEIGHT1. A run of codes next to the rails
+# follows, and from CLIP_TONES_END every code clips. With OFFSET at 0 on
+# channel I and 0x100 on channel Q the rail codes give y = 2X + 1024 d_1
+# and one more on Q, so X = 3583, 3584, -3584 and -3585 give 8190, 8192,
+# -8192 and -8194 on I and 8191, 8193, -8191 and -8193 on Q.
+CLIP_WEIGHT1 = 0x140000
+CLIP_OFFSETS = (0x000, 0x100)
+CLIP_RAIL_START = 2600
+CLIP_RAIL_TARGETS = (3583, 3584, -3584, -3585)
+CLIP_RAIL_REPEAT = 16
+CLIP_RAIL_END = CLIP_RAIL_START + len(CLIP_RAIL_TARGETS) * CLIP_RAIL_REPEAT
+CLIP_TONES_END = 4000
+
 STREAMS = {
     "normal": 16384,
     "fullscale": 7680,
     "quiet": 10240,
+    "clip": 75264,
 }
 
 EXTREME_CODES = (0xAAAAF, 0x00000, 0xFFFFF, 0x55558, 0xAAAA0, 0x0000F)
@@ -122,9 +150,42 @@
             Converter(tones[1], seed=202, stages=4, skew=-0.45, **ERRORS_Q, **quiet)]
 
 
+def field_code(decisions, flash, generator):
+    code = flash + 8
+    for k, decision in enumerate(decisions):
+        field = {1: generator.choice((2, 3)), 0: 1, -1: 0}[decision]
+        code |= field << (18 - 2 * k)
+    return code
+
+
+def rail_code(x, generator):
+    """A raw code with X = x and d_1 of the sign of x."""
+    first = 1 if x > 0 else -1
+    while True:
+        rest = [generator.choice((-1, 0, 1)) for _ in range(7)]
+        flash = x - first * 2048 - sum(d << (11 - k) for k, d in enumerate(rest, 1))
+        if -8 <= flash <= 7:
+            return field_code([first] + rest, flash, generator)
+
+
+def clipping_code(generator):
+    """A raw code whose first four decisions agree, so |X| >= 3592."""
+    sign = generator.choice((-1, 1))
+    decisions = [sign] * 4 + [generator.choice((-1, 0, 1)) for _ in range(4)]
+    return field_code(decisions, generator.randrange(16) - 8, generator)
+
+
 def make_stream(stream):
     converters = make_converters(stream)
     length = STREAMS[stream]
+    if stream == "clip":
+        codes = [[c.sample(n) for n in range(CLIP_TONES_END)] for c in converters]
+        for channel in (0, 1):
+            generator = random.Random(404 + channel)
+            for position, x in enumerate(CLIP_RAIL_TARGETS * CLIP_RAIL_REPEAT):
+                codes[channel][CLIP_RAIL_START + position] = rail_code(x, generator)
+            codes[channel] += [clipping_code(generator) for _ in range(CLIP_TONES_END, length)]
+        return codes
     codes = [[c.sample(n) for n in range(length)] for c in converters]
     if stream == "fullscale":
         for channel in (0, 1):
@@ -165,6 +226,12 @@
         self.output_every = 61
         self.valid_seen = [0, 0]
         self.last_event = 0
+        self.clip_flags = [bytearray(self.length), bytearray(self.length)]
+        self.clip_unsure = [[], []]
+        self.clip_blind = [[], []]
+        self.clip_clears = [[], []]
+        self.clip_reads = []
+        self.clip_tasks = []
 
     # --- stream ------------------------------------------------------------
     def gap(self, channel, start, end):
@@ -205,6 +272,11 @@
                                 ref if ref is not None else 0, want_output=want)
             if want:
                 self.outputs.append((channel, n, output))
+            if model.clipped:
+                self.clip_flags[channel][n] = 1
+            elif valid and not model.enabled:
+                if cm.clipped(cm.unsaturated(code, model.parameters, self.stages)):
+                    self.clip_flags[channel][n] = 2
         self.index += 1
 
     def advance(self, index):
@@ -226,8 +298,11 @@
         self.hooks[index].append(hook)
 
     # --- APB schedule --------------------------------------------------------
+    def next_start(self, index=None):
+        return max(self.index if index is None else index, self.apb_free)
+
     def slot(self, index, length=SLOT):
-        start = max(self.index if index is None else index, self.apb_free)
+        start = self.next_start(index)
         assert start >= self.index
         self.apb_free = start + length
         return start
@@ -256,6 +331,8 @@
 
             def apply_ctrl():
                 if enable != model.enabled:
+                    self.clip_unsure[channel].append((start - ENABLE_FLIGHT,
+                                                      start + SLOT + CLIP_MARGIN))
                     model.set_enable(enable)
                     if enable:
                         boundary = effect + self.ref_delay[channel] + 8
@@ -292,6 +369,9 @@
                 model.write_parameter(position, stored)
                 self.sets[channel].append((effect, list(model.parameters), 0))
             self.at(effect, apply_parameter)
+        elif name == "CLIP_COUNT":
+            self.clip_clears[channel].append(start)
+            self.at(effect, model.clear_clip_count)
         return start
 
     def parameter_position(self, name):
@@ -350,6 +430,57 @@
         self.at(start + EFFECT, sample)
         return start
 
+    def quiet(self, channel, start):
+        """Valid low wherever a clipped sample could meet an access at start."""
+        self.gap(channel, start - CLIP_LAG - CLIP_MARGIN, start + SLOT + CLIP_MARGIN - CLIP_LAG + 1)
+
+    def read_clip(self, channel, index=None, quiet=False):
+        """CLIP_COUNT read, checked against the bounds that validate() sets."""
+        start = self.next_start(index)
+        if quiet:
+            self.quiet(channel, start)
+        self.slot(start)
+        record = self.event(OP_CLIP, start, address(channel, "CLIP_COUNT"), mask=0xFFFFFFFF,
+                            channel=channel)
+        self.clip_reads.append((channel, start, quiet, record))
+
+        def sample():
+            record["model"] = self.models[channel].clip_count
+        self.at(start + EFFECT, sample)
+        return start
+
+    def clear_clip(self, channel, value, index=None, quiet=False):
+        start = self.next_start(index)
+        if quiet:
+            self.quiet(channel, start)
+        return self.write(channel, "CLIP_COUNT", value, index=start)
+
+    def clip_bounds(self, channel, start):
+        """Lowest and highest CLIP_COUNT that a read starting at start may return."""
+        clears = [c for c in self.clip_clears[channel] if c < start]
+        clear = clears[-1] if clears else None
+        origin = 0 if clear is None else max(0, clear - CLIP_LAG - CLIP_MARGIN + 1)
+        for first, last in self.clip_blind[channel]:
+            assert (clear is not None and last <= clear) or first >= start + SLOT, \
+                "%s: CLIP_COUNT read at %d after a task, with no clear between" % (self.name, start)
+        sure = 0
+        maybe = 0
+        flags = self.clip_flags[channel]
+        for i in range(origin, min(self.length, start + SLOT + CLIP_MARGIN - CLIP_LAG)):
+            if not flags[i]:
+                continue
+            unsure = any(low <= i <= high for low, high in self.clip_unsure[channel])
+            if flags[i] == 2 and not unsure:
+                continue
+            certain = flags[i] == 1 and not unsure and i < start - CLIP_MARGIN - CLIP_LAG
+            if clear is not None and i <= clear + SLOT + CLIP_MARGIN - CLIP_LAG:
+                certain = False
+            if certain:
+                sure += 1
+            else:
+                maybe += 1
+        return min(cm.COUNTER_MAX, sure), min(cm.COUNTER_MAX, sure + maybe)
+
     def poll(self, channel, name, mask, value, budget, index=None):
         start = self.slot(index, budget)
         self.event(OP_POLL, start, address(channel, name), word(value) & mask, mask, aux=budget)
@@ -383,6 +514,11 @@
     def call(self, task, budget, index=None):
         start = self.slot(index, budget)
         self.event(OP_CALL, start, data=task, aux=budget)
+        if task in (CALL_RESET_SAMPLE, CALL_FILL_EDGES, CALL_CLIP_EDGES, CALL_CLIP_RESET):
+            for channel in (0, 1):
+                self.clip_blind[channel].append((start, start + budget))
+        if task in (CALL_CLIP_EDGES, CALL_CLIP_RESET):
+            self.clip_tasks.append((start, start + budget))
         return start
 
     def count_start(self, index):
@@ -441,6 +577,20 @@
                     assert not low <= commit["switch"] <= high, \
                         "%s: commit at %d inside a read %d..%d of channel %d" % (
                             self.name, commit["switch"], low, high, channel)
+        for channel, start, quiet, record in self.clip_reads:
+            low, high = self.clip_bounds(channel, start)
+            assert low <= record["model"] <= high, "%s: model CLIP_COUNT %d outside %d..%d" % (
+                self.name, record["model"], low, high)
+            assert low == high or not quiet, "%s: quiet CLIP_COUNT read at %d not exact" % (
+                self.name, start)
+            record["data"] = low
+            record["aux"] = high
+        # The clip tasks need every sample of both channels valid and clipped.
+        for start, end in self.clip_tasks:
+            for channel in (0, 1):
+                assert all(self.clip_flags[channel][i] == 1
+                           for i in range(start - SLOT, end)), \
+                    "%s: clip edge task at %d without clipping samples" % (self.name, start)
         for channel, model in enumerate(self.models):
             for commit in model.commits:
                 self.sets[channel].append((commit["switch"], list(commit["parameters"]), 1))
@@ -476,6 +626,8 @@
     sim.count_stop(None)
     sim.read_counters(0)
     sim.read_counters(1)
+    sim.read_clip(0)
+    sim.read_clip(1)
     sim.end()
 
 
@@ -488,13 +640,23 @@
     sim.write(0, "GAIN", 0x21000)
     sim.write(1, "OFFSET", 0x00800)
     sim.write(1, "CUBIC", -120000)
+    sim.write(0, "OFFSET", 0x70000)
+    sim.write(1, "WEIGHT1", 0x180000)
     sim.read(0, "WEIGHT1")
     sim.read(1, "CUBIC")
-    sim.call(CALL_RESET_SAMPLE, 5500, index=640)
+
+    # both channels clip until the first rst_n of the sweep
+    reads = [sim.read_clip(0), sim.read_clip(1)]
+    sweep = sim.call(CALL_RESET_SAMPLE, 6500, index=640)
+    assert reads[-1] + SLOT <= sweep
     fill = sim.call(CALL_FILL_EDGES, 1500)
     assert not any(sim.invalid[channel][n] for channel in (0, 1)
                    for n in range(fill, fill + 1500)), "reset_sample: gap in the fill test"
     sim.end()
+    for channel, _, _, record in sim.clip_reads:
+        assert record["model"] > 0, "reset_sample: channel %d does not clip" % channel
+        assert sum(sim.clip_flags[channel][sweep:sweep + 100]) > 3, \
+            "reset_sample: channel %d does not clip into the sweep" % channel
 
 
 def run_reset_apb(sim):
@@ -664,6 +826,7 @@
         sim.read(channel, "CONFIG", expect=CONFIG_RESET)
         for name in ("UPDATE_COUNT", "UPDATE_TIME") + COUNTER_REGISTERS:
             sim.read(channel, name, expect=0)
+        sim.read_clip(channel)
     for name in PARAMETER_REGISTERS:
         sim.read(0, name)
 
@@ -673,11 +836,11 @@
         sim.read(None, "SCRATCH", expect=value)
 
     # unmapped and unaligned addresses
-    for addr in (0x010, 0x014, 0x0FC, 0x300, 0x400, 0x800, 0xFFC, 0x124, 0x13C,
-                 0x154, 0x15C, 0x170, 0x1FC, 0x224, 0x270, 0x2FC):
+    for addr in (0x010, 0x014, 0x0FC, 0x300, 0x400, 0x800, 0xFFC, 0x128, 0x13C,
+                 0x154, 0x15C, 0x170, 0x1FC, 0x228, 0x270, 0x2FC):
         sim.event(OP_READ, sim.slot(None), addr, 0, 0xFFFFFFFF, error=True)
         sim.event(OP_WRITE, sim.slot(None), addr, 0x12345678, error=True)
-    for addr in (0x009, 0x00A, 0x00B, 0x101, 0x142, 0x263):
+    for addr in (0x009, 0x00A, 0x00B, 0x101, 0x126, 0x142, 0x225, 0x263):
         sim.event(OP_WRITE, sim.slot(None), addr, 0x5A5A5A5A, error=True)
         sim.event(OP_READ, sim.slot(None), addr, 0, 0xFFFFFFFF, error=True)
     sim.read(None, "SCRATCH", expect=0x80000000)
@@ -691,6 +854,11 @@
             sim.write(channel, name, 0x00000033, error=True)
             sim.read(channel, name, expect=STATUS_STOPPED if name == "STATUS" else 0)
 
+    # CLIP_COUNT takes a write of any value
+    for channel, value in ((0, 0x00000000), (1, 0xFFFFFFFF), (0, 0x80000001)):
+        sim.clear_clip(channel, value)
+        sim.read_clip(channel)
+
     # configuration fields
     for value in (config_word(7, 5, 30), config_word(481, 5, 30), config_word(0, 5, 30),
                   config_word(511, 5, 30), config_word(64, 3, 30), config_word(64, 0, 30),
@@ -727,6 +895,8 @@
     sim.write(1, "GAIN", 0x10000, error=True)
     sim.write(1, "CONFIG", CONFIG_RESET, error=True)
     sim.read(1, "GAIN", expect=0xFFF80000)
+    sim.clear_clip(1, 0x00000033)
+    sim.read_clip(1)
     sim.write(1, "CTRL", 1)
     sim.poll(1, "STATUS", STATUS_STOPPED, STATUS_STOPPED, 200)
     sim.time_check()
@@ -741,7 +911,14 @@
     settle = sim.apb_free + 8
     sim.gap(0, 0, settle)
     sim.gap(1, 0, settle)
+    sim.read_clip(0, index=settle + 400)
+    sim.read_clip(1)
+    sim.clear_clip(0, 0x0000FFFF)
+    sim.read_clip(0)
+    sim.read_clip(1, quiet=True)
     sim.end(settle + 1500)
+    for channel in (0, 1):
+        assert sim.models[channel].clip_count > 0, "apb_errors: channel %d does not clip" % channel
 
 
 def run_skew_limits(sim):
@@ -799,6 +976,8 @@
         sim.verify_commit(channel)
     sim.read_counters(0)
     sim.read_counters(1)
+    sim.read_clip(0)
+    sim.read_clip(1)
     sim.end()
 
 
@@ -914,6 +1093,90 @@
     assert changed != second["parameters"], "commit_edge: the edge reference does not matter"
 
 
+CLIP_TASK_BUDGET = 4000
+
+
+def run_clip_count(sim):
+    sim.gap(0, 0, FIRST_VALID)
+    sim.gap(1, 0, FIRST_VALID)
+    sim.read_clip(0, index=8)
+    sim.read_clip(1)
+    for channel in (0, 1):
+        sim.write(channel, "WEIGHT1", CLIP_WEIGHT1)
+    sim.write(1, "OFFSET", CLIP_OFFSETS[1])
+    sim.write(0, "CTRL", 3)
+
+    # tones clipping at both rails, channel I running and Q stopped
+    for index in (600, 1100):
+        sim.read_clip(0, index=index)
+        sim.read_clip(1)
+        sim.read_clip(0, quiet=True)
+        sim.read_clip(1, quiet=True)
+    sim.clear_clip(0, 0xFFFFFFFF, index=1600)
+    sim.clear_clip(1, 0x00000000)
+    sim.read_clip(0)
+    sim.read_clip(1)
+    sim.clear_clip(0, 0x5A5A0001, quiet=True)
+    sim.clear_clip(1, 0x0000FFFF, quiet=True)
+    sim.read_clip(0, index=sim.apb_free + 300)
+    sim.read_clip(1)
+    sim.read_clip(0, quiet=True)
+    sim.read_clip(1, quiet=True)
+
+    # the codes next to the rails, alone between a clear and a read
+    first = CLIP_RAIL_START - 2 * SLOT - 8
+    for channel in (0, 1):
+        start = sim.clear_clip(channel, 0x00000100 << channel, index=first + SLOT * channel,
+                               quiet=True)
+        sim.gap(channel, start, CLIP_RAIL_START)
+    rail_reads = []
+    for channel in (0, 1):
+        start = sim.next_start(CLIP_RAIL_END + CLIP_LAG + CLIP_MARGIN)
+        sim.gap(channel, CLIP_RAIL_END, start)
+        rail_reads.append(sim.read_clip(channel, index=start, quiet=True))
+
+    # every sample clips: exact edges, then saturation
+    task = sim.call(CALL_CLIP_EDGES, CLIP_TASK_BUDGET, index=CLIP_TONES_END + 100)
+    for channel in (0, 1):
+        sim.clear_clip(channel, 0x0000A5A5, index=task + CLIP_TASK_BUDGET + SLOT, quiet=True)
+    saturation = sim.apb_free + cm.COUNTER_MAX + 64
+    sim.read_clip(0, index=saturation - 30000)
+    sim.read_clip(1)
+    sim.read_clip(0, index=saturation)
+    sim.read_clip(1)
+    sim.read_clip(0, quiet=True)
+
+    # a clear while saturated leaves the other channel
+    sim.clear_clip(0, 0xFFFF0000)
+    sim.read_clip(0)
+    sim.read_clip(1)
+
+    # disabled while clipping, a clear while disabled, enabled again
+    sim.write(0, "CTRL", 2)
+    sim.write(1, "CTRL", 0)
+    sim.read_clip(0)
+    sim.read_clip(1)
+    sim.clear_clip(1, 0x00000001)
+    sim.read_clip(0, index=sim.apb_free + 200)
+    sim.read_clip(1)
+    sim.write(0, "CTRL", 3)
+    sim.write(1, "CTRL", 1)
+    sim.read_clip(0, index=sim.apb_free + 100)
+    sim.read_clip(1)
+
+    # rst_n while every sample clips
+    sim.call(CALL_CLIP_RESET, 400)
+    sim.end()
+
+    rails = [record for _, start, _, record in sim.clip_reads if start in rail_reads]
+    for record in rails:
+        assert record["model"] == 2 * CLIP_RAIL_REPEAT, "clip_count: rail codes give %d" % (
+            record["model"])
+    for channel in (0, 1):
+        levels = [record["model"] for number, _, _, record in sim.clip_reads if number == channel]
+        assert cm.COUNTER_MAX in levels, "clip_count: channel %d does not saturate" % channel
+
+
 BUILDERS = {
     "workload": ("normal", run_workload),
     "reset_sample": ("normal", run_reset_sample),
@@ -926,6 +1189,7 @@
     "quiet_strong": ("quiet", run_quiet_strong),
     "disable_enable": ("normal", run_disable_enable),
     "commit_edge": ("normal", run_commit_edge),
+    "clip_count": ("clip", run_clip_count),
 }
 
 
@@ -1006,9 +1270,9 @@
 def summary(sim):
     text = []
     for channel, model in enumerate(sim.models):
-        text.append("%s %s: commits %d, accepted %d, fill %d, busy %d, gap %d" % (
+        text.append("%s %s: commits %d, accepted %d, fill %d, busy %d, gap %d, clipped %d" % (
             sim.name, "IQ"[channel], len(model.commits), model.accept_count,
-            model.drop_fill, model.drop_busy, model.drop_gap))
+            model.drop_fill, model.drop_busy, model.drop_gap, model.clip_count))
     text.append("%s: %d events, last index %d" % (sim.name, len(sim.events), sim.index))
     return "\n".join(text)
 
