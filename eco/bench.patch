diff --git a/design.json b/design.json
index e25b671..ec7e956 100644
--- a/design.json
+++ b/design.json
@@ -81,7 +81,9 @@
       "+test=irregular",
       "+test=errors",
       "+test=core_reset",
-      "+test=fab_reset"
+      "+test=fab_reset",
+      "+test=pivots",
+      "+test=pivot_resets"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/README.rst b/tb/README.rst
index e485ad8..51a11db 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -59,42 +59,46 @@ or a stuck wait ends it with ``BENCH FAIL`` and the counts of what was still out
 Runs
 ----
 
-================================  ==========  ==============================================
-plusargs                          case        what the run adds
-================================  ==========  ==============================================
-``+test=workload``                workload    the benchmark network, three steps back to
-                                              back with no gaps and ``asm_out`` always
-                                              ready, prints ``FIGURE solve_cycles N`` for
-                                              the last step
-``+test=uneven``                  uneven      43, 29, 28 and 28 cells, under 9,000 cycles
-``+test=junctions``               junctions   a junction at pipe 0's inlet beside the next
-                                              one, a loop pipe, two pipes into one
-                                              junction, then a second step with another
-                                              junction map
-``+test=special``                 special     zero, subnormal and infinite pivots, NaN,
-                                              infinities and overflow, with their flags
-``+test=stalls +seed=N``          junctions   random back-pressure on ``asm_out`` and
-                                              ``sts_out``, random gaps on ``asm_in`` and
-                                              ``cmd_in``
-``+test=small``                   small       3 cells with no input gaps, so the junction
-                                              beats wait for the store clear, then the
-                                              same pipe beside a one-cell pipe (see
-                                              below)
-``+test=irregular``               irregular   a used pipe outside lane 0 and cells on pipe
-                                              9 (both refused), unused pipes and pipes
-                                              beyond ``4*LANES`` with stray fields,
-                                              one-cell pipes, a 128-cell pipe, then pipes
-                                              of 5 and 33 cells into one junction (see
-                                              below)
-``+test=errors``                  errors      see below
-``+test=core_reset``              resets      see below
-``+test=fab_reset``               resets      see below
-================================  ==========  ==============================================
-
-In the workload, uneven, junctions and errors runs the next step's configuration packets follow
-the running step's STEP_START (when they are whole packets), and its record beats are offered at
-once. The running step must not see that configuration and the beats must wait for the next load
-window.
+================================  ============  ==============================================
+plusargs                          case          what the run adds
+================================  ============  ==============================================
+``+test=workload``                workload      the benchmark network, three steps back to
+                                                back with no gaps and ``asm_out`` always
+                                                ready, prints ``FIGURE solve_cycles N`` for
+                                                the last step
+``+test=uneven``                  uneven        43, 29, 28 and 28 cells, under 9,000 cycles
+``+test=junctions``               junctions     a junction at pipe 0's inlet beside the next
+                                                one, a loop pipe, two pipes into one
+                                                junction, then a second step with another
+                                                junction map
+``+test=special``                 special       zero, subnormal and infinite pivots, NaN,
+                                                infinities and overflow, with their flags
+``+test=stalls +seed=N``          junctions     random back-pressure on ``asm_out`` and
+                                                ``sts_out``, random gaps on ``asm_in`` and
+                                                ``cmd_in``
+``+test=small``                   small         3 cells with no input gaps, so the junction
+                                                beats wait for the store clear, then the
+                                                same pipe beside a one-cell pipe (see
+                                                below)
+``+test=irregular``               irregular     a used pipe outside lane 0 and cells on pipe
+                                                9 (both refused), unused pipes and pipes
+                                                beyond ``4*LANES`` with stray fields,
+                                                one-cell pipes, a 128-cell pipe, then pipes
+                                                of 5 and 33 cells into one junction (see
+                                                below)
+``+test=errors``                  errors        see below
+``+test=core_reset``              resets        see below
+``+test=fab_reset``               resets        see below
+``+test=pivots``                  pivots        the first bad pivot of each step in STEP_DONE
+                                                beat 1 [62:48], next step's packets sent
+                                                during each step (see below)
+``+test=pivot_resets``            pivot_resets  see below
+================================  ============  ==============================================
+
+In the workload, uneven, junctions, pivots and errors runs the next step's configuration packets
+follow the running step's STEP_START (when they are whole packets), and its record beats are
+offered at once. The running step must not see that configuration and the beats must wait for the
+next load window.
 
 **irregular** ends with pipes 2 and 3 both into junction 4, after a step in which only pipe 2
 ended in a junction. Pipe 3, the last of four in the lane, has 33 cells and must lead both
