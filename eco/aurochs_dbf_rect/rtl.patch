diff --git a/rtl/top/dbf_broadcast.sv b/rtl/top/dbf_broadcast.sv
--- a/rtl/top/dbf_broadcast.sv
+++ b/rtl/top/dbf_broadcast.sv
@@ -22,7 +22,7 @@
   input  logic [47:0]  rd_layer0,
   input  logic [47:0]  rd_layer1,
 
-  // Broadcast bus, one copy per slice
+  // Broadcast bus, one copy per pair of slices
   output logic [3:0]   bc_valid,
   output logic [3:0]   bc_first,
   output logic [47:0]  bc_data [4],
@@ -221,32 +221,43 @@
   end
 
   // Bus stage 2
-  // One register set per slice, placed toward its slice to split the
-  // 300 um run to the far slice.
-  for (genvar slice = 0; slice < 4; slice++) begin : g_stage2
-    logic slice_clock;
+  // One register set per facing pair of slices (0 and 1, 3 and 2), which
+  // halves the wires that the rectangular outline's vertical channel carries.
+  for (genvar pair = 0; pair < 2; pair++) begin : g_stage2
+    logic        pair_clock;
+    logic        pair_valid;
+    logic        pair_first;
+    logic        pair_set;
+    logic [47:0] pair_data;
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
-        bc_valid[slice] <= 1'b0;
-        bc_first[slice] <= 1'b0;
-        bc_set[slice]   <= 1'b0;
+        pair_valid <= 1'b0;
+        pair_first <= 1'b0;
+        pair_set   <= 1'b0;
       end else begin
-        bc_valid[slice] <= bc1_valid;
-        bc_first[slice] <= bc1_first;
-        bc_set[slice]   <= bc1_set;
+        pair_valid <= bc1_valid;
+        pair_first <= bc1_first;
+        pair_set   <= bc1_set;
       end
     end
 
-    dbf_clock_gate u_slice_gate (
+    dbf_clock_gate u_pair_gate (
       .clk     (clk),
       .en      (bc1_valid),
       .test_en (scan_en),
-      .gclk    (slice_clock)
+      .gclk    (pair_clock)
     );
 
-    always_ff @(posedge slice_clock) begin
-      bc_data[slice] <= bc1_data;
+    always_ff @(posedge pair_clock) begin
+      pair_data <= bc1_data;
+    end
+
+    for (genvar side = 0; side < 2; side++) begin : g_side
+      assign bc_valid[2*pair + side] = pair_valid;
+      assign bc_first[2*pair + side] = pair_first;
+      assign bc_set[2*pair + side]   = pair_set;
+      assign bc_data[2*pair + side]  = pair_data;
     end
   end
 
diff --git a/rtl/top/dbf_config.sv b/rtl/top/dbf_config.sv
--- a/rtl/top/dbf_config.sv
+++ b/rtl/top/dbf_config.sv
@@ -313,23 +313,33 @@
   end
 
   // Slice request copies
-  // Every slice gets its own copy of the request, one cycle behind the held
-  // fields, so the long runs to the slices start at plain registers. A copy
-  // loads only with the issue that raises its cfg_valid.
-  for (genvar slice = 0; slice < 4; slice++) begin : g_request
-    logic request_clock;
+  // One copy per facing pair of slices (0 and 1, 3 and 2), one cycle behind
+  // the held fields, which halves the wires that the rectangular outline's
+  // vertical channel carries. A copy loads with an issue to either slice of
+  // its pair, and a slice reads it only with its own cfg_valid.
+  for (genvar pair = 0; pair < 2; pair++) begin : g_request
+    logic        request_clock;
+    logic        pair_write;
+    logic [10:0] pair_addr;
+    logic [23:0] pair_wdata;
 
     dbf_clock_gate u_request_gate (
       .clk     (clk),
-      .en      (issue[slice]),
+      .en      (|issue[2*pair +: 2]),
       .test_en (scan_en),
       .gclk    (request_clock)
     );
 
     always_ff @(posedge request_clock) begin
-      cfg_write[slice] <= answer_write;
-      cfg_addr[slice]  <= held_addr;
-      cfg_wdata[slice] <= held_wdata;
+      pair_write <= answer_write;
+      pair_addr  <= held_addr;
+      pair_wdata <= held_wdata;
+    end
+
+    for (genvar side = 0; side < 2; side++) begin : g_side
+      assign cfg_write[2*pair + side] = pair_write;
+      assign cfg_addr[2*pair + side]  = pair_addr;
+      assign cfg_wdata[2*pair + side] = pair_wdata;
     end
   end
 
