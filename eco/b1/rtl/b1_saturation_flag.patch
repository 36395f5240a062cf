--- a/rtl/top/nx_register_file.sv
+++ b/rtl/top/nx_register_file.sv
@@ -44,6 +44,7 @@
   logic [31:0]              window_data;
   logic                     spare_read;
   logic [7:0]               skipped_count;
+  logic                     skipped_flag;
 
   // answers from the far slices land in a register first
   always_ff @(posedge clk) begin
@@ -67,7 +68,7 @@
     case (request_address)
       ID_ADDRESS: local_data = {ID_CODE, 8'(SLICES), METAL_REVISION, 4'(LANES)};
       STATUS_ADDRESS: local_data = {22'd0, barrier_waiting, record_seen, markers_taken};
-      SPARE_ADDRESS: local_data = {24'd0, skipped_count};
+      SPARE_ADDRESS: local_data = {23'd0, skipped_flag, skipped_count};
       default: local_data = '0;
     endcase
   end
@@ -118,6 +119,17 @@
     end
   end
 
+  // saturation flag, set by a skipped step at a full count and cleared with the count by a read
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skipped_flag <= 1'b0;
+    end else if (spare_read) begin
+      skipped_flag <= 1'b0;
+    end else if (step_skipped & &skipped_count) begin
+      skipped_flag <= 1'b1;
+    end
+  end
+
   // load the payload while the core is idle to keep the request off these enables
   always_ff @(posedge clk) begin
     if (~core_busy & window) begin
