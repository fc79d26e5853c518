diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-23 12:40:33.424540656 +0000
+++ b/tb/README.rst	2026-12-23 12:40:53.552706040 +0000
@@ -13,11 +13,19 @@
 ---------------
 
 * Every ``asm_out`` beat, bit for bit and in order, against ``asm_out.hex``.
-* Every status packet, field by field (kind, error bits, PIVOT, NONFINITE, step tag, reset flags,
-  the first-bad-pivot location with bit 63, both counters and the zero bits), against ``sts.hex`` or against the bench's own expectation in
-  the runs that inject packets or resets. The solve cycles of a STEP_DONE must equal the bench's
-  own count, t_out - t_in, where t_in and t_out are the core edges of the step's last ``asm_in``
-  and last ``asm_out`` beats. They are zero in every other packet.
+* Every status packet, field by field (kind, error bits, PIVOT, NONFINITE, STALLED, step tag, reset
+  flags, the first-bad-pivot location with bit 63, both counters and the zero bits), against
+  ``sts.hex`` or against the bench's own expectation in the runs that inject packets or resets.
+  The solve cycles of a STEP_DONE must equal the bench's own count, t_out - t_in, where t_in and
+  t_out are the core edges of the step's last ``asm_in`` and last ``asm_out`` beats. They are zero
+  in every other packet.
+* STALLED (beat 0 [37]) of every STEP_DONE, against the bench's own record of back-pressure. The
+  bench counts the core edges at which ``asm_out_valid`` is high and ``asm_out_ready`` low while a
+  beat of the step is on offer, and the bit must be set exactly when that count is not zero. Only
+  the step's own beats can be offered between the edge that takes its STEP_START and its
+  STEP_DONE, so the count covers the whole step. STEP_REFUSED and PACKET_ERROR must carry 0. The
+  case files always give 0, because the model writes them for ``asm_out`` always ready, and the
+  bench replaces the bit of each STEP_DONE with its own.
 * No status packet, ``asm_out`` beat or taken ``asm_in`` beat beyond those expected, and every
   offered ``asm_in`` beat taken.
 * The handshake rules on the outputs, as concurrent assertions: ``asm_out`` and ``sts_out`` hold
@@ -57,7 +65,7 @@
 Runs
 ----
 
-The bench has twelve runs, each chosen by its plusargs:
+The bench has thirteen runs, each chosen by its plusargs:
 
 ================================  ============  ==============================================
 plusargs                          case          what the run adds
@@ -184,6 +192,25 @@
 
 The pivots, pivot_resets and special runs fail on an RTL that always sends 0 in [62:48].
 
+**core_reset**, once its own steps are done (below), goes on with STALLED. It plays step 0 of the
+resets case with ``asm_out`` always ready, so STALLED must be
+0, and step 1 with ``asm_out_ready`` low for exactly one edge while the middle beat is on offer, so
+it must be 1. A malformed header follows while the block still holds step 1's flag, and its
+PACKET_ERROR must carry 0. Step 2 then runs without back-pressure and must report 0 again. It is
+repeated twice on its kept configuration, with one stalled edge on its first beat and then on its
+last, and both must report 1. The bench checks that each of these steps saw exactly the stalled
+edges it asked for.
+
+The STALLED part ends with step 2 started again and its middle beat held, so that several stalled edges are
+recorded, and ``core_rst_n`` falls alone while the beat waits. No beat or status packet of that
+step may appear. A lone STEP_START is offered from the first fabric edge after the release and
+must be taken 4 to 5 fabric edges later, as the earliest step start a host can make. The reset has
+cleared the configuration, so it is refused with "no used pipe", [47] set and STALLED 0. Step 2
+sent whole after it has no back-pressure and must report 0.
+
+On the RTL of release 1.3, which leaves [37] at 0, the stalls, fab_reset (the STEP_DONE at R waits
+for its last beat) and core_reset runs fail.
+
 Running
 -------
 
