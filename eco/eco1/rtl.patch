diff --git a/rtl/pkg/dbf_pkg.sv b/rtl/pkg/dbf_pkg.sv
--- a/rtl/pkg/dbf_pkg.sv
+++ b/rtl/pkg/dbf_pkg.sv
@@ -20,6 +20,6 @@ package dbf_pkg;
   localparam int BOUNDARY_TO_PHY_CYCLES = 674;
 
   // Register map
-  localparam logic [31:0] ID_VALUE = {16'hDBF0, 8'h01, 8'(TAPS_DEFAULT)};
+  localparam logic [31:0] ID_VALUE = {16'hDBF0, 8'h02, 8'(TAPS_DEFAULT)};
 
 endpackage
diff --git a/rtl/top/aurochs_dbf.sv b/rtl/top/aurochs_dbf.sv
--- a/rtl/top/aurochs_dbf.sv
+++ b/rtl/top/aurochs_dbf.sv
@@ -109,8 +109,9 @@ module aurochs_dbf (
   // Status
   logic         lock;
   logic         phy_lock;
-  logic [2:0]   flags;
-  logic [2:0]   flags_clear;
+  logic [3:0]   flags;
+  logic [3:0]   flags_clear;
+  logic         switch_complete;
   logic [15:0]  drop_count;
   logic [15:0]  underflow_count;
 
@@ -331,7 +332,8 @@ module aurochs_dbf (
     .flags           (flags),
     .drop_count      (drop_count),
     .underflow_count (underflow_count),
-    .flags_clear     (flags_clear)
+    .flags_clear     (flags_clear),
+    .switch_complete (switch_complete)
   );
 
   dbf_status u_status (
@@ -341,6 +343,7 @@ module aurochs_dbf (
     .phy_lock        (phy_lock),
     .underflow       (underflow),
     .dropped         (dropped),
+    .switch_complete (switch_complete),
     .flags_clear     (flags_clear),
     .lock            (lock),
     .flags           (flags),
diff --git a/rtl/top/dbf_config.sv b/rtl/top/dbf_config.sv
--- a/rtl/top/dbf_config.sv
+++ b/rtl/top/dbf_config.sv
@@ -46,10 +46,11 @@ module dbf_config (
   input  logic        live,
   input  logic        lock,
   input  logic        resync,
-  input  logic [2:0]  flags,
+  input  logic [3:0]  flags,
   input  logic [15:0] drop_count,
   input  logic [15:0] underflow_count,
-  output logic [2:0]  flags_clear
+  output logic [3:0]  flags_clear,
+  output logic        switch_complete
 );
 
   typedef enum logic [1:0] {
@@ -127,6 +128,9 @@ module dbf_config (
   assign answer_allowed = hclk_ready && !aborted;
   assign slices_done    = (waiting & ~rvalid_q) == 4'b0;
 
+  // A switch-over is complete once all four slices put out the new set
+  assign switch_complete = flipped && (out_first == 4'b1111) && (out_set == {4{input_set}});
+
   // Answers without a memory access
   assign refused         = shadow_write && pending;
   assign switch_accepted = is_ctrl && cmd_write && cmd_wdata[0] && !pending;
@@ -143,7 +147,7 @@ module dbf_config (
     else if (is_status)
       immediate_rdata = {20'b0, frame, 3'b0, resync, lock, live, input_set, pending};
     else if (is_flags)
-      immediate_rdata = {29'b0, flags};
+      immediate_rdata = {28'b0, flags};
     else if (is_counts)
       immediate_rdata = {underflow_count, drop_count};
     else if (!(window_access && tap_unused))
@@ -185,7 +189,7 @@ module dbf_config (
       map_valid      <= 1'b0;
       cfg_valid      <= 4'b0;
       issue          <= 4'b0;
-      flags_clear    <= 3'b0;
+      flags_clear    <= 4'b0;
       waiting        <= 4'b0;
       pending        <= 1'b0;
       switch_request <= 1'b0;
@@ -195,7 +199,7 @@ module dbf_config (
       map_valid   <= 1'b0;
       issue       <= 4'b0;
       cfg_valid   <= issue;
-      flags_clear <= 3'b0;
+      flags_clear <= 4'b0;
 
       if (!hclk_ready && state != IDLE)
         aborted <= 1'b1;
@@ -219,7 +223,7 @@ module dbf_config (
               switch_request <= 1'b1;
             end
             if (is_flags && cmd_write)
-              flags_clear <= cmd_wdata[2:0];
+              flags_clear <= cmd_wdata[3:0];
           end
         end
 
@@ -248,7 +252,7 @@ module dbf_config (
         switch_request <= 1'b0;
         flipped        <= 1'b1;
       end
-      if (flipped && (out_first == 4'b1111) && (out_set == {4{input_set}})) begin
+      if (switch_complete) begin
         pending <= 1'b0;
         flipped <= 1'b0;
       end
diff --git a/rtl/top/dbf_status.sv b/rtl/top/dbf_status.sv
--- a/rtl/top/dbf_status.sv
+++ b/rtl/top/dbf_status.sv
@@ -9,9 +9,10 @@ module dbf_status (
   input  logic        phy_lock,
   input  logic        underflow,
   input  logic        dropped,
-  input  logic [2:0]  flags_clear,
+  input  logic        switch_complete,
+  input  logic [3:0]  flags_clear,
   output logic        lock,
-  output logic [2:0]  flags,
+  output logic [3:0]  flags,
   output logic [15:0] drop_count,
   output logic [15:0] underflow_count
 );
@@ -41,11 +42,12 @@ module dbf_status (
   // Flags, set wins over clear
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      flags <= 3'b0;
+      flags <= 4'b0;
     end else begin
       flags[0] <= underflow || (flags[0] && !flags_clear[0]);
       flags[1] <= dropped || (flags[1] && !flags_clear[1]);
       flags[2] <= lock_lost || (flags[2] && !flags_clear[2]);
+      flags[3] <= switch_complete || (flags[3] && !flags_clear[3]);
     end
   end
 
