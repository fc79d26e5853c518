diff --git a/model/README.rst b/model/README.rst
index a2a985b..253c375 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -80,6 +80,9 @@ The model settles these points, and the case files follow them:
 * A fabric reset in mid-packet counts the partial packet once.
 * STEP_REFUSED and PACKET_ERROR packets carry PIVOT and NONFINITE as zero. PACKET_ERROR has no error
   bits and a step tag of 0.
+* The first bad pivot in STEP_DONE beat 1 [62:48] (release 1.2) is found from the step's data
+  alone (``first_bad_pivot``), by searching the rows in pipe, cell and pivot order and then the
+  dense solve. It is 0 in every other packet kind.
 * A back slot held because the lane's output buffer has no room does not advance the lane's slot
   index. The retirement order, and so the asm_out order, never depends on back-pressure.
 * The dense solve always runs, on unused junctions too (K = I, r = 0), and its pivots and y values
@@ -117,6 +120,11 @@ errors        14     configuration errors (bits 1 to 4 alone, 1 to 3 together, p
                      then two good steps
 resets        3      good steps of 16, 16 and 16 cells with full configuration for the reset
                      runs
+pivots        14     bad pivots of each kind at known locations, two pipes with the higher one
+                     factored first, two in one cell, a dense-solve pivot with pipe 0 unused,
+                     pipes behind unused ones, a clean step and a refused step after bad ones
+pivot_resets  6      steps of the resets network with bad pivots, played by the pivot_resets
+                     run around resets and a held status port
 ============  =====  ========================================================================
 
 Error bit 0 (a lane with more than four pipes) can't occur at one lane, because a cell count on
diff --git a/model/bts_model.py b/model/bts_model.py
index b60c245..48b980c 100644
--- a/model/bts_model.py
+++ b/model/bts_model.py
@@ -48,6 +48,9 @@ ERROR_BUSY = 1 << 5
 
 COUNTER_MAX = 0xFFFF
 
+# first bad pivot, status beat 1 [62:48]
+LOCATION_JUNCTION = 1 << 13
+
 
 # Configuration
 
@@ -424,11 +427,38 @@ class StepResult:
         self.big_s = None
         self.small_s = None
         self.pivot = False
+        self.pivot_location = 0
         self.nonfinite = False
         self.order = []
         self.beats = []
 
 
+def pivot_key(pipe, cell, pivot):
+    """Bits [62:49] of the location: JUNCTION, pipe, cell or junction index k, pivot."""
+    return (pipe << 9) | (cell << 2) | pivot
+
+
+def location_field(key):
+    return (key << 1) | 1
+
+
+def first_bad_pivot(forward, dense_pivots):
+    """Location field of the smallest bad pivot, or 0.
+
+    Rows are searched in increasing pipe number, cell and pivot, and the dense solve only when no
+    row met a bad pivot, which is the order of the key.
+    """
+    for pipe in sorted(forward):
+        for cell, row in enumerate(forward[pipe]):
+            for pivot, value in enumerate(row.pivots):
+                if fp32.is_bad_pivot(value):
+                    return location_field(pivot_key(pipe, cell, pivot))
+    for k, value in enumerate(dense_pivots):
+        if fp32.is_bad_pivot(value):
+            return location_field(LOCATION_JUNCTION | (k << 2))
+    return 0
+
+
 def run_step(config, data, lanes=LANES):
     result = StepResult()
     result.config = config
@@ -449,6 +479,7 @@ def run_step(config, data, lanes=LANES):
     result.big_s, result.small_s = junction_system(config, data, last_rows, lanes)
     result.y, dense_pivots = dense_solve(result.big_s, result.small_s)
     result.pivot |= any(fp32.is_bad_pivot(value) for value in dense_pivots)
+    result.pivot_location = first_bad_pivot(result.forward, dense_pivots)
     result.nonfinite |= any(fp32.is_nonfinite(value) for value in result.y)
 
     # back sweep
@@ -590,12 +621,14 @@ def step_start_packet(tag):
 
 
 def status_packet(kind, tag=0, errors=0, pivot=False, nonfinite=False, core_reset=False, fabric_reset=False,
-                  dropped_partial=0, dropped_status=0, cycles=0):
+                  dropped_partial=0, dropped_status=0, cycles=0, location=0):
     first = (MARKER << 60) | (kind << 56) | (1 << 48)
     first |= (int(core_reset) << 47) | (int(fabric_reset) << 46) | ((errors & 0x3F) << 40)
     first |= (int(pivot) << 39) | (int(nonfinite) << 38) | (tag & 0xFFFF)
