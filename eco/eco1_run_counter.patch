--- a/rtl/crq.sv
+++ b/rtl/crq.sv
@@ -231,8 +231,25 @@
   logic [1:0]  entry_level;
   logic        entry_ready;
 
-  // Spare flops that a change of the scanner takes, none in A0
-  localparam logic [SPARE_COUNT-1:0] SCANNER_SPARES = '0;
+  // Spare flops that a change of the scanner takes
+  // The level 0 run counter and the registered peel and level 0 work take three spare modules. Each flop holds its
+  // value inverted, since the spare flops have only QN.
+  localparam int RUN_SPARE_LOW = 81;
+  localparam int RUN_SPARE_HIGH = 80;
+  localparam int RUN_SPARE_SEEN = 89;
+  localparam logic [SPARE_COUNT-1:0] SCANNER_SPARES = (SPARE_COUNT'(1) << RUN_SPARE_LOW)
+                                                      | (SPARE_COUNT'(1) << RUN_SPARE_HIGH)
+                                                      | (SPARE_COUNT'(1) << RUN_SPARE_SEEN);
+
+  logic [3:0] run_count;
+  logic [3:0] run_count_next;
+  logic       run_peel;
+  logic       run_level0;
+
+  assign run_count = {spare_flop_qn[RUN_SPARE_HIGH], spare_flop_qn[RUN_SPARE_LOW]};
+  assign spare_flop_d[RUN_SPARE_LOW] = ~run_count_next[1:0];
+  assign spare_flop_d[RUN_SPARE_HIGH] = ~run_count_next[3:2];
+  assign spare_flop_d[RUN_SPARE_SEEN] = ~{run_level0, run_peel};
 
   crq_scanner u_scanner (
     .clk           (clk),
@@ -250,6 +267,12 @@
     .probe_group   (probe_group),
     .sweep_pending (sweep_pending),
     .clear_relief  (clear_relief),
+    .run_count     (run_count),
+    .peel_seen     (spare_flop_qn[RUN_SPARE_SEEN][0]),
+    .level0_seen   (spare_flop_qn[RUN_SPARE_SEEN][1]),
+    .run_count_next(run_count_next),
+    .run_peel      (run_peel),
+    .run_level0    (run_level0),
     .entry_valid   (entry_valid),
     .entry_queue   (entry_queue),
     .entry_level   (entry_level),
--- a/rtl/crq_scanner.sv
+++ b/rtl/crq_scanner.sv
@@ -20,6 +20,12 @@
   input  logic [2:0]      probe_group,
   output logic [3:0][7:0] sweep_pending,
   output logic            clear_relief,
+  input  logic [3:0]      run_count,
+  input  logic            peel_seen,
+  input  logic            level0_seen,
+  output logic [3:0]      run_count_next,
+  output logic            run_peel,
+  output logic            run_level0,
   output logic            entry_valid,
   output logic [13:0]     entry_queue,
   output logic [1:0]      entry_level,
@@ -468,13 +474,25 @@
     level_select_valid_next = pending != 4'd0;
   end
 
+  // Level 0 run counter
+  // It counts on registered copies of the peel and of level 0's work, so the select is forced from a count of 13
+  // and at most 15 entries from higher levels pass in a row while level 0 has work.
+  logic run_clear;
+  logic run_override;
+
+  assign run_peel = peel_any;
+  assign run_level0 = pending[0];
+  assign run_clear = reset_core || !level0_seen || (peel_seen && entry_level == 2'd0);
+  assign run_count_next = run_clear ? 4'd0 : run_count + {3'd0, peel_seen};
+  assign run_override = level0_seen && run_count >= 4'd13;
+
   always_ff @(posedge clk) begin
     if (reset_core) begin
       level_select <= 2'd0;
       level_select_valid <= 1'b0;
       entry_valid <= 1'b0;
     end else begin
-      level_select <= level_select_next;
+      level_select <= run_override ? 2'd0 : level_select_next;
       level_select_valid <= level_select_valid_next;
 
       if (peel_any) begin