@@ -160,6 +164,22 @@ malformed header afterwards reads the flag and counters. After the first pulse t
 be missing and the PACKET_ERROR must carry [46] and 2 dropped status packets. After the second the
 STEP_DONE must carry [46] and 1 dropped status packet, and the PACKET_ERROR neither.
 
+**pivots** checks the location of the first bad pivot (release 1.2). The bad pivots are planted
+in cells with A = 0 and an upper triangular B, so that the pivots are B's diagonal, and the case
+generator stops if the model reports another location. In step 4 pipe 3 has 20 cells and leads the
+lane, so its bad cell 0 is factored at slot 0 and pipe 0's bad cell 5 at slot 23, and pipe 0 must
+be reported. Step 10's packets, with pipe 0 unused, arrive while step 9 runs, so step 9's pipe 1
+must not be read as pipe 2 of the new table. The refused step 12 must carry 0 there, as it did in
+1.1.
+
+**pivot_resets** plays step 0 (a bad pivot at pipe 0 cell 1), starts it again on its kept
+configuration and asserts ``core_rst_n`` alone half its solve time after its last ``asm_in`` beat.
+Step 1 (no bad pivot) must then report 0 with [47] set, and step 2 its own location, which is
+larger than step 0's. Step 3 runs through a fabric reset of three fabric cycles that starts 100
+core cycles after its load, and must end with its location and [46] set. Steps 4 and 5 are played
+with ``sts_out_ready`` held low, so step 4's STEP_DONE waits in the status FIFO while step 5 starts
+and ends, and both packets must then come out with their own locations.
+
 Running
 -------
 
diff --git a/tb/bts_tb.sv b/tb/bts_tb.sv
index 52ff155..8a1e146 100644
--- a/tb/bts_tb.sv
+++ b/tb/bts_tb.sv
@@ -818,15 +818,19 @@ module bts_tb;
   task automatic expect_done(input int step, input bit core_flag, input bit fab_flag, input int dropped_status,
                              input int dropped_partial, input string what);
     logic [63:0] first;
+    logic [63:0] second;
     first = '0;
+    second = '0;
     for (int i = 0; i < sts_count[step]; i += 2)
-      if (case_sts[sts_first[step] + i][59:56] == KIND_STEP_DONE)
+      if (case_sts[sts_first[step] + i][59:56] == KIND_STEP_DONE) begin
         first = case_sts[sts_first[step] + i];
+        second = case_sts[sts_first[step] + i + 1];
+      end
     if (first[59:56] != KIND_STEP_DONE)
       abort_run($sformatf("%s: case step %0d has no STEP_DONE packet", what, step));
     first[47] = core_flag;
     first[46] = fab_flag;