@@ -223,6 +250,40 @@
 The bench entry of design.json carries the plusargs above, ``tests/cases`` as its data and the
 time scale of 1 ns/1 ps.
 
+Faults in the STALLED logic
+---------------------------
+
+``tests/eco/stall_mutants.sh`` plants eight faults, one at a time, in a copy of the ``rtl/`` of a
+tree made by ``eco/make_tree.sh``, and plays every run of that tree's design.json on each. It
+prints the runs that fail and exits 1 if a fault passes them all::
+
+   eco/make_tree.sh /var/tmp/eco_tree
+   bash /var/tmp/eco_tree/tests/eco/stall_mutants.sh /var/tmp/eco_mutants
+   bash /var/tmp/eco_tree/tests/eco/stall_mutants.sh /var/tmp/eco_mutants --verilator-only
+
+=========================  ==================================================  =====================
+fault                      change                                              runs that fail
+=========================  ==================================================  =====================
+no_beat_sent               sets on ``valid_seen`` alone                        all but stalls
+clear_on_rst_only          cleared by ``rst``, not by the step start           core_reset
+never_cleared              never cleared                                       all but stalls, and
+                                                                               core_reset alone in
+                                                                               Verilator
+snap_without_done_load     ``snap_stalled`` loads the flag for every packet    fab_reset, core_reset
+live_flag_in_beat          beat 0 [37] from ``flag_stalled``, not the snap     fab_reset, core_reset
+valid_seen_with_ready      ``valid_seen <= main_valid & asm_out_ready``        stalls, fab_reset,
+                                                                               core_reset
+set_without_valid          sets on ``!beat_sent`` alone                        all but stalls
+flag_in_bit_36             the snap drives [36] instead of [37]                stalls, fab_reset,
+                                                                               core_reset
+=========================  ==================================================  =====================
+
+In the four-state simulator a flag that is never cleared stays unknown from power-up, and every
+STEP_DONE fails. Verilator starts it at 0, so only the step after a stalled one shows the fault.
+The clear by the core reset can't be seen at the ports. Every STEP_DONE belongs to a step that
+started after the last core reset, and that start clears the flag again before the step's first
+beat, so an RTL that clears the flag on the step start alone passes every run.
+
 Surviving mutants
 -----------------
 
diff -ruN a/tb/bts_tb.sv b/tb/bts_tb.sv
--- a/tb/bts_tb.sv	2026-12-23 12:40:33.424579234 +0000
+++ b/tb/bts_tb.sv	2026-12-23 12:43:33.704441378 +0000
@@ -380,6 +380,7 @@
   logic [63:0] status_first [0:STATUS_QUEUE_DEPTH-1];
   logic [63:0] status_second [0:STATUS_QUEUE_DEPTH-1];
   string status_label [0:STATUS_QUEUE_DEPTH-1];
+  int status_group [0:STATUS_QUEUE_DEPTH-1];
   int status_queued = 0;
   int status_checked = 0;
   int status_beats = 0;
@@ -387,6 +388,22 @@
   longint sts_watch_from = 0;
   longint sts_valid_edge = 0;
 
+  // Back-pressure record
+  //
+  // The asm_out beats queued for one step form a group, and the core monitor counts the stalled
+  // edges (asm_out_valid high, asm_out_ready low) of the group whose beat is on offer. Only a step's
+  // own beats are offered between the edge that takes its STEP_START and its STEP_DONE, so a
+  // STEP_DONE must carry STALLED exactly when its group has a stalled edge. out_stall_beat asks for
+  // a single stalled edge on one queued beat.
+
+  localparam int GROUP_DEPTH = 1024;
+
+  int out_group [0:OUT_QUEUE_DEPTH-1];
+  int group_stalls [0:GROUP_DEPTH-1];
+  int groups_pushed = 0;
+  int out_stall_beat = -1;
+  int out_stall_done = -1;
+
   // Stalls and gaps
   //
   // Each stream draws from its own xorshift generator, seeded from +seed, so that a run repeats
