diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-23 12:26:26.178136437 +0000
+++ b/model/README.rst	2026-12-23 12:32:59.034761621 +0000
@@ -86,6 +86,10 @@
   that the issue order of a lane plays no part.
 * A back slot held because the lane's output buffer has no room does not advance the lane's slot
   index. The retirement order, and so the asm_out order, never depends on back-pressure.
+* STALLED (STEP_DONE beat 0 [37]) depends on the back-pressure on asm_out, which the model can't
+  see. ``status_packet``, ``step_io`` and ``Block.run`` take it from the caller (``stalled``), and
+  ``gen_cases.py`` writes every case for asm_out always ready, so the bit is 0 in the files. The
+  testbench sets the expected bit of each STEP_DONE from its own record of the stalled edges.
 * The dense solve always runs, on unused junctions too (K = I, r = 0), and its pivots and y values
   feed the flags.
 
diff -ruN a/model/bts_model.py b/model/bts_model.py
--- a/model/bts_model.py	2026-12-23 12:26:26.178179982 +0000
+++ b/model/bts_model.py	2026-12-23 12:26:41.964261453 +0000
@@ -621,10 +621,12 @@
 
 
 def status_packet(kind, tag=0, errors=0, pivot=False, nonfinite=False, core_reset=False, fabric_reset=False,
-                  dropped_partial=0, dropped_status=0, cycles=0, location=0):
+                  dropped_partial=0, dropped_status=0, cycles=0, location=0, stalled=False):
     first = (MARKER << 60) | (kind << 56) | (1 << 48)
     first |= (int(core_reset) << 47) | (int(fabric_reset) << 46) | ((errors & 0x3F) << 40)
     first |= (int(pivot) << 39) | (int(nonfinite) << 38) | (tag & 0xFFFF)
+    if kind == STEP_DONE:
+        first |= int(stalled) << 37
     if kind != STEP_DONE or not pivot:
         location = 0
     second = ((location & 0x7FFF) << 48) | (min(cycles, COUNTER_MAX) << 32)
@@ -632,15 +634,16 @@
     return [first, second]
 
 
-def step_io(config, data, lanes=LANES, tag=0, core_reset=False, fabric_reset=False, dropped_partial=0):
+def step_io(config, data, lanes=LANES, tag=0, core_reset=False, fabric_reset=False, dropped_partial=0,
+            stalled=False):
     """asm_in beats (256-bit ints), expected asm_out beats (96-bit ints) and status words of one step.
 
     The configuration must be free of errors. The status words are those of an undisturbed run, with
-    the solve cycles given as 0.
+    the solve cycles given as 0. STALLED is set when the caller says asm_out was held back in the step.
     """
     result = run_step(config, data, lanes)
     status = status_packet(STEP_DONE, tag, 0, result.pivot, result.nonfinite, core_reset, fabric_reset,
-                           dropped_partial, location=result.pivot_location)
+                           dropped_partial, location=result.pivot_location, stalled=stalled)
     return asm_in_beats(config, data, lanes), result.beats, status
 
 
@@ -648,7 +651,8 @@
     """Command parser, shadow and active configuration and status packets of the block.
 
     Steps run to completion as soon as their link beats are given, so BUSY is only seen when the
-    caller sets running itself.
+    caller sets running itself. The model has no clock, so the caller says which steps had asm_out
+    held back (STALLED).
     """
 
     def __init__(self, lanes=LANES):
@@ -678,9 +682,9 @@
     def count_partial(self):
         self.dropped_partial = min(self.dropped_partial + 1, COUNTER_MAX)
 
-    def status(self, kind, tag=0, errors=0, pivot=False, nonfinite=False, location=0):
+    def status(self, kind, tag=0, errors=0, pivot=False, nonfinite=False, location=0, stalled=False):
         words = status_packet(kind, tag, errors, pivot, nonfinite, self.core_reset_seen, self.fabric_reset_seen,
-                              self.dropped_partial, self.dropped_status, location=location)
+                              self.dropped_partial, self.dropped_status, location=location, stalled=stalled)
         self.core_reset_seen = False
         self.fabric_reset_seen = False
         self.dropped_partial = 0
@@ -744,16 +748,18 @@
             return ("start", tag)
         return None
 
-    def finish_step(self, beats):
+    def finish_step(self, beats, stalled=False):
         """Run the started step on its link beats. Returns (result, status words)."""
         data = read_asm_in(self.active, beats, self.lanes)
         result = run_step(self.active, data, self.lanes)
         self.running = False
