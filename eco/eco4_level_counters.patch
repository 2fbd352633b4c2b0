diff -ruN a/rtl/crq.sv b/rtl/crq.sv
--- a/rtl/crq.sv	2026-12-23 02:44:11.058274961 +0000
+++ b/rtl/crq.sv	2026-12-23 02:44:17.299160527 +0000
@@ -248,6 +248,8 @@
   logic [3:0] run_count_next;
   logic       run_peel;
   logic       run_level0;
+  logic       select_override;
+  logic [2:0] select_pending;
 
   assign run_count = {spare_flop_qn[RUN_SPARE_HIGH], spare_flop_qn[RUN_SPARE_LOW]};
   assign spare_flop_d[RUN_SPARE_LOW] = ~run_count_next[1:0];
@@ -276,6 +278,8 @@
     .run_count_next(run_count_next),
     .run_peel      (run_peel),
     .run_level0    (run_level0),
+    .select_override(select_override),
+    .select_pending(select_pending),
     .entry_valid   (entry_valid),
     .entry_queue   (entry_queue),
     .entry_level   (entry_level),
@@ -391,6 +395,12 @@
     .tick_early_clear    (tick_early_clear),
     .update_accepted     (op_update),
     .entry_packed        (entry_packed),
+    .entry_level         (entry_level),
+    .entry_valid         (entry_valid),
+    .entry_ready         (entry_ready),
+    .select_override     (select_override),
+    .select_pending      (select_pending),
+    .overdue_seen        (overdue_seen),
     .cell_sent           (cell_sent),
     .sweep_enable        (sweep_enable),
     .idle_cycles         (idle_cycles),
diff -ruN a/rtl/crq_level_counters.sv b/rtl/crq_level_counters.sv
--- a/rtl/crq_level_counters.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/crq_level_counters.sv	2026-12-23 02:44:17.299508570 +0000
@@ -0,0 +1,113 @@
+// Per-level entry counters of revision C0, read from the ring.
+// Every event is taken from a register or a settled net that B1 already has. The response registers take the
+// count and status 0 in place of B1's answer when read_take and status_take say so.
+module crq_level_counters (
+  input  logic        clk,
+  input  logic        reset_core,
+  input  logic        scan_en,
+  input  logic        entry_packed,
+  input  logic [1:0]  entry_level,
+  input  logic        entry_valid,
+  input  logic        entry_ready,
+  input  logic        select_override,
+  input  logic [2:0]  select_pending,
+  input  logic        overdue_seen,
+  input  logic [15:0] access_address,
+  input  logic        access_live,
+  input  logic        register_read,
+  input  logic        register_write,
+  output logic        read_take,
+  output logic        status_take,
+  output logic [31:0] read_value
+);
+
+  // Events
+  // The scanner's entry level is one edge ahead of entry_packed, so it is delayed here. An entry is new in the
+  // scanner's entry register when the register holds one and was free on the edge before, which is the edge of
+  // its peel. A select that the run counter forces away from a busier level is known one edge after the select
+  // register loads it, from registered copies of the override, of the pending bits of levels 1 to 3 and of the
+  // core reset, since the select's own inputs settle too late for any gate after them. forced_peel then stands
+  // beside the new entry. Both come from the design's own registers: B0's registered peel sits in a spare flop,
+  // whose kit model the simulators order differently against the RTL's registers on one edge.
+  logic [1:0] packed_level;
+  logic       entry_free_seen;
+  logic       entry_new;
+  logic       override_seen;
+  logic [2:0] pending_seen;
+  logic       reset_seen;
+  logic       forced_select;
+  logic       forced_peel;
+  logic [3:0] level_event;
+  logic       forced_event;
+
+  always_ff @(posedge clk) begin
+    packed_level <= entry_level;
+    entry_free_seen <= !entry_valid || entry_ready;
+    override_seen <= select_override;
+    pending_seen <= select_pending;
+    reset_seen <= reset_core;
+  end
+
+  assign forced_select = !reset_seen && override_seen && pending_seen != 3'd0;
+
+  always_ff @(posedge clk) begin
+    if (reset_core) begin
+      forced_peel <= 1'b0;
+    end else begin
+      forced_peel <= forced_select;
+    end
+  end
+
+  for (genvar level = 0; level < 4; level++) begin : g_level_event
+    assign level_event[level] = entry_packed && packed_level == 2'(level);
+  end
+
+  assign entry_new = entry_valid && entry_free_seen;
+  assign forced_event = entry_new && forced_peel;
+
+  // Counts
+  logic [31:0] level0_count;
+  logic [31:0] level1_count;
+  logic [31:0] level2_count;
+  logic [31:0] level3_count;
+  logic [31:0] forced_count;
+  logic [31:0] overdue_count;
+
+  always_ff @(posedge clk) begin
+    if (reset_core) begin
+      level0_count <= 32'd0;
+      level1_count <= 32'd0;
+      level2_count <= 32'd0;
+      level3_count <= 32'd0;
+      forced_count <= 32'd0;
+      overdue_count <= 32'd0;
+    end else begin
+      if (level_event[0]) level0_count <= level0_count + 32'd1;
+      if (level_event[1]) level1_count <= level1_count + 32'd1;
+      if (level_event[2]) level2_count <= level2_count + 32'd1;
+      if (level_event[3]) level3_count <= level3_count + 32'd1;
+      if (forced_event) forced_count <= forced_count + 32'd1;
+      if (overdue_seen) overdue_count <= overdue_count + 32'd1;
+    end
+  end
+
+  // Read
+  // Addresses 0x008 to 0x00D. A write is answered with status 0 and changes nothing, as for ENTRY_COUNT.
+  logic counter_hit;
+
+  assign counter_hit = access_address[15:3] == 13'd1 && access_address[2:1] != 2'b11;
+  assign read_take = access_live && register_read && counter_hit;
+  assign status_take = counter_hit && (register_write || (access_live && register_read));
+
+  always_comb begin
+    case (access_address[2:0])
+      3'd0: read_value = level0_count;
+      3'd1: read_value = level1_count;
+      3'd2: read_value = level2_count;
+      3'd3: read_value = level3_count;
+      3'd4: read_value = forced_count;
+      default: read_value = overdue_count;
+    endcase
+  end
+
+endmodule
diff -ruN a/rtl/crq_regs.sv b/rtl/crq_regs.sv
--- a/rtl/crq_regs.sv	2026-12-23 02:44:11.058122956 +0000
+++ b/rtl/crq_regs.sv	2026-12-23 02:44:17.299368768 +0000
@@ -29,6 +29,12 @@
   output logic                       tick_early_clear,
   input  logic                       update_accepted,
   input  logic                       entry_packed,
