diff --git a/rtl/spgemm_engine.sv b/rtl/spgemm_engine.sv
index 70c5696..f49f29f 100644
--- a/rtl/spgemm_engine.sv
+++ b/rtl/spgemm_engine.sv
@@ -322,6 +322,7 @@ module spgemm_engine #(
   logic [5:0]             drain_address;
   logic [LANES-1:0][63:0] drain_data;
   logic [LANES-1:0]       nan_stored;
+  logic [LANES-1:0]       overflow_stored;
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic [6:0]  element_id;
@@ -368,7 +369,8 @@ module spgemm_engine #(
       .queue_free           (queue_free[lane]),
       .drain_data           (drain_data[lane]),
       .merges_pending       (merges_pending[lane]),
-      .nan_stored           (nan_stored[lane])
+      .nan_stored           (nan_stored[lane]),
+      .overflow_stored      (overflow_stored[lane])
     );
   end
 
@@ -410,7 +412,8 @@ module spgemm_engine #(
   // Status
   // ==========================================================================
 
-  // Bit 4 holds itself until reset, so the register stays a plain vector.
+  // Bits 4 and 6 hold themselves until reset, so the register stays a plain
+  // vector.
   logic [7:0] status_next;
 
   assign status_next[0] = (|command_valid) || elements_in_flight || (|merges_pending) || tile_closing || drain_busy;
@@ -419,7 +422,7 @@ module spgemm_engine #(
   assign status_next[3] = tile_stall;
   assign status_next[4] = status[4] || (|nan_stored);
   assign status_next[5] = tile_waiting;
-  assign status_next[6] = 1'b0;
+  assign status_next[6] = status[6] || (|overflow_stored);
   assign status_next[7] = 1'b0;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/spgemm_merge.sv b/rtl/spgemm_merge.sv
index bebf793..ebcd177 100644
--- a/rtl/spgemm_merge.sv
+++ b/rtl/spgemm_merge.sv
@@ -22,11 +22,13 @@ module spgemm_merge #(
   output logic [3:0]  queue_free,
   output logic [63:0] drain_data,
   output logic        merges_pending,
-  output logic        nan_stored
+  output logic        nan_stored,
+  output logic        overflow_stored
 );
 
   localparam int          POINTER_WIDTH = $clog2(QUEUE_DEPTH);
   localparam logic [3:0]  DEPTH_COUNT   = 4'(QUEUE_DEPTH);
+  localparam logic [1:0]  CLASS_FINITE  = 2'd0;
   localparam logic [1:0]  CLASS_NAN     = 2'd2;
   localparam logic [31:0] HALF_ONES     = 32'hFFFF_FFFF;
 
@@ -248,7 +250,13 @@ module spgemm_merge #(
   // Stage 5: write the word half
   // ==========================================================================
 
+  // The flush and the overflow test read the registered word, because the
+  // rounding carry leaves no room for them in stage 4. The flush is a select
+  // on the accumulator's write data, and the flag is registered one cycle
+  // after the write. A subnormal word has exponent field 0, so only its
+  // fraction is cleared, and a rounded zero passes unchanged.
   logic [31:0] write_word;
+  logic        write_finite;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -263,13 +271,29 @@ module spgemm_merge #(
   always_ff @(posedge clk) begin
     stage_element[5] <= stage_element[4];
     write_word       <= rounded_word;
+    write_finite     <= round_value[44:43] == CLASS_FINITE;
   end
 
+  logic        subnormal_result;
+  logic [31:0] flushed_word;
+
+  assign subnormal_result = write_word[30:23] == 8'd0;
+  assign flushed_word     = {write_word[31:23], subnormal_result ? 23'd0 : write_word[22:0]};
+
   assign write_enable  = stage_valid[5];
   assign write_address = stage_element[5][6:1];
-  assign write_data    = {write_word, write_word};
+  assign write_data    = {flushed_word, flushed_word};
   assign write_mask    = stage_element[5][0] ? {HALF_ONES, 32'd0} : {32'd0, HALF_ONES};
 
+  // An infinity from a finite merged value is an overflow, since the merged
+  // value is finite only when all three operands are.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      overflow_stored <= 1'b0;
+    else
+      overflow_stored <= stage_valid[5] && write_finite && write_word[30:23] == 8'hFF;
+  end
+
   // ==========================================================================
   // Drain data
   // ==========================================================================
