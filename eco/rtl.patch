diff -ru a/rtl/bts.v b/rtl/bts.v
--- a/rtl/bts.v	2026-12-23 12:09:00.581047739 +0000
+++ b/rtl/bts.v	2026-12-23 12:17:46.416280301 +0000
@@ -147,6 +147,7 @@
     .flag_pivot     (|lane_pivot),
     .lane_pivot_first (lane_pivot_first),
     .flag_nonfinite (|lane_nonfinite),
+    .flag_stalled   (out_stalled),
     .lane_pipes     (lane_pipes),
     .lane_cells     (lane_cells),
     .lane_base      (lane_base),
@@ -175,6 +176,7 @@
   wire             jn_done;
   wire             back_start;
   wire             out_last;
+  wire             out_stalled;
   wire [LANES-1:0] lane_clock_enable;
   wire             junction_clock_enable;
   wire             junction_busy;
@@ -252,6 +254,7 @@
     .lane_rows     (lane_rows),
     .out_beats     (out_beats),
     .out_last      (out_last),
+    .out_stalled   (out_stalled),
     .out_valid     (out_valid),
     .out_ready     (out_ready),
     .out_data      (out_data)
diff -ru a/rtl/bts_asm_out.v b/rtl/bts_asm_out.v
--- a/rtl/bts_asm_out.v	2026-12-23 12:09:00.581154699 +0000
+++ b/rtl/bts_asm_out.v	2026-12-23 12:17:41.583202592 +0000
@@ -21,6 +21,7 @@
   input  wire [8*LANES-1:0]  lane_rows,
   input  wire [9:0]          out_beats,
   output wire                out_last,
+  output wire                out_stalled,
 
   input  wire [LANES-1:0]    out_valid,
   output wire [LANES-1:0]    out_ready,
@@ -198,4 +199,26 @@
 
   assign out_last = beat_sent & (send_left == 10'd1);
 
+  // Back-pressure seen in the step
+  //
+  // A beat that was offered at an edge and not sent there was stalled. Both
+  // terms come from flops, valid_seen being asm_out_valid one edge late, so
+  // no new path starts at asm_out_ready. The record clears on restart, which
+  // the core reset and step_start raise.
+  reg valid_seen;
+  reg stalled;
+
+  always @(posedge clk) begin
+    valid_seen <= main_valid;
+  end
+
+  always @(posedge clk) begin
+    if (restart)
+      stalled <= 1'b0;
+    else if (valid_seen & !beat_sent)
+      stalled <= 1'b1;
+  end
+
+  assign out_stalled = stalled;
+
 endmodule
diff -ru a/rtl/bts_config.v b/rtl/bts_config.v
--- a/rtl/bts_config.v	2026-12-23 12:09:00.581304424 +0000
+++ b/rtl/bts_config.v	2026-12-23 12:17:41.583772918 +0000
@@ -33,6 +33,7 @@
   input  wire                 flag_pivot,
   input  wire [13*LANES-1:0]  lane_pivot_first,
   input  wire                 flag_nonfinite,
+  input  wire                 flag_stalled,
 
   output reg  [3*LANES-1:0]   lane_pipes,
   output reg  [32*LANES-1:0]  lane_cells,
@@ -499,6 +500,7 @@
   reg [15:0] snap_cycles;
   reg        snap_pivot;
   reg        snap_nonfinite;
+  reg        snap_stalled;
   reg [13:0] snap_location;
   reg [15:0] active_tag;
 
@@ -548,6 +550,7 @@
       snap_cycles <= 16'd0;
       snap_pivot <= 1'b0;
       snap_nonfinite <= 1'b0;
+      snap_stalled <= 1'b0;
       snap_location <= 14'd0;
     end else if (done_load | parser_load) begin
       sts_valid <= 1'b1;
@@ -559,6 +562,7 @@
       snap_cycles <= done_load ? solve_cycles : 16'd0;
       snap_pivot <= done_load & flag_pivot;
       snap_nonfinite <= done_load & flag_nonfinite;
+      snap_stalled <= done_load & flag_stalled;
       snap_location <= done_load ? pivot_lowest : 14'd0;
     end else if (sts_done) begin
       sts_valid <= 1'b0;
@@ -566,7 +570,7 @@
   end
 
   assign sts_beat0 = {4'hD, 2'b00, snap_kind, 8'd1, snap_core, snap_fab, snap_errors,
-                      snap_pivot, snap_nonfinite, 22'd0, snap_tag};
+                      snap_pivot, snap_nonfinite, snap_stalled, 21'd0, snap_tag};
   assign sts_beat1 = {1'b0, snap_location, snap_pivot, snap_cycles, dropped_status, dropped_partial};
 
   // Flags and counters, cleared once a packet carrying them is sent