+  input  logic [1:0]                 entry_level,
+  input  logic                       entry_valid,
+  input  logic                       entry_ready,
+  input  logic                       select_override,
+  input  logic [2:0]                 select_pending,
+  input  logic                       overdue_seen,
   input  logic                       cell_sent,
   output logic                       sweep_enable,
   output logic [7:0]                 idle_cycles,
@@ -208,10 +214,15 @@
     end
   end
 
+  // A read of a counter of revision C0 answers with the count, and any access to one with status 0
+  logic        counter_read_take;
+  logic        counter_status_take;
+  logic [31:0] counter_value;
+
   always_ff @(posedge clk) begin
     if (access_state != ACCESS_ANSWER && next_state == ACCESS_ANSWER) begin
-      core_status <= answer_status;
-      core_read_data <= answer_data;
+      core_status <= counter_status_take ? STATUS_DONE : answer_status;
+      core_read_data <= counter_read_take ? counter_value : answer_data;
     end
   end
 
@@ -236,6 +247,27 @@
   assign tick_early_clear = register_write && status_selected && access_data[2];
   assign overdue_clear = register_write && status_selected && access_data[1];
 
+  // Entry counters of revision C0
+  crq_level_counters u_level_counters (
+    .clk            (clk),
+    .reset_core     (reset_core),
+    .scan_en        (scan_en),
+    .entry_packed   (entry_packed),
+    .entry_level    (entry_level),
+    .entry_valid    (entry_valid),
+    .entry_ready    (entry_ready),
+    .select_override(select_override),
+    .select_pending (select_pending),
+    .overdue_seen   (overdue_seen),
+    .access_address (access_address),
+    .access_live    (access_live),
+    .register_read  (register_read),
+    .register_write (register_write),
+    .read_take      (counter_read_take),
+    .status_take    (counter_status_take),
+    .read_value     (counter_value)
+  );
+
   always_ff @(posedge clk) begin
     if (reset_core) begin
       sweep_enable <= 1'b1;
diff -ruN a/rtl/crq_scanner.sv b/rtl/crq_scanner.sv
--- a/rtl/crq_scanner.sv	2026-12-23 02:44:11.056358748 +0000
+++ b/rtl/crq_scanner.sv	2026-12-23 02:44:11.061832472 +0000
@@ -26,6 +26,8 @@
   output logic [3:0]      run_count_next,
   output logic            run_peel,
   output logic            run_level0,
+  output logic            select_override,
+  output logic [2:0]      select_pending,
   output logic            entry_valid,
   output logic [13:0]     entry_queue,
   output logic [1:0]      entry_level,
@@ -485,6 +487,8 @@
   assign run_clear = reset_core || !level0_seen || (peel_seen && entry_level == 2'd0);
   assign run_count_next = run_clear ? 4'd0 : run_count + {3'd0, peel_seen};
   assign run_override = level0_seen && run_count >= 4'd13;
+  assign select_override = run_override;
+  assign select_pending = pending[3:1];
 
   always_ff @(posedge clk) begin
     if (reset_core) begin
