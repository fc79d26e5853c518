diff --git a/rtl/bts.v b/rtl/bts.v
index e6a4c2e..43d5a05 100644
--- a/rtl/bts.v
+++ b/rtl/bts.v
@@ -110,6 +110,7 @@ module bts #(
   wire                 done_ack;
   wire [15:0]          solve_cycles;
   wire [LANES-1:0]     lane_pivot;
+  wire [13*LANES-1:0]  lane_pivot_first;
   wire [LANES-1:0]     lane_nonfinite;
   wire [3*LANES-1:0]   lane_pipes;
   wire [32*LANES-1:0]  lane_cells;
@@ -144,6 +145,7 @@ module bts #(
     .done_ack       (done_ack),
     .solve_cycles   (solve_cycles),
     .flag_pivot     (|lane_pivot),
+    .lane_pivot_first (lane_pivot_first),
     .flag_nonfinite (|lane_nonfinite),
     .lane_pipes     (lane_pipes),
     .lane_cells     (lane_cells),
@@ -383,6 +385,7 @@ module bts #(
         .out_ready        (out_ready[g]),
         .out_data         (out_data[g*96 +: 96]),
         .flag_pivot       (lane_pivot[g]),
+        .pivot_first      (lane_pivot_first[g*13 +: 13]),
         .flag_nonfinite   (lane_nonfinite[g])
       );
     end
diff --git a/rtl/bts_config.v b/rtl/bts_config.v
index 267d6b9..e168c7f 100644
--- a/rtl/bts_config.v
+++ b/rtl/bts_config.v
@@ -31,6 +31,7 @@ module bts_config #(
   output wire                 done_ack,
   input  wire [15:0]          solve_cycles,
   input  wire                 flag_pivot,
+  input  wire [13*LANES-1:0]  lane_pivot_first,
   input  wire                 flag_nonfinite,
 
   output reg  [3*LANES-1:0]   lane_pipes,
@@ -498,8 +499,37 @@ module bts_config #(
   reg [15:0] snap_cycles;
   reg        snap_pivot;
   reg        snap_nonfinite;
+  reg [13:0] snap_location;
   reg [15:0] active_tag;
 
+  // First bad pivot over the lanes. Each lane gives {junction, local pipe, cell, pivot, valid},
+  // and its local pipe becomes the pipe number that the walk placed there. A junction location
+  // keeps pipe 0. The tables are still the step's own at done_load, since no walk runs while a
+  // step is busy.
+  reg [12:0] pivot_lane;
+  reg [3:0]  pivot_pipe;
+  reg [13:0] pivot_lowest;
+  reg        pivot_found;
+  integer    v;
+  integer    t;
+
+  always @* begin
+    pivot_lowest = 14'd0;
+    pivot_found = 1'b0;
+    for (v = 0; v < LANES; v = v + 1) begin
+      pivot_lane = lane_pivot_first[v*13 +: 13];
+      pivot_pipe = 4'd0;
+      for (t = 0; t < PIPES; t = t + 1) begin
+        if (!pivot_lane[12] & pipe_used[t] & (pipe_lane[t*2 +: 2] == v[1:0]) & (pipe_local[t*2 +: 2] == pivot_lane[11:10]))
+          pivot_pipe = t[3:0];
+      end
+      if (pivot_lane[0] & (!pivot_found | ({pivot_lane[12], pivot_pipe, pivot_lane[9:1]} < pivot_lowest))) begin
+        pivot_lowest = {pivot_lane[12], pivot_pipe, pivot_lane[9:1]};
+        pivot_found = 1'b1;
+      end
+    end
+  end
+
   always @(posedge clk) begin
     if (rst)
       active_tag <= 16'd0;
@@ -518,6 +548,7 @@ module bts_config #(
       snap_cycles <= 16'd0;
       snap_pivot <= 1'b0;
       snap_nonfinite <= 1'b0;
+      snap_location <= 14'd0;
     end else if (done_load | parser_load) begin
       sts_valid <= 1'b1;
       snap_core <= flag_core;
@@ -528,6 +559,7 @@ module bts_config #(
       snap_cycles <= done_load ? solve_cycles : 16'd0;
       snap_pivot <= done_load & flag_pivot;
       snap_nonfinite <= done_load & flag_nonfinite;
+      snap_location <= done_load ? pivot_lowest : 14'd0;
     end else if (sts_done) begin
       sts_valid <= 1'b0;
     end