-        return result, self.status(STEP_DONE, self.tag, 0, result.pivot, result.nonfinite, result.pivot_location)
+        return result, self.status(STEP_DONE, self.tag, 0, result.pivot, result.nonfinite, result.pivot_location,
+                                   stalled)
 
-    def run(self, commands, link_beats):
+    def run(self, commands, link_beats, stalled=()):
         """Feed command beats in order, each started step taking its link beats from link_beats.
 
+        stalled holds one flag for each step started here, in order, and a missing flag is False.
         Returns (asm_out beats, status words, link beats taken, step results).
         """
         outputs = []
@@ -770,7 +776,8 @@
             count = asm_in_count(self.active, self.lanes)
             if taken + count > len(link_beats):
                 raise ValueError("step needs %d link beats, %d left" % (count, len(link_beats) - taken))
-            result, words = self.finish_step(link_beats[taken:taken + count])
+            stall = bool(stalled[len(results)]) if len(results) < len(stalled) else False
+            result, words = self.finish_step(link_beats[taken:taken + count], stall)
             taken += count
             outputs += result.beats
             statuses += words
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 12:26:26.178208475 +0000
+++ b/model/gen_cases.py	2026-12-23 12:26:50.247523955 +0000
@@ -526,7 +526,11 @@
 
 
 def expected(steps):
-    """Runs the block model over the steps of one case (from power-up) and returns the file contents."""
+    """Runs the block model over the steps of one case (from power-up) and returns the file contents.
+
+    The files are written for asm_out always ready, so STALLED is 0 in every packet. The testbench
+    sets the bit of each STEP_DONE from the back-pressure of its own run.
+    """
     block = model.Block(LANES)
     files = {"index": [], "cmd": [], "asm_in": [], "asm_out": [], "sts": []}
     summary = []
@@ -572,7 +576,7 @@
         summary = write_case(os.path.join(args.out, name), CASES[name]())
         print("%s: %d steps" % (name, len(summary)))
         for number, (commands, link, outputs, status) in enumerate(summary):
-            flags = [name for name, bit in (("pivot", 39), ("nonfinite", 38)) if status >> bit & 1]
+            flags = [name for name, bit in (("pivot", 39), ("nonfinite", 38), ("stalled", 37)) if status >> bit & 1]
             print("  step %d: %3d cmd %5d asm_in %4d asm_out  %s, errors %02x %s" % (
                 number, commands, link, outputs, kinds.get(status >> 56 & 0xF, "no status"), status >> 40 & 0x3F,
                 " ".join(flags)))
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 12:26:26.178280043 +0000
+++ b/model/test_model.py	2026-12-23 12:27:00.767238263 +0000
@@ -296,6 +296,28 @@
         result, words = block.finish_step(model.asm_in_beats(config, data))
         self.assertEqual((words[0] >> 39 & 1, words[1] >> 48), (0, 0))
 
+    def test_stalled_flag(self):
+        first = model.status_packet(model.STEP_DONE, 1, core_reset=True, fabric_reset=True)[0]
+        self.assertEqual(first, 0xD101C00000000001)
+        first = model.status_packet(model.STEP_DONE, 1, core_reset=True, fabric_reset=True, stalled=True)[0]
+        self.assertEqual(first, 0xD101C02000000001)
+        for kind in (model.STEP_REFUSED, model.PACKET_ERROR):
+            self.assertEqual(model.status_packet(kind, stalled=True)[0] >> 37 & 1, 0)
+
+        # the flag belongs to its own step
+        block = model.Block(LANES)
+        config = gen_cases.RESET_NETWORK
+        data = gen_cases.pivot_data(config, 25, {})
+        beats = model.asm_in_beats(config, data)
+        commands = model.config_packets(config) + model.step_start_packet(1) + model.step_start_packet(2)
+        outputs, words, taken, results = block.run(commands, beats + beats, stalled=[False, True])
+        self.assertEqual([w >> 37 & 1 for w in words[0::2]], [0, 1])
+        event = block.command(model.header(0, 0))
+        self.assertEqual(event[1][0] >> 37 & 1, 0)
+        outputs, words, taken, results = block.run(model.step_start_packet(3), beats)
+        self.assertEqual(words[0] >> 37 & 1, 0)
+        self.assertEqual(model.step_io(config, data, tag=3, stalled=True)[2], [words[0] | 1 << 37, words[1]])
+
     def test_order_of_issue_plays_no_part(self):
         config = model.Config([8, 8, 8, 20], [0] * 4, [B, 1, 2, 3], [1, 2, 3, 4])
         slots = model.lane_slots(config, 0)
