--- a/rtl/crq.sv
+++ b/rtl/crq.sv
@@ -196,6 +196,8 @@
   logic [2:0]                 probe_group;
   logic [3:0][7:0]            sweep_pending;
 
+  logic                       overdue_found;
+
   crq_state_pipe u_state_pipe (
     .clk              (clk),
     .reset_core       (reset_core),
@@ -222,7 +224,8 @@
     .mark_word        (mark_word),
     .mark_group       (mark_group),
     .mark_set         (mark_set),
-    .mark_clear       (mark_clear)
+    .mark_clear       (mark_clear),
+    .overdue_found    (overdue_found)
   );
 
   // Scanner
@@ -322,8 +325,21 @@
     .core_read_data     (core_read_data)
   );
 
-  // Spare flops that a change of the registers takes, none in A0
-  localparam logic [SPARE_COUNT-1:0] REGS_SPARES = '0;
+  // Spare flops that a change of the registers takes
+  // The overdue flag and the registered find of an overdue lane take one spare module, each flop holding its
+  // value inverted.
+  localparam int OVERDUE_SPARE = 42;
+  localparam logic [SPARE_COUNT-1:0] REGS_SPARES = SPARE_COUNT'(1) << OVERDUE_SPARE;
+
+  logic overdue;
+  logic overdue_seen;
+  logic overdue_next;
+  logic overdue_clear;
+
+  assign overdue = spare_flop_qn[OVERDUE_SPARE][0];
+  assign overdue_seen = spare_flop_qn[OVERDUE_SPARE][1];
+  assign overdue_next = !reset_core && (overdue_seen || (overdue && !overdue_clear));
+  assign spare_flop_d[OVERDUE_SPARE] = {!overdue_found, !overdue_next};
 
   crq_regs u_regs (
     .clk                 (clk),
@@ -347,6 +363,8 @@
     .init_active         (init_active),
     .epoch               (epoch),
     .tick_early          (tick_early),
+    .overdue             (overdue),
+    .overdue_clear       (overdue_clear),
     .tick_early_clear    (tick_early_clear),
     .update_accepted     (op_update),
     .entry_packed        (entry_packed),
--- a/rtl/crq_regs.sv
+++ b/rtl/crq_regs.sv
@@ -24,6 +24,8 @@
   input  logic                       init_active,
   input  logic [2:0]                 epoch,
   input  logic                       tick_early,
+  input  logic                       overdue,
+  output logic                       overdue_clear,
   output logic                       tick_early_clear,
   input  logic                       update_accepted,
   input  logic                       entry_packed,
@@ -113,7 +115,7 @@
     case (access_address)
       16'h0000: read_value = {31'd0, sweep_enable};
       16'h0001: read_value = {24'd0, idle_cycles};
-      16'h0002: read_value = {29'd0, tick_early, 1'b0, init_active};
+      16'h0002: read_value = {29'd0, tick_early, overdue, init_active};
       16'h0003: read_value = {29'd0, epoch};
       16'h0004: read_value = update_count;
       16'h0005: read_value = cell_count;
@@ -232,6 +234,7 @@
   assign register_write = access_live && register_write_command;
   assign threshold_write = register_write && threshold_hit;
   assign tick_early_clear = register_write && status_selected && access_data[2];
+  assign overdue_clear = register_write && status_selected && access_data[1];
 
   always_ff @(posedge clk) begin
     if (reset_core) begin
--- a/rtl/crq_state_pipe.sv
+++ b/rtl/crq_state_pipe.sv
@@ -30,7 +30,8 @@
   output logic [7:0]                 mark_word,
   output logic [2:0]                 mark_group,
   output logic [3:0][7:0]            mark_set,
-  output logic [3:0][7:0]            mark_clear
+  output logic [3:0][7:0]            mark_clear,
+  output logic                       overdue_found
 );
 
   // State banks
@@ -219,6 +220,9 @@
     assign lane_sweep_mark[l] = lane_stale[l] && !lane_pending[l];
   end
 
+  // A sweep word with an overdue lane
+  assign overdue_found = p2_sweep && lane_overdue != 8'd0;
+
   always_comb begin
     lane_entry = entry;
     if (level_change) begin
