--- a/rtl/top/nx_exchange.sv
+++ b/rtl/top/nx_exchange.sv
@@ -189,6 +189,7 @@
     .markers_taken(markers_taken),
     .record_seen(record_seen),
     .barrier_waiting(barrier_waiting),
+    .step_skipped(step_skipped),
     .reg_valid(reg_valid),
     .reg_write(reg_write),
     .reg_address(reg_address),
--- a/rtl/top/nx_register_file.sv
+++ b/rtl/top/nx_register_file.sv
@@ -13,6 +13,7 @@
   input  logic [PRODUCERS-1:0]                markers_taken,
   input  logic                                record_seen,
   input  logic                                barrier_waiting,
+  input  logic                                step_skipped,
   output logic [SLICES-1:0]                   reg_valid,
   output logic                                reg_write,
   output logic [2:0]                          reg_address,
@@ -38,6 +39,8 @@
   logic [SLICES-1:0][31:0]  answer_data;
   logic                     answered;
   logic [31:0]              window_data;
+  logic                     spare_read;
+  logic [7:0]               skipped_count;
 
   // answers from the far slices land in a register first
   always_ff @(posedge clk) begin
@@ -61,7 +64,7 @@
     case (request_address)
       ID_ADDRESS: local_data = {ID_CODE, 8'(SLICES), 4'd0, 4'(LANES)};
       STATUS_ADDRESS: local_data = {22'd0, barrier_waiting, record_seen, markers_taken};
-      SPARE_ADDRESS: local_data = '0;
+      SPARE_ADDRESS: local_data = {24'd0, skipped_count};
       default: local_data = '0;
     endcase
   end
@@ -99,6 +102,19 @@
     end
   end
 
+  // skipped-step count, cleared in the cycle that serves its read, whose data it loads below
+  assign spare_read = start & ~request_write & (request_address == SPARE_ADDRESS);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      skipped_count <= '0;
+    end else if (spare_read) begin
+      skipped_count <= {7'd0, step_skipped};
+    end else if (step_skipped & ~&skipped_count) begin
+      skipped_count <= skipped_count + 1'b1;
+    end
+  end
+
   // load the payload while the core is idle to keep the request off these enables
   always_ff @(posedge clk) begin
     if (~core_busy & window) begin
