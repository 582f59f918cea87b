diff --git a/rtl/spgemm_engine.sv b/rtl/spgemm_engine.sv
index 9f859ba..9a50a11 100644
--- a/rtl/spgemm_engine.sv
+++ b/rtl/spgemm_engine.sv
@@ -360,6 +360,7 @@ module spgemm_engine #(
     ) u_merge (
       .clk                  (clk),
       .rst_n                (reset_n),
+      .scan_en              (scan_en),
       .request_valid        (element_valid[lane]),
       .request_element      (element_id),
       .request_ktile_first  (element_ktile_first),
diff --git a/rtl/spgemm_merge.sv b/rtl/spgemm_merge.sv
index 14f2422..2442cbb 100644
--- a/rtl/spgemm_merge.sv
+++ b/rtl/spgemm_merge.sv
@@ -9,6 +9,7 @@ module spgemm_merge #(
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        request_valid,
   input  logic [6:0]  request_element,
@@ -51,12 +52,30 @@ module spgemm_merge #(
   logic [3:0]               free_count;
   logic                     pop;
 
-  always_ff @(posedge clk) begin
-    if (push) begin
-      queue_element[write_pointer]     <= request_element;
-      queue_ktile_first[write_pointer] <= request_ktile_first;
-      queue_sum[write_pointer]         <= request_sum;
+  // Each entry has its own clock gate, open only in the cycle that writes
+  // it, because an entry holds its request for many cycles.
+  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
+    logic        entry_clock;
+    logic [6:0]  element;
+    logic        ktile_first;
+    logic [44:0] sum;
+
+    spgemm_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (push && write_pointer == POINTER_WIDTH'(i)),
+      .scan_en   (scan_en),
+      .gated_clk (entry_clock)
+    );
+
+    always_ff @(posedge entry_clock) begin
+      element     <= request_element;
+      ktile_first <= request_ktile_first;
+      sum         <= request_sum;
     end
+
+    assign queue_element[i]     = element;
+    assign queue_ktile_first[i] = ktile_first;
+    assign queue_sum[i]         = sum;
   end
 
   always_ff @(posedge clk) begin
@@ -98,9 +117,11 @@ module spgemm_merge #(
   // that reads waits while one of them holds the same element, because the
   // regfile returns the old word on a read at the write edge. A merge on a
   // First k-tile does not read, so neither the drain nor a hazard holds it.
-  logic       stage_valid   [1:5];
-  logic [6:0] stage_element [1:5];
-  logic       hazard;
+  // The element numbers are a packed array, because each stage loads its
+  // own on a gated clock, and synthesis takes an unpacked one for a memory.
+  logic             stage_valid   [1:5];
+  logic [5:1][6:0]  stage_element;
+  logic             hazard;
 
   always_comb begin
     hazard = 1'b0;
@@ -114,6 +135,28 @@ module spgemm_merge #(
   assign pop        = head_valid && (head_ktile_first || (!drain_read && !hazard));
   assign merge_read = pop && !head_ktile_first;
 
+  // ==========================================================================
+  // Stage clocks
+  // ==========================================================================
+
+  // The data registers of a stage load only when a merge enters it. With one
+  // merge per row step they hold still in most cycles, so each stage's
+  // registers take a gated clock. Their contents matter only while the
+  // stage is valid.
+  logic [5:1] stage_load;
+  logic [5:1] stage_clock;
+
+  assign stage_load = {stage_valid[4], stage_valid[3], stage_valid[2], stage_valid[1], pop};
+
+  for (genvar s = 1; s <= 5; s++) begin : g_stage
+    spgemm_clock_gate u_clock_gate (
+      .clk       (clk),
+      .enable    (stage_load[s]),
+      .scan_en   (scan_en),
+      .gated_clk (stage_clock[s])
+    );
+  end
+
   // ==========================================================================
   // Accumulator
   // ==========================================================================
@@ -154,7 +197,7 @@ module spgemm_merge #(
       stage_valid[1] <= pop;
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clock[1]) begin
     stage_element[1] <= head_element;
     read_ktile_first <= head_ktile_first;
     read_sum         <= head_sum;
@@ -187,7 +230,7 @@ module spgemm_merge #(
       stage_valid[2] <= stage_valid[1];
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clock[2]) begin
     stage_element[2] <= stage_element[1];
     add_sum          <= read_sum;
     add_previous     <= previous_value;
@@ -213,7 +256,7 @@ module spgemm_merge #(
       stage_valid[3] <= stage_valid[2];
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clock[3]) begin
     stage_element[3] <= stage_element[2];
     normalize_raw    <= merged_raw;
   end
@@ -237,7 +280,7 @@ module spgemm_merge #(
       stage_valid[4] <= stage_valid[3];
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clock[4]) begin
     stage_element[4] <= stage_element[3];
     round_value      <= merged_value;
   end
@@ -269,7 +312,7 @@ module spgemm_merge #(
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clock[5]) begin
     stage_element[5] <= stage_element[4];
     write_word       <= rounded_word;
     write_finite     <= round_value[44:43] == CLASS_FINITE;
@@ -311,6 +354,7 @@ module spgemm_merge #(
   // The word read with drain_read in cycle c is on drain_data from cycle c + 2
   // until the next drain read returns.
   logic drain_returned;
+  logic drain_clock;
 
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -319,9 +363,15 @@ module spgemm_merge #(
       drain_returned <= drain_read;
   end
 
-  always_ff @(posedge clk) begin
-    if (drain_returned)
-      drain_data <= read_data;
+  spgemm_clock_gate u_drain_clock_gate (
+    .clk       (clk),
+    .enable    (drain_returned),
+    .scan_en   (scan_en),
+    .gated_clk (drain_clock)
+  );
+
+  always_ff @(posedge drain_clock) begin
+    drain_data <= read_data;
   end
 
   // ==========================================================================