@@ -433,6 +450,7 @@
     int length;
     bit in_fire;
     bit out_fire;
+    bit out_stalled;
     logic [31:0] value;
     logic [95:0] expected;
 
@@ -477,6 +495,11 @@
 
     // results out
     out_fire = asm_out_valid === 1'b1 && asm_out_ready === 1'b1;
+    out_stalled = asm_out_valid === 1'b1 && asm_out_ready !== 1'b1;
+    if (out_stalled && out_taken < out_queued)
+      group_stalls[out_group[out_taken]] <= group_stalls[out_group[out_taken]] + 1;
+    if (out_stalled && out_taken == out_stall_beat)
+      out_stall_done <= out_stall_beat;
     if (out_fire) begin
       expected = case_asm_out[out_queue[out_taken]];
       if (out_taken >= out_queued)
@@ -494,6 +517,9 @@
     length = stall_length(value, 40);
     if (out_taken + (out_fire ? 1 : 0) == out_hold_beat) begin
       asm_out_ready <= now_ps() + core_step_ps >= out_release_ps;
+    end else if (out_taken + (out_fire ? 1 : 0) == out_stall_beat && out_stall_done != out_stall_beat
+                 && !(out_stalled && out_taken == out_stall_beat)) begin
+      asm_out_ready <= 1'b0;
     end else if (!stalls) begin
       asm_out_ready <= 1'b1;
     end else if (gap_out > 0) begin
@@ -535,11 +561,12 @@
       5: return "error bits";
       6: return "PIVOT";
       7: return "NONFINITE";
-      8: return "beat 0 [37:16]";
-      9: return "step tag";
-      10: return "beat 1 [63:48]";
-      11: return "solve cycles";
-      12: return "dropped status packets";
+      8: return "STALLED";
+      9: return "beat 0 [36:16]";
+      10: return "step tag";
+      11: return "beat 1 [63:48]";
+      12: return "solve cycles";
+      13: return "dropped status packets";
       default: return "dropped partial packets";
     endcase
   endfunction
@@ -557,11 +584,12 @@
       5: begin high = 45; low = 40; end
       6: begin high = 39; low = 39; end
       7: begin high = 38; low = 38; end