-    second = (min(cycles, COUNTER_MAX) << 32) | (min(dropped_status, COUNTER_MAX) << 16)
-    second |= min(dropped_partial, COUNTER_MAX)
+    if kind != STEP_DONE or not pivot:
+        location = 0
+    second = ((location & 0x7FFF) << 48) | (min(cycles, COUNTER_MAX) << 32)
+    second |= (min(dropped_status, COUNTER_MAX) << 16) | min(dropped_partial, COUNTER_MAX)
     return [first, second]
 
 
@@ -607,7 +640,7 @@ def step_io(config, data, lanes=LANES, tag=0, core_reset=False, fabric_reset=Fal
     """
     result = run_step(config, data, lanes)
     status = status_packet(STEP_DONE, tag, 0, result.pivot, result.nonfinite, core_reset, fabric_reset,
-                           dropped_partial)
+                           dropped_partial, location=result.pivot_location)
     return asm_in_beats(config, data, lanes), result.beats, status
 
 
@@ -645,9 +678,9 @@ class Block:
     def count_partial(self):
         self.dropped_partial = min(self.dropped_partial + 1, COUNTER_MAX)
 
-    def status(self, kind, tag=0, errors=0, pivot=False, nonfinite=False):
+    def status(self, kind, tag=0, errors=0, pivot=False, nonfinite=False, location=0):
         words = status_packet(kind, tag, errors, pivot, nonfinite, self.core_reset_seen, self.fabric_reset_seen,
-                              self.dropped_partial, self.dropped_status)
+                              self.dropped_partial, self.dropped_status, location=location)
         self.core_reset_seen = False
         self.fabric_reset_seen = False
         self.dropped_partial = 0
@@ -716,7 +749,7 @@ class Block:
         data = read_asm_in(self.active, beats, self.lanes)
         result = run_step(self.active, data, self.lanes)
         self.running = False
-        return result, self.status(STEP_DONE, self.tag, 0, result.pivot, result.nonfinite)
+        return result, self.status(STEP_DONE, self.tag, 0, result.pivot, result.nonfinite, result.pivot_location)
 
     def run(self, commands, link_beats):
         """Feed command beats in order, each started step taking its link beats from link_beats.
@@ -815,7 +848,7 @@ def main():
 
         flags = ""
         for result in results:
-            flags += " pivot=%d nonfinite=%d" % (result.pivot, result.nonfinite)
+            flags += " pivot=%d nonfinite=%d location=%04x" % (result.pivot, result.nonfinite, result.pivot_location)
         print("step %d: %d cmd, %d asm_in, %d asm_out, %d sts%s" % ((number,) + counts + (flags,)))
         for result in results:
             if args.trace:
diff --git a/model/gen_cases.py b/model/gen_cases.py
index c1bf865..a1ac229 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -89,11 +89,12 @@ def network(cells, lanes, inlets=None, outlets=None):
 # Steps
 
 class Step:
-    def __init__(self, commands, config=None, data=None, extra=None):
+    def __init__(self, commands, config=None, data=None, extra=None, location=None):
         self.commands = commands
         self.config = config
         self.data = data
         self.extra = extra
+        self.location = location
 
     def link(self):
         if self.data is None:
@@ -101,12 +102,12 @@ class Step:
         return model.asm_in_beats(self.config, self.data, LANES, self.extra)
 
 
-def full_step(config, data, tag, extra=None):
-    return Step(model.config_packets(config) + model.step_start_packet(tag), config, data, extra)
+def full_step(config, data, tag, extra=None, location=None):
+    return Step(model.config_packets(config) + model.step_start_packet(tag), config, data, extra, location)
 
 
-def start_only(config, data, tag):
-    return Step(model.step_start_packet(tag), config, data)
+def start_only(config, data, tag, location=None):
+    return Step(model.step_start_packet(tag), config, data, location=location)
 
 
 def refused(config, tag):
@@ -345,6 +346,162 @@ def resets():
     return [full_step(config, step_data(config, 801 + k), 0x0701 + k) for k in range(3)]
 
 
+# First bad pivot
+
+POS_ZERO = 0x00000000
+SUBNORMAL = 0x00400000
+QNAN = 0x7FC00000
+ZERO = "zero"
+TINY = "subnormal"
+INFINITE = "infinite"
+NAN = "nan"
+
+
+def location(pipe, cell, pivot):
+    return model.location_field(model.pivot_key(pipe, cell, pivot))
+
+
+def junction_location(k):
+    return model.location_field(model.LOCATION_JUNCTION | (k << 2))
+
+
+def factor_cell(values, diagonal, b10=0):
+    """Cell record with A = 0, so that B' = B, and B upper triangular with the given diagonal.
+
+    The pivots are then exactly the diagonal, except that a bad pivot turns the later ones of the
+    cell to NaN through its reciprocal. With b10 set, u11 = b11 - b10 b01 / b00 instead.
+    """
+    record = values.cell()
+    record[0:9] = [0] * 9
+    b = [diagonal[0], values.uniform(-0.5, 0.5), values.uniform(-0.5, 0.5),
+         b10, diagonal[1], values.uniform(-0.5, 0.5),
+         0, 0, diagonal[2]]
+    record[9:18] = b
+    return record
+
+
+def bad_cell(values, pivots):
+    """Cell whose pivots listed in pivots (index to kind) are bad and the others are about 6."""
+    diagonal = [values.signed(5.0, 8.0) for _ in range(3)]
+    b10 = 0
+    for pivot, kind in pivots.items():
+        if kind == ZERO:
+            diagonal[pivot] = POS_ZERO
+        elif kind == INFINITE:
+            diagonal[pivot] = POS_INF if pivot != 1 else NEG_INF
+        elif kind == NAN:
+            diagonal[pivot] = QNAN
+        elif kind == TINY and pivot == 0:
+            diagonal[0] = SUBNORMAL
+        elif kind == TINY and pivot == 1:
+            # b00 = 1, b10 = 2^-100, b01 = 2^-27 and b11 = 2^-126: u11 = 2^-127 is subnormal
+            diagonal[0] = fp32.ONE
+            diagonal[1] = fp32.from_float(2.0 ** -126)
+            b10 = fp32.from_float(2.0 ** -100)
+        else:
+            raise ValueError("no %s pivot %d" % (kind, pivot))
+    record = factor_cell(values, diagonal, b10)
+    if b10:
+        record[10] = fp32.from_float(2.0 ** -27)
+    return record
+
+
+def pivot_data(config, seed, bad):
+    """Step data with bad pivots planted, bad = {(pipe, cell): {pivot: kind}}."""
+    data = step_data(config, seed)
+    values = Values(seed + 1000)
+    for (pipe, cell), pivots in sorted(bad.items()):
+        data.cells[pipe][cell] = bad_cell(values, pivots)
+    return data
+
+
+# four pipes of 8, pipe k from junction k to k+1 except pipe 0, which starts at a boundary
+PIVOT_NETWORK = network([8] * 4, [0] * 4,
+                        [B, 1, 2, 3],
+                        [1, 2, 3, 4])
+
+
+def pivots():
+    steps = []
+    tag = 0x0A01
+
+    def add(make, config, bad, expected):
+        nonlocal tag
+        steps.append(make(config, pivot_data(config, 0x0A00 + tag, bad), tag, location=expected))
+        tag += 1
+
+    # one pivot of each kind, every pivot position of the factor among them
+    add(full_step, PIVOT_NETWORK, {(2, 5): {1: ZERO}}, location(2, 5, 1))
+    add(start_only, PIVOT_NETWORK, {(0, 3): {1: TINY}}, location(0, 3, 1))
+    add(start_only, PIVOT_NETWORK, {(3, 0): {0: INFINITE}}, location(3, 0, 0))
+    add(start_only, PIVOT_NETWORK, {(0, 4): {2: NAN}}, location(0, 4, 2))
+
+    # pipe 3 is the longest and leads the lane, so its cell 0 is factored before cell 5 of pipe 0
+    longest_last = network([8, 8, 8, 20], [0] * 4, [B, 1, 2, 3], [1, 2, 3, 4])
+    add(full_step, longest_last, {(3, 0): {0: ZERO}, (0, 5): {0: NAN}}, location(0, 5, 0))
+
+    # u11 and u22 of one cell
+    add(full_step, PIVOT_NETWORK, {(1, 2): {1: ZERO, 2: INFINITE}}, location(1, 2, 1))
+
+    # no bad pivot after a step with one
+    add(start_only, PIVOT_NETWORK, {}, 0)
+
+    # pipe 0 unused and only u_17,17 of the dense solve zero: junction 5 is pipe 3's outlet, with
+    # G = 0 and K = diag(1, 1, 0), so S_55 = K
+    junction_only = network([0, 8, 8, 8], [0] * 4, [B, B, 0, 1], [B, 0, 1, 5])
+    data = pivot_data(junction_only, 0x0B01, {})
+    data.junctions[5] = ([fp32.ONE, 0, 0, 0, fp32.ONE, 0, 0, 0, 0], data.junctions[5][1])
+    data.g[3] = [0] * 9
+    steps.append(full_step(junction_only, data, tag, location=junction_location(17)))
+    tag += 1
+
+    # pipes 0 and 2 unused: pipe 3 is the lane's local pipe 1
+    add(full_step, network([0, 10, 0, 12], [0] * 4, [B, B, B, B], [B, 0, B, 0]), {(3, 1): {0: ZERO}},
+        location(3, 1, 0))
+
+    # pipe 3 alone, with 128 cells, and its last u22 bad (0x0FFD)
+    add(full_step, network([0, 0, 0, 128], [0] * 4), {(3, 127): {2: ZERO}}, location(3, 127, 2))
+
+    # all four pipes used, and the next step's pipe table (pipe 0 unused) arrives while this one
+    # runs: pipe 1 must not be read as pipe 2 of the new table
+    add(full_step, PIVOT_NETWORK, {(1, 3): {0: ZERO}}, location(1, 3, 0))
+    shifted = network([0, 8, 8, 8], [0] * 4, [B, B, 2, 3], [B, 2, 3, 4])
+    add(full_step, shifted, {(2, 6): {1: NAN}}, location(2, 6, 1))
+
+    # refused after a step with a bad pivot (its empty table arrives during that step), then a clean
+    # step on a new table
+    steps.append(refused(network([0] * 4, [0] * 4), tag))
+    tag += 1
+    add(full_step, PIVOT_NETWORK, {}, 0)
+    return steps
+
+
+# pipes 0, 1 and 3 of 16 cells, as the resets case
+RESET_NETWORK = network([16, 16, 0, 16], [0] * 4,
+                        [B, 0, B, 1],
+                        [0, 1, B, 2])
+
+
+def pivot_resets():
+    config = RESET_NETWORK
+    # step 0 is aborted by a core reset when the bench plays it again, step 1 follows the reset,
+    # step 2 must not see step 0's smaller location, step 3 runs through a fabric reset and steps 4
+    # and 5 wait behind a held status port
+    plan = [
+        (full_step, {(0, 1): {0: ZERO}}, location(0, 1, 0)),
+        (full_step, {}, 0),
+        (start_only, {(3, 5): {2: INFINITE}}, location(3, 5, 2)),
+        (start_only, {(1, 10): {1: NAN}}, location(1, 10, 1)),
+        (start_only, {(3, 15): {0: ZERO}}, location(3, 15, 0)),
+        (start_only, {(0, 0): {0: TINY}, (1, 0): {1: ZERO}}, location(0, 0, 0)),
+    ]
+    steps = []
+    for number, (make, bad, expected) in enumerate(plan):
+        tag = 0x0B01 + number
+        steps.append(make(config, pivot_data(config, 0x0B00 + tag, bad), tag, location=expected))
+    return steps
+
+
 CASES = {
     "workload": workload,
     "uneven": uneven,
@@ -354,6 +511,8 @@ CASES = {
     "irregular": irregular,
     "errors": errors,
     "resets": resets,
+    "pivots": pivots,
+    "pivot_resets": pivot_resets,
 }
 
 
@@ -378,6 +537,9 @@ def expected(steps):
             raise RuntimeError("step took %d of %d link beats" % (taken, len(link)))
         if step.config is not None and block.active != step.config:
             raise RuntimeError("the packets did not give the intended configuration")
+        if step.location is not None and [r.pivot_location for r in results] != [step.location]:
+            raise RuntimeError("first bad pivot at %s, intended %04x" % (
+                " ".join("%04x" % r.pivot_location for r in results), step.location))
         files["index"] += [len(step.commands), len(link), len(outputs), len(statuses)]
         files["cmd"] += step.commands
         files["asm_in"] += link
diff --git a/model/test_model.py b/model/test_model.py
index 309a9f7..0bb7c33 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -240,6 +240,119 @@ class Packets(unittest.TestCase):
         self.assertEqual(decoded.g, data.g)
 
 
+class FirstBadPivot(unittest.TestCase):
+    class Row:
+        def __init__(self, pivots):
+            self.pivots = pivots
+
+    def rows(self, count, bad):
+        """Forward rows with good pivots, and the (cell, pivot) pairs of bad set to zero."""
+        rows = [self.Row([fp32.ONE] * 3) for _ in range(count)]
+        for cell, pivot in bad:
+            rows[cell].pivots[pivot] = 0
+        return rows
+
+    def step(self, config, bad):
+        data = gen_cases.pivot_data(config, 21, bad)
+        return model.run_step(config, data, LANES)
+
+    def test_interface_examples(self):
+        result = self.step(gen_cases.PIVOT_NETWORK, {(2, 5): {1: gen_cases.ZERO}})
+        self.assertTrue(result.pivot)
+        self.assertEqual(result.pivot_location, 0x082B)
+        forward = {0: self.rows(1, [(0, 0)]), 3: self.rows(128, [(127, 2)])}
+        good = [fp32.ONE] * model.UNKNOWNS
+        self.assertEqual(model.first_bad_pivot(forward, good), 0x0001)
+        self.assertEqual(model.first_bad_pivot({3: forward[3]}, good), 0x0FFD)
+        dense = list(good)
+        dense[17] = 0
+        self.assertEqual(model.first_bad_pivot({1: self.rows(8, [])}, dense), 0x4089)
+        dense[0] = fp32.QNAN
+        self.assertEqual(model.first_bad_pivot({1: self.rows(8, [])}, dense), 0x4001)
+        self.assertEqual(model.first_bad_pivot({1: self.rows(8, [(7, 2)])}, dense), 0x043D)
+
+    def test_status_beat_one(self):
+        block = model.Block(LANES)
+        config = gen_cases.PIVOT_NETWORK
+        for beat in model.config_packets(config):
+            block.command(beat)
+        block.command(model.step_start_packet(1)[0])
+        data = gen_cases.pivot_data(config, 22, {(2, 5): {1: gen_cases.ZERO}})
+        result, words = block.finish_step(model.asm_in_beats(config, data))
+        self.assertEqual(words[0] >> 39 & 1, 1)
+        self.assertEqual(words[1], 0x082B000000000000)
+
+        # a refused step and a malformed header after it carry 0
+        block.command(model.step_start_packet(2)[0])
+        event = block.command(model.step_start_packet(3)[0])
+        self.assertEqual(event[1][0] >> 56 & 0xF, model.STEP_REFUSED)
+        self.assertEqual(event[1][1] >> 48, 0)
+        event = block.command(model.header(0, 0))
+        self.assertEqual(event[1][0] >> 56 & 0xF, model.PACKET_ERROR)
+        self.assertEqual(event[1][1] >> 48, 0)
+
+        # the running step's own pivots, none
+        data = gen_cases.pivot_data(config, 23, {})
+        result, words = block.finish_step(model.asm_in_beats(config, data))
+        self.assertEqual((words[0] >> 39 & 1, words[1] >> 48), (0, 0))
+
+    def test_order_of_issue_plays_no_part(self):
+        config = model.Config([8, 8, 8, 20], [0] * 4, [B, 1, 2, 3], [1, 2, 3, 4])
+        slots = model.lane_slots(config, 0)
+        self.assertLess(slots.index((3, 0)), slots.index((0, 5)))
+        result = self.step(config, {(3, 0): {0: gen_cases.ZERO}, (0, 5): {0: gen_cases.NAN}})
+        self.assertEqual(result.pivot_location, 0x0029)
+
+    def test_lowest_pivot_of_a_cell(self):
+        result = self.step(gen_cases.PIVOT_NETWORK, {(1, 2): {1: gen_cases.ZERO, 2: gen_cases.INFINITE}})
+        self.assertEqual(result.pivot_location, 0x0413)
+
+    def test_pipe_number_behind_unused_pipes(self):
+        config = model.Config([0, 10, 0, 12], [0] * 4, [B] * 4, [B, 0, B, 0])
+        result = self.step(config, {(3, 1): {0: gen_cases.ZERO}})
+        self.assertEqual(result.pivot_location, 0x0C09)
+
+    def test_junction_only_with_pipe_zero_unused(self):
+        steps = [step for step in gen_cases.pivots() if step.location == 0x4089]
+        self.assertEqual(len(steps), 1)
+        result = model.run_step(steps[0].config, steps[0].data, LANES)
+        self.assertTrue(result.pivot)
+        self.assertEqual(result.pivot_location, 0x4089)
+
+    def test_each_kind_of_bad_pivot(self):
+        kinds = [gen_cases.ZERO, gen_cases.TINY, gen_cases.INFINITE, gen_cases.NAN]
+        for kind in kinds:
+            for pivot in range(3):
+                if kind == gen_cases.TINY and pivot == 2:
+                    continue
+                result = self.step(gen_cases.PIVOT_NETWORK, {(3, 6): {pivot: kind}})
+                self.assertEqual(result.pivot_location, model.location_field((3 << 9) | (6 << 2) | pivot),
+                                 "%s pivot %d" % (kind, pivot))
+
+    def test_valid_bit_is_pivot(self):
+        for step in gen_cases.pivots() + gen_cases.pivot_resets():
+            if step.data is None:
+                continue
+            result = model.run_step(step.config, step.data, LANES)
+            self.assertEqual(result.pivot_location & 1, int(result.pivot))
+            self.assertEqual(result.pivot_location, step.location)
+
+    def test_core_reset_clears_location(self):
+        block = model.Block(LANES)
+        config = gen_cases.RESET_NETWORK
+        for beat in model.config_packets(config):
+            block.command(beat)
+        block.command(model.step_start_packet(1)[0])
+        block.core_reset()
+        for beat in model.config_packets(config):
+            block.command(beat)
+        block.command(model.step_start_packet(2)[0])
+        data = gen_cases.pivot_data(config, 24, {})
+        result, words = block.finish_step(model.asm_in_beats(config, data))
+        self.assertEqual(words[0] >> 47 & 1, 1)
+        self.assertEqual(words[1] >> 48, 0)
+
+
 class Cases(unittest.TestCase):
     def names(self):
         return sorted(gen_cases.CASES)