-    expect_status(first, {32'd0, dropped_status[15:0], dropped_partial[15:0]}, what);
+    expect_status(first, {second[63:48], 16'd0, dropped_status[15:0], dropped_partial[15:0]}, what);
   endtask
 
   // A step's words are well formed when they are whole configuration packets followed by one
@@ -1312,6 +1316,77 @@ module bts_tb;
     wait_until(UNTIL_STATUS, status_queued, 2000, what);
   endtask
 
+  // First bad pivot across resets and a held status port. Step 0 is played, then started again on
+  // its kept configuration and cut by core_rst_n alone halfway through its solve, when its bad pivot
+  // has been met. Steps 1 and 2 must then report only their own pivots, step 3 runs through a
+  // fabric reset alone, and step 4's STEP_DONE waits in the status FIFO while step 5 runs.
+  task automatic run_pivot_resets();
+    longint cut_edges;
+    int checked_before;
+    if (step_count < 6 || in_count[0] == 0)
+      abort_run("pivot_resets case needs six good steps");
+    play_step(0, 1'b0);
+    cut_edges = last_solve_edges / 2;
+
+    // core reset in mid-step
+    push_step_inputs(0);
+    push_command(case_cmd[cmd_first[0] + cmd_count[0] - 1]);
+    wait_until(UNTIL_INPUTS, in_queued, step_limit(0), "step 0 before the core reset");
+    while (core_edge < in_last_edge + cut_edges)
+      @(negedge core_clk);
+    core_rst_n = 1'b0;
+    $display("[%t] core reset asserted %0d core edges after the last asm_in beat", $time, core_edge - in_last_edge);
+    wait_core(6);
+    @(posedge fab_clk);
+    #0.37;
+    core_rst_n = 1'b1;
+
+    push_step_inputs(1);
+    push_step_outputs(1);
+    expect_done(1, 1'b1, 1'b0, 0, 0, "step 1 after a core reset in mid-step");
+    push_step_commands(1, 1'b0);
+    wait_until(UNTIL_STATUS, status_queued, step_limit(1), "step 1 after a core reset in mid-step");
+    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(1), "step 1 after a core reset in mid-step");
+    play_step(2, 1'b0);
+
+    // fabric reset alone while step 3 solves, long before its STEP_DONE
+    push_step_inputs(3);
+    push_step_outputs(3);
+    expect_done(3, 1'b0, 1'b1, 0, 0, "step 3 through a fabric reset");
+    push_step_commands(3, 1'b0);
+    wait_until(UNTIL_INPUTS, in_queued, step_limit(3), "step 3 load");
+    wait_core(100);
+    @(posedge fab_clk);
+    #0.2;
+    fab_rst_n = 1'b0;
+    $display("[%t] fabric reset asserted %0d core edges after the last asm_in beat", $time, core_edge - in_last_edge);
+    wait_fab(3);
+    #0.2;
+    fab_rst_n = 1'b1;
+    wait_until(UNTIL_STATUS, status_queued, step_limit(3), "step 3 through a fabric reset");
+    wait_until(UNTIL_OUTPUTS, out_queued, step_limit(3), "step 3 through a fabric reset");
+
+    // step 4's STEP_DONE held in the status FIFO while step 5 starts and ends
+    checked_before = status_checked;
+    sts_held = 1'b1;
+    for (int step = 4; step <= 5; step++) begin
+      push_step_inputs(step);
+      push_step_outputs(step);
+      for (int i = 0; i < sts_count[step]; i += 2)
+        expect_status(case_sts[sts_first[step] + i], case_sts[sts_first[step] + i + 1],
+                      $sformatf("step %0d behind a held status port", step));
+      push_step_commands(step, 1'b0);
+      wait_until(UNTIL_OUTPUTS, out_queued, step_limit(step), $sformatf("step %0d behind a held status port", step));
+      wait_core(100);
+      if (sts_out_valid === 1'b1 && status_beats == 2 * status_checked && status_checked == checked_before)
+        passed = passed + 1;
+      else
+        check_failed($sformatf("step %0d: no status packet waiting behind the held port", step));
+    end
+    sts_held = 1'b0;
+    wait_until(UNTIL_STATUS, status_queued, 4000, "steps 4 and 5 after the status port is released");
+  endtask
+
   // Sequencer
 
   initial begin : sequencer
@@ -1336,13 +1411,15 @@ module bts_tb;
     case (test_name)
       "workload", "uneven", "junctions", "errors": load_case();
       "special", "small", "irregular", "stalls", "core_reset", "fab_reset": load_case();
+      "pivots", "pivot_resets": load_case();
       default: abort_run($sformatf("unknown test %s", test_name));
     endcase
     case (test_name)
       "errors": run_errors();
       "core_reset": run_core_reset();
       "fab_reset": run_fab_reset();
-      "workload", "uneven", "junctions": play_case(1'b1);
+      "pivot_resets": run_pivot_resets();
+      "workload", "uneven", "junctions", "pivots": play_case(1'b1);
       default: play_case(1'b0);
     endcase
 