-      8: begin high = 37; low = 16; end
-      9: begin high = 15; low = 0; end
-      10: begin high = 127; low = 112; end
-      11: begin high = 111; low = 96; end
-      12: begin high = 95; low = 80; end
+      8: begin high = 37; low = 37; end
+      9: begin high = 36; low = 16; end
+      10: begin high = 15; low = 0; end
+      11: begin high = 127; low = 112; end
+      12: begin high = 111; low = 96; end
+      13: begin high = 95; low = 80; end
       default: begin high = 79; low = 64; end
     endcase
     return ((128'd1 << (high - low + 1)) - 128'd1) << low;
@@ -577,6 +605,7 @@
     logic [127:0] expected;
     logic [127:0] mask;
     longint solve_edges;
+    int stall_edges;
 
     fab_edge <= fab_edge + 1;
     // a pulse that ended before this edge makes it the first edge of the release
@@ -639,8 +668,13 @@
         if (expected[59:56] == KIND_STEP_DONE)
           solve_edges = out_last_edge - in_last_edge > 64'hFFFF ? 64'hFFFF : out_last_edge - in_last_edge;
         expected[111:96] = solve_edges[15:0];
+        // STALLED of a STEP_DONE from the bench's own record, zero otherwise
+        stall_edges = 0;
+        if (expected[59:56] == KIND_STEP_DONE && status_group[status_checked] >= 0)
+          stall_edges = group_stalls[status_group[status_checked]];
+        expected[37] = stall_edges > 0;
         ok = 1'b1;
-        for (int field = 0; field < 14; field++) begin
+        for (int field = 0; field < 15; field++) begin
           mask = field_mask(field);
           if ((got & mask) !== (expected & mask)) begin
             check_failed($sformatf("%s: status %s is %0h, expected %0h", status_label[status_checked],
@@ -792,17 +826,24 @@
   task automatic push_step_outputs(input int step);
     if (out_queued + out_count[step] > OUT_QUEUE_DEPTH)
       abort_run("bench asm_out queue is full");
-    for (int i = 0; i < out_count[step]; i++)
+    if (groups_pushed == GROUP_DEPTH)
+      abort_run("bench back-pressure record is full");
+    for (int i = 0; i < out_count[step]; i++) begin
       out_queue[out_queued + i] = out_first[step] + i;
+      out_group[out_queued + i] = groups_pushed;
+    end
     out_queued = out_queued + out_count[step];
+    groups_pushed = groups_pushed + 1;
   endtask
 
+  // A STEP_DONE belongs to the step whose outputs were queued last
   task automatic expect_status(input logic [63:0] first, input logic [63:0] second, input string what);
     if (status_queued == STATUS_QUEUE_DEPTH)
       abort_run("bench status queue is full");
     status_first[status_queued] = first;
     status_second[status_queued] = second;
     status_label[status_queued] = what;
+    status_group[status_queued] = first[59:56] == KIND_STEP_DONE ? groups_pushed - 1 : -1;
     status_queued = status_queued + 1;
   endtask
 
@@ -1019,10 +1060,10 @@
 
     // STEP_START alone: the configuration of the last good step must still be in place
     expect_status(status_word(KIND_STEP_REFUSED, ERROR_BUSY, 16'h0E02), 64'd0, "STEP_START during a step");
-    expect_done(good, 1'b0, 1'b0, 0, 0, "repeated step");
-    status_first[status_queued - 1][15:0] = 16'h0E01;
     push_step_inputs(good);
     push_step_outputs(good);
+    expect_done(good, 1'b0, 1'b0, 0, 0, "repeated step");
+    status_first[status_queued - 1][15:0] = 16'h0E01;
     push_command(header(OP_STEP_START, 8'd0, 48'h0000_0000_0E01));
     wait_until(UNTIL_INPUTS, in_queued, step_limit(good), "repeated step");
     push_command(header(OP_STEP_START, 8'd0, 48'h0000_0000_0E02));
@@ -1387,6 +1428,106 @@
     wait_until(UNTIL_STATUS, status_queued, 4000, "steps 4 and 5 after the status port is released");
   endtask
 
+  // STALLED on the resets case, after the core reset run. Step 0 runs without back-pressure, step 1 with exactly one stalled
+  // edge in mid-step, and a malformed header and step 2 follow with the flag still set inside the
+  // block. Step 2 is then repeated with one stalled edge on its first beat and on its last. A core
+  // reset alone then hits step 2 again while a beat is held, and a lone STEP_START offered from the
+  // first fabric edge of the release is refused, since the reset cleared the configuration. Step 2
+  // sent whole after it has no back-pressure.
+  task automatic run_stall_flag();
+    int hold;
+    longint release_edge;
+    if (step_count < 3 || out_count[1] < 3 || out_count[2] < 3)
+      abort_run("resets case needs three good steps");
+    watchdog_edges = core_edge + 6 * case_cycles + 20000;
+
+    // The core reset part before has sent the reset flags of power-up, so step 0 reports none.
+    push_step_inputs(0);
+    push_step_outputs(0);
+    expect_done(0, 1'b0, 1'b0, 0, 0, "step 0");
+    push_step_commands(0, 1'b0);
+    wait_until(UNTIL_STATUS, status_queued, step_limit(0), "step 0");
+    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(0), "step 0");
+    check_stall_edges(0, "step 0 without back-pressure");
+    out_stall_beat = out_queued + out_count[1] / 2;
+    play_step(1, 1'b0);
+    check_stall_edges(1, "step 1 with one stalled edge in mid-step");
+
+    expect_status(status_word(KIND_PACKET_ERROR, 6'd0, 16'd0), 64'd0, "malformed header after a stalled step");
+    push_command(header(4'd0, 8'd0, 48'd0));
+    wait_until(UNTIL_STATUS, status_queued, 2000, "malformed header after a stalled step");
+    play_step(2, 1'b0);
+    check_stall_edges(0, "step 2 without back-pressure");
+
+    repeat_step(2, 16'h0C21, 0, "step 2 with one stalled edge on its first beat");
+    repeat_step(2, 16'h0C22, out_count[2] - 1, "step 2 with one stalled edge on its last beat");
+    out_stall_beat = -1;
+
+    // core reset while a beat is held
+    hold = out_queued + out_count[2] / 2;
+    out_hold_beat = hold;
+    out_release_ps = 64'h7FFF_FFFF_FFFF_FFFF;
+    push_step_inputs(2);
+    push_step_outputs(2);
+    push_command(header(OP_STEP_START, 8'd0, 48'h0000_0000_0C23));
+    wait_until(UNTIL_OUTPUTS, hold, step_limit(2), "step 2 up to the held beat");
+    while (asm_out_valid !== 1'b1)
+      @(posedge core_clk);
+    wait_core(4);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    $display("[%t] core reset asserted with beat %0d of step 2 held, %0d stalled edges", $time, out_count[2] / 2,
+             group_stalls[groups_pushed - 1]);
+    if (group_stalls[groups_pushed - 1] > 0)
+      passed = passed + 1;
+    else
+      check_failed("no stall recorded before the core reset");
+    wait_core(6);
+    out_hold_beat = -1;
+    out_queued = out_taken;
+    @(posedge fab_clk);
+    #0.21;
+    core_rst_n = 1'b1;
+    release_edge = fab_edge;
+
+    expect_status(status_word(KIND_STEP_REFUSED, ERROR_NO_PIPE, 16'h0C24) | 64'h0000_8000_0000_0000, 64'd0,
+                  "STEP_START at once after the core reset");
+    first_command(header(OP_STEP_START, 8'd0, 48'h0000_0000_0C24), release_edge, CMD_OPEN_CORE_MIN,
+                  CMD_OPEN_CORE_MAX, "cmd_in first taken after the core reset");
+    push_step_inputs(2);
+    push_step_outputs(2);
+    expect_done(2, 1'b0, 1'b0, 0, 0, "step 2 after the core reset");
+    push_step_commands(2, 1'b0);
+    wait_until(UNTIL_STATUS, status_queued, step_limit(2), "step 2 after the core reset");
+    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(2), "step 2 after the core reset");
+    check_stall_edges(0, "step 2 after the core reset");
+  endtask
+
+  // The step again on its kept configuration, with one stalled edge on the beat at offset
+  task automatic repeat_step(input int step, input logic [15:0] tag, input int offset, input string what);
+    out_stall_beat = out_queued + offset;
+    push_step_inputs(step);
+    push_step_outputs(step);
+    expect_done(step, 1'b0, 1'b0, 0, 0, what);
+    status_first[status_queued - 1][15:0] = tag;
+    push_command(header(OP_STEP_START, 8'd0, {32'd0, tag}));
+    wait_until(UNTIL_STATUS, status_queued, step_limit(step), what);
+    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(step), what);
+    check_stall_edges(1, what);
+  endtask
+
+  // The run's own back-pressure, so that the flag is seen both ways
+  task automatic check_stall_edges(input int count, input string what);
+    int edges;
+    edges = group_stalls[groups_pushed - 1];
+    if (edges == count) begin
+      $display("[%t] %s: %0d stalled edges", $time, what, edges);
+      passed = passed + 1;
+    end else begin
+      check_failed($sformatf("%s: %0d stalled edges, expected %0d", what, edges, count));
+    end
+  endtask
+
   // Sequencer
 
   initial begin : sequencer
@@ -1416,7 +1557,10 @@
     endcase
     case (test_name)
       "errors": run_errors();
-      "core_reset": run_core_reset();
+      "core_reset": begin
+        run_core_reset();
+        run_stall_flag();
+      end
       "fab_reset": run_fab_reset();
       "pivot_resets": run_pivot_resets();
       "workload", "uneven", "junctions", "pivots": play_case(1'b1);
diff -ruN a/tests/eco/stall_mutants.sh b/tests/eco/stall_mutants.sh
--- a/tests/eco/stall_mutants.sh	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/eco/stall_mutants.sh	2026-12-23 12:40:33.428457654 +0000
@@ -0,0 +1,61 @@
+#!/usr/bin/env bash
+# Faults in the STALLED logic, each of which must fail a bench run (usage in tb/README.rst)
+set -u
+tree=$(cd "$(dirname "$0")/../.." && pwd)
+work=${1:?usage: stall_mutants.sh WORKDIR [--sim-only|--verilator-only]}
+mode=${2:---sim-only}
+mkdir -p "$work"
+work=$(cd "$work" && pwd)
+
+# name, file, text, replacement (\n for a line break)
+mutants=(
+  "no_beat_sent|bts_asm_out.v|else if (valid_seen & !beat_sent)|else if (valid_seen)"
+  "clear_on_rst_only|bts_asm_out.v|if (restart)\n      stalled <= 1'b0;|if (rst)\n      stalled <= 1'b0;"
+  "never_cleared|bts_asm_out.v|if (restart)\n      stalled <= 1'b0;\n    else if|if"
+  "snap_without_done_load|bts_config.v|snap_stalled <= done_load & flag_stalled;|snap_stalled <= flag_stalled;"
+  "live_flag_in_beat|bts_config.v|snap_nonfinite, snap_stalled, 21'd0|snap_nonfinite, flag_stalled, 21'd0"
+  "valid_seen_with_ready|bts_asm_out.v|valid_seen <= main_valid;|valid_seen <= main_valid & asm_out_ready;"
+  "set_without_valid|bts_asm_out.v|else if (valid_seen & !beat_sent)|else if (!beat_sent)"
+  "flag_in_bit_36|bts_config.v|snap_stalled, 21'd0|1'b0, snap_stalled, 20'd0"
+)
+
+survivors=0
+for entry in "${mutants[@]}"; do
+  IFS='|' read -r name file text replacement <<< "$entry"
+  copy="$work/$name"
+  rm -rf "$copy"
+  mkdir -p "$copy"
+  cp -r "$tree/rtl" "$copy/rtl"
+
+  # plant it where the text occurs, which must be exactly once
+  if ! python3 - "$copy/rtl/$file" "$text" "$replacement" <<'PY'
+import sys
+path, text, replacement = sys.argv[1], sys.argv[2].replace("\\n", "\n"), sys.argv[3].replace("\\n", "\n")
+source = open(path).read()
+if source.count(text) != 1:
+    sys.exit("%s: %d matches for %r" % (path, source.count(text), text))
+open(path, "w").write(source.replace(text, replacement))
+PY
+  then
+    echo "$name: not planted"
+    survivors=$((survivors + 1))
+    continue
+  fi
+  sed "s:^$tree/rtl/:$copy/rtl/:" "$tree/rtl/files.f" > "$copy/files.f"
+
+  BENCH_BUILD="$copy/bench" BENCH_RTL="$copy/files.f" DESIGN_JSON="$tree/design.json" \
+    "$tree/tb/run.sh" "$mode" > "$copy/bench.log" 2>&1
+  killers=$(awk '$1 ~ /^test=/ && / FAIL/ {print $1}' "$copy/bench.log" | tr '\n' ' ')
+  if [ -n "$killers" ]; then
+    echo "$name: killed by $killers"
+  else
+    echo "$name: SURVIVED"
+    survivors=$((survivors + 1))
+  fi
+done
+
+if [ "$survivors" -ne 0 ]; then
+  echo "$survivors faults not caught"
+  exit 1
+fi
+echo "every fault caught"
