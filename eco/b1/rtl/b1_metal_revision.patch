--- a/rtl/top/nx_register_file.sv
+++ b/rtl/top/nx_register_file.sv
@@ -30,6 +30,9 @@
 
   localparam logic [15:0] ID_CODE = 16'h4E58;
 
+  // metal revision, read in ID[7:4]
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+
   logic                     armed;
   logic                     start;
   logic                     window;
@@ -62,7 +65,7 @@
 
   always_comb begin
     case (request_address)
-      ID_ADDRESS: local_data = {ID_CODE, 8'(SLICES), 4'd0, 4'(LANES)};
+      ID_ADDRESS: local_data = {ID_CODE, 8'(SLICES), METAL_REVISION, 4'(LANES)};
       STATUS_ADDRESS: local_data = {22'd0, barrier_waiting, record_seen, markers_taken};
       SPARE_ADDRESS: local_data = {24'd0, skipped_count};
       default: local_data = '0;
