diff --git a/rtl/spgemm_engine.sv b/rtl/spgemm_engine.sv
index f49f29f..9f859ba 100644
--- a/rtl/spgemm_engine.sv
+++ b/rtl/spgemm_engine.sv
@@ -323,6 +323,7 @@ module spgemm_engine #(
   logic [LANES-1:0][63:0] drain_data;
   logic [LANES-1:0]       nan_stored;
   logic [LANES-1:0]       overflow_stored;
+  logic [LANES-1:0]       flush_stored;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic [6:0]  element_id;
@@ -370,7 +371,8 @@ module spgemm_engine #(
       .drain_data           (drain_data[lane]),
       .merges_pending       (merges_pending[lane]),
       .nan_stored           (nan_stored[lane]),
-      .overflow_stored      (overflow_stored[lane])
+      .overflow_stored      (overflow_stored[lane]),
+      .flush_stored         (flush_stored[lane])
     );
   end
 
@@ -412,8 +414,8 @@ module spgemm_engine #(
   // Status
   // ==========================================================================
 
-  // Bits 4 and 6 hold themselves until reset, so the register stays a plain
-  // vector.
+  // Bits 4, 6 and 7 hold themselves until reset, so the register stays a
+  // plain vector.
   logic [7:0] status_next;
 
   assign status_next[0] = (|command_valid) || elements_in_flight || (|merges_pending) || tile_closing || drain_busy;
@@ -423,7 +425,7 @@ module spgemm_engine #(
   assign status_next[4] = status[4] || (|nan_stored);
   assign status_next[5] = tile_waiting;
   assign status_next[6] = status[6] || (|overflow_stored);
-  assign status_next[7] = 1'b0;
+  assign status_next[7] = status[7] || (|flush_stored);
 
   always_ff @(posedge clk) begin
     if (!reset_n)
diff --git a/rtl/spgemm_merge.sv b/rtl/spgemm_merge.sv
index ebcd177..14f2422 100644
--- a/rtl/spgemm_merge.sv
+++ b/rtl/spgemm_merge.sv
@@ -23,7 +23,8 @@ module spgemm_merge #(
   output logic [63:0] drain_data,
   output logic        merges_pending,
   output logic        nan_stored,
-  output logic        overflow_stored
+  output logic        overflow_stored,
+  output logic        flush_stored
 );
 
   localparam int          POINTER_WIDTH = $clog2(QUEUE_DEPTH);
@@ -294,6 +295,15 @@ module spgemm_merge #(
       overflow_stored <= stage_valid[5] && write_finite && write_word[30:23] == 8'hFF;
   end
 
+  // The flush flag tests the word before the select, because the fraction
+  // of the flushed word is already cleared.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      flush_stored <= 1'b0;
+    else
+      flush_stored <= stage_valid[5] && subnormal_result && write_word[22:0] != 23'd0;
+  end
+
   // ==========================================================================
   // Drain data
   // ==========================================================================