@@ -535,7 +567,7 @@ module bts_config #(
 
   assign sts_beat0 = {4'hD, 2'b00, snap_kind, 8'd1, snap_core, snap_fab, snap_errors,
                       snap_pivot, snap_nonfinite, 22'd0, snap_tag};
-  assign sts_beat1 = {16'd0, snap_cycles, dropped_status, dropped_partial};
+  assign sts_beat1 = {1'b0, snap_location, snap_pivot, snap_cycles, dropped_status, dropped_partial};
 
   // Flags and counters, cleared once a packet carrying them is sent
   //
diff --git a/rtl/bts_lane.v b/rtl/bts_lane.v
index 468e94b..c554af7 100644
--- a/rtl/bts_lane.v
+++ b/rtl/bts_lane.v
@@ -47,6 +47,7 @@ module bts_lane #(
   input  wire         out_ready,
   output wire [95:0]  out_data,
   output reg          flag_pivot,
+  output reg  [12:0]  pivot_first,
   output reg          flag_nonfinite
 );
 
@@ -97,6 +98,7 @@ module bts_lane #(
   wire [8:0]   latch_load;
   wire [83:0]  lane_ctrl;
   wire         pivot_check;
+  wire [18:0]  pivot_location;
   wire         back_run_done;
   wire         back_room;
   wire         back_issued;
@@ -115,6 +117,7 @@ module bts_lane #(
   wire [119:0] dense_fma;
   wire [5:0]   dense_rc;
   wire         dense_pivot;
+  wire [4:0]   dense_pivot_index;
   wire [39:0]  dense_x;
   wire [59:0]  dense_bank;
   wire [83:0]  dense_lane;
@@ -163,6 +166,7 @@ module bts_lane #(
     .latch_load    (latch_load),
     .lane_ctrl     (lane_ctrl),
     .pivot_check   (pivot_check),
+    .pivot_location (pivot_location),
     .yl_next       (yl_next),
     .xn_pipe       (xn_pipe),
     .xw_load       (xw_load),
@@ -174,6 +178,7 @@ module bts_lane #(
     .dense_fma     (dense_fma),
     .dense_rc      (dense_rc),
     .dense_pivot   (dense_pivot),
+    .dense_pivot_index (dense_pivot_index),
     .dense_x       (dense_x),
     .dense_bank    (dense_bank),
     .dense_lane    (dense_lane)
@@ -441,6 +446,7 @@ module bts_lane #(
     .fma_next   (dense_fma),
     .rc_next    (dense_rc),
     .pivot_next (dense_pivot),
+    .pivot_index_next (dense_pivot_index),
     .x_next     (dense_x),
     .bank_next  (dense_bank),
     .lane_next  (dense_lane),
@@ -469,4 +475,30 @@ module bts_lane #(
     end
   end
 
+  // First bad pivot of the step: {location, valid}, the smallest location wins.
+  // A bad pivot is held for one cycle before the compare, so that the compare
+  // and the load enable start from registers and not from the late reciprocal
+  // operand, and the cell index is formed there from the row's cell and base.
+  // The hold register is cleared with the flags, so that a clear in either
+  // cycle drops the pivot as it drops flag_pivot.
+  reg        pivot_hit;
+  reg [11:0] pivot_hit_location;
+
+  always @(posedge clk) begin
+    if (rst_q || fwd_start)
+      pivot_hit <= 1'b0;
+    else
+      pivot_hit <= pivot_check && bad_pivot;
+    pivot_hit_location <= {pivot_location[18:16], pivot_location[15:9] - pivot_location[8:2], pivot_location[1:0]};
+  end
+
+  wire pivot_earlier = !pivot_first[0] || (pivot_hit_location < pivot_first[12:1]);
+
+  always @(posedge clk) begin
+    if (rst_q || fwd_start)
+      pivot_first <= 13'd0;
+    else if (pivot_hit && pivot_earlier)
+      pivot_first <= {pivot_hit_location, 1'b1};
+  end
+
 endmodule
diff --git a/rtl/bts_lane_dense.v b/rtl/bts_lane_dense.v
index 5705526..d9e53c3 100644
--- a/rtl/bts_lane_dense.v
+++ b/rtl/bts_lane_dense.v
@@ -14,6 +14,7 @@ module bts_lane_dense (
   output reg  [119:0] fma_next,
   output reg  [5:0]   rc_next,
   output reg          pivot_next,
+  output reg  [4:0]   pivot_index_next,
   output reg  [39:0]  x_next,
   output reg  [59:0]  bank_next,
   output reg  [83:0]  lane_next,
@@ -653,6 +654,7 @@ module bts_lane_dense (
     wb = 3'd0;
     rc_next = 6'd0;
     pivot_next = 1'b0;
+    pivot_index_next = 5'd0;
     x_next = 40'd0;
     bank_next = 60'd0;
     lane_next = 84'd0;
@@ -728,6 +730,7 @@ module bts_lane_dense (
     if (e_column && e_lookahead) begin
       rc_next[1:0] = column_unit(e_k);
       pivot_next = 1'b1;
+      pivot_index_next = e_k + 5'd1;
     end
     if (rc_timer_q == 4'd1) begin
       rc_next[2] = 1'b1;
@@ -855,6 +858,7 @@ module bts_lane_dense (
         if (o == 4'd7 && m >= 5'd2 && m <= 5'd15) begin
           rc_next[1:0] = pos;
           pivot_next = 1'b1;
+          pivot_index_next = m - 5'd2;
         end
         if (o == 4'd5 && m <= 5'd14) begin
           rc_next[2] = 1'b1;
diff --git a/rtl/bts_lane_sched.v b/rtl/bts_lane_sched.v
index 67abb0f..ec704ed 100644
--- a/rtl/bts_lane_sched.v
+++ b/rtl/bts_lane_sched.v
@@ -50,6 +50,7 @@ module bts_lane_sched #(
   output reg  [8:0]   latch_load,
   output reg  [83:0]  lane_ctrl,
   output reg          pivot_check,
+  output reg  [18:0]  pivot_location,
   // back sweep: inlet and pipe selectors, x register loads, retired rows
   output wire [2:0]   yl_next,
   output reg  [1:0]   xn_pipe,
@@ -63,6 +64,7 @@ module bts_lane_sched #(
   input  wire [119:0] dense_fma,
   input  wire [5:0]   dense_rc,
   input  wire         dense_pivot,
+  input  wire [4:0]   dense_pivot_index,
   input  wire [39:0]  dense_x,
   input  wire [59:0]  dense_bank,
   input  wire [83:0]  dense_lane
@@ -640,6 +642,29 @@ module bts_lane_sched #(
     d_retire_cell = ctx_cell[7 * bank_row +: 7];
   end
 
+  // Location of the pivot under check: {junction, local pipe, cell, base, pivot}. The row is
+  // the one that d_pivot looks at, and the pivot number is the reciprocal's source, since the
+  // forward template sends b'00, u11 and u22 from F0, F1 and F2. The row's cell and base are
+  // sent apart, and the lane subtracts them a cycle later, so that only a multiplexer follows
+  // the late stage field. The row compare (slot - stage == r) is written as stage == slot - r.
+  reg [6:0] pivot_cell;
+  reg [6:0] pivot_base;
+  reg [1:0] pivot_pipe;
+  integer   r;
+
+  always @(*) begin
+    pivot_cell = 7'd0;
+    pivot_base = 7'd0;
+    pivot_pipe = 2'd0;
+    for (r = 0; r < 8; r = r + 1) begin
+      if (w_rc[3:1] == slot_q[2:0] - r[2:0]) begin
+        pivot_cell = ctx_cell[7 * r +: 7];
+        pivot_base = ctx_base[7 * r +: 7];
+        pivot_pipe = ctx_pipe[2 * r +: 2];
+      end
+    end
+  end
+
   // Execute-stage registers. Select and register fields load every cycle; only the enables are
   // cleared while no program runs.
   reg [83:0] lane_enables;
@@ -682,6 +707,7 @@ module bts_lane_sched #(
       latch_load <= 9'd0;
       lane_ctrl <= dense_lane;
       pivot_check <= dense_pivot;
+      pivot_location <= {1'b1, 2'd0, 2'd0, dense_pivot_index, 7'd0, 2'd0};
       xw_load <= 3'd0;
       retire <= 1'b0;
     end else begin
@@ -689,6 +715,7 @@ module bts_lane_sched #(
       latch_load <= running_q ? w_latch : 9'd0;
       lane_ctrl <= lane_enables;
       pivot_check <= d_pivot && running_q;
+      pivot_location <= {1'b0, pivot_pipe, pivot_cell, pivot_base, w_rc[5:4]};
       xw_load <= running_q ? d_xw : 3'd0;
       retire <= d_retire && running_q;
     end
