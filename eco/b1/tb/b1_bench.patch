--- a/tb/nx_reference_pkg.sv
+++ b/tb/nx_reference_pkg.sv
@@ -13,6 +13,11 @@
   localparam logic [11:0] SPARE_ADDRESS = 12'h00C;
   localparam logic [11:0] SLICE_WINDOW = 12'h100;
   localparam logic [15:0] ID_MARK = 16'h4E58;
+  localparam logic [3:0] METAL_REVISION = 4'h1;
+
+  // skipped-step count and its saturation flag
+  localparam int SKIPPED_LIMIT = 255;
+  localparam int SATURATED_BIT = 8;
 
   localparam int LIST_CTRL = 0;
   localparam int LIST_DATA_LO = 1;
@@ -124,7 +129,11 @@
   endfunction
 
   function automatic logic [31:0] expected_id();
-    return {ID_MARK, 8'(SLICES), 4'h0, 4'(lanes)};
+    return {ID_MARK, 8'(SLICES), METAL_REVISION, 4'(lanes)};
+  endfunction
+
+  function automatic logic [31:0] spare_value(int count, bit saturated);
+    return (32'(saturated) << SATURATED_BIT) | 32'(count);
   endfunction
 
   // sec-ded code, (72,64) extended hamming shortened to 56 data bits
--- a/tb/nx_scoreboard.sv
+++ b/tb/nx_scoreboard.sv
@@ -41,6 +41,7 @@
   int steps = 0;
   int skipped_steps = 0;
   int skipped_since_read = 0;
+  bit skipped_saturated = 0;
   int barrier_latency = -1;
   bit last_skipped = 0;
 
@@ -81,6 +82,7 @@
     markers = '0;
     step_records = 0;
     skipped_since_read = 0;
+    skipped_saturated = 0;
   endfunction
 
   function automatic bit idle();
@@ -96,10 +98,12 @@
     return 0;
   endfunction
 
-  function automatic int take_skipped_count();
-    int count = skipped_since_read;
+  // a read of SPARE returns the count and the flag and clears both
+  function automatic logic [31:0] take_spare_value();
+    logic [31:0] value = spare_value(skipped_since_read, skipped_saturated);
     skipped_since_read = 0;
-    return count;
+    skipped_saturated = 0;
+    return value;
   endfunction
 
   function automatic bit beat_matches(expected_beat_t beat, logic [1:0] valid, logic [87:0] data);
@@ -279,8 +283,10 @@
         steps++;
         if (step_records == 0) begin
           skipped_steps++;
-          if (skipped_since_read < 255) begin
+          if (skipped_since_read < SKIPPED_LIMIT) begin
             skipped_since_read++;
+          end else begin
+            skipped_saturated = 1;
           end
         end
         markers = '0;
--- a/tb/nx_tb.sv
+++ b/tb/nx_tb.sv
@@ -1045,6 +1045,8 @@
   // steps, registers and list writes
   task automatic test_steps();
     logic [31:0] data;
+    logic [31:0] slice_values [SLICES];
+    logic [3:0] partial_strobes [5] = '{4'h0, 4'h7, 4'hB, 4'hD, 4'hE};
     int steps;
     int words = region_words(12);
 
@@ -1065,10 +1067,36 @@
     end
     slice_write(0, LIST_DATA_LO, 32'h1111_2222);
     axi_write(slice_address(0, LIST_DATA_LO), 32'h3333_4444, SLVERR, 4'h3);
+    foreach (partial_strobes[i]) begin
+      axi_write(slice_address(0, LIST_DATA_LO), 32'h5555_6666, SLVERR, partial_strobes[i]);
+    end
     slice_check(0, LIST_DATA_LO, 32'h1111_2222);
     slice_write(0, LIST_CTRL, 32'h0000_0123);
     slice_check(0, LIST_CTRL, 32'h0000_0123);
 
+    // an access outside the slice window reaches no slice; the slice access
+    // before it is a write, which a stray access would repeat in another slice
+    for (int kind = 0; kind < 6; kind++) begin
+      for (int last = 0; last < 2; last++) begin
+        for (int i = 1; i <= SLICES; i++) begin
+          slice_values[(last + i) % SLICES] = {8'((last + i) % SLICES), 24'(random32())};
+          slice_write((last + i) % SLICES, LIST_DATA_LO, slice_values[(last + i) % SLICES]);
+        end
+        case (kind)
+          0: axi_check(ID_ADDRESS, expected_id());
+          1: axi_check(STATUS_ADDRESS, 32'h0);
+          2: spare_check();
+          3: axi_check(RESERVED_ADDRESS, 32'h0);
+          4: axi_write(ID_ADDRESS, 32'hFFFF_FFFF);
+          default: axi_write(12'h200, 32'hFFFF_FFFF);
+        endcase
+        for (int s = 0; s < SLICES; s++) begin
+          slice_check(s, LIST_DATA_LO, slice_values[s]);
+        end
+      end
+    end
+    $display("accesses outside the slice window: 6 kinds, each after a write to slice 0 and after one to slice 1");
+
     // skipped steps, back to back, then with markers spread out
     steps = u_scoreboard.steps;
     for (int i = 0; i < 3; i++) begin
@@ -1423,17 +1451,123 @@
     end
   endtask
 
-  // skipped-step count
+  // the markers of every step are queued at once, so each step follows the
+  // last one as soon as prod_ready rises
+  task automatic skip_back_to_back(int count);
+    int target = u_scoreboard.steps + count;
+    for (int i = 0; i < count; i++) begin
+      push_markers();
+    end
+    wait_steps(target, 20 * count + 200);
+  endtask
+
+  // aresetn after the core has served a read of SPARE and before the response is taken
+  task automatic abandon_spare_read();
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+    u_axil.hold_read_response = 1;
+    fork
+      u_axil.read(SPARE_ADDRESS, data, response, completed);
+      begin
+        do begin
+          @(posedge aclk);
+        end while (s_axil_rvalid !== 1'b1);
+        #(SETTLE);
+        aresetn = 1'b0;
+        repeat (3) @(posedge aclk);
+        #(SETTLE);
+        aresetn = 1'b1;
+        @(posedge aclk);
+      end
+    join
+    u_axil.hold_read_response = 0;
+    if (completed) begin
+      report_error("a read of SPARE completed across an AXI reset");
+    end
+    void'(u_scoreboard.take_spare_value());
+  endtask
+
+  // one read of SPARE against the value that the case gives, which the
+  // scoreboard must hold as well
+  task automatic spare_expect(string what, logic [31:0] expected);
+    logic [31:0] data;
+    logic [31:0] modelled = u_scoreboard.take_spare_value();
+    axi_read(SPARE_ADDRESS, data);
+    $display("SPARE %s: %h", what, data);
+    if (modelled !== expected) begin
+      report_error($sformatf("the scoreboard holds SPARE at %h %s, the case gives %h", modelled, what, expected));
+    end
+    if (data !== expected) begin
+      report_error($sformatf("SPARE %s reads %h, expected %h", what, data, expected));
+    end
+  endtask
+
+  // a read of SPARE beside a skipped step that finds the count at 255, with
+  // the flag clear or set; served_offset is the offset whose markers give the
+  // skip in the cycle in which the core serves the read
+  task automatic saturated_race(int offset, bit saturated, int served_offset);
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] expected_first;
+    logic [31:0] expected_second;
+    string relation;
+    int target;
+    skip_back_to_back(SKIPPED_LIMIT + saturated);
+    void'(u_scoreboard.take_spare_value());
+    target = u_scoreboard.steps + 1;
+    @(posedge aclk);
+    fork
+      begin
+        wait_cycles(12 + offset);
+        push_markers();
+      end
+      begin
+        wait_cycles(12);
+        axi_read(SPARE_ADDRESS, first);
+      end
+    join
+    wait_steps(target, 200);
+    axi_read(SPARE_ADDRESS, second);
+    void'(u_scoreboard.take_spare_value());
+
+    // before the read the skip finds 255 and sets the flag; from the cycle of
+    // the read on it counts into the cleared count and leaves the flag clear
+    if (offset < served_offset) begin
+      expected_first = spare_value(SKIPPED_LIMIT, 1);
+      expected_second = spare_value(0, 0);
+      relation = $sformatf("%0d cycles before the read", served_offset - offset);
+    end else begin
+      expected_first = spare_value(SKIPPED_LIMIT, saturated);
+      expected_second = spare_value(1, 0);
+      relation = offset == served_offset ? "in the cycle of the read"
+                                         : $sformatf("%0d cycles after the read", offset - served_offset);
+    end
+    $display("read of SPARE at count 255, flag %0d, with the skip %s: %h, then %h", saturated, relation, first,
+             second);
+    if (first !== expected_first || second !== expected_second) begin
+      report_error($sformatf("a read of SPARE at count 255, flag %0d, with the skip %s returned %h, then %h, expected %h, then %h",
+                             saturated, relation, first, second, expected_first, expected_second));
+    end
+  endtask
+
+  // skipped-step count and its saturation flag
   task automatic test_spare();
     logic [31:0] first;
     logic [31:0] second;
     logic [31:0] data;
-    logic [1:0] response;
-    bit completed;
     bit old_seen = 0;
     bit new_seen = 0;
+    int served_offset = 0;
     int target;
 
+    // the metal revision in the ID register
+    axi_read(ID_ADDRESS, data);
+    $display("ID reads %h, expected %h", data, expected_id());
+    if (data !== expected_id()) begin
+      report_error($sformatf("ID reads %h, expected %h", data, expected_id()));
+    end
+
     // zero after the power-up reset, one count per skipped step, and a read clears
     spare_check();
     skip_steps(3);
@@ -1467,11 +1601,18 @@
       join
       wait_steps(target, 200);
       axi_read(SPARE_ADDRESS, second);
-      void'(u_scoreboard.take_skipped_count());
+      void'(u_scoreboard.take_spare_value());
       $display("read of SPARE with the markers %0d cycles after it: %0d, then %0d", offset, first, second);
       if (first === 32'd1 && second === 32'd1) begin
+        if (!old_seen) begin
+          served_offset = offset;
+        end
         old_seen = 1;
       end else if (first === 32'd2 && second === 32'd0) begin
+        if (old_seen) begin
+          report_error($sformatf("the increment came before the read again with the markers %0d cycles after it",
+                                 offset));
+        end
         new_seen = 1;
       end else begin
         report_error($sformatf("a read beside a skipped step returned %0d, then %0d", first, second));
@@ -1481,35 +1622,60 @@
       report_error("the read never crossed the increment in the sweep");
     end
 
+    // the first offset at which the read returned the count before the
+    // increment puts the increment in the cycle in which the core serves the
+    // read, and the flag is set by the same pulse in the same cycle
+    $display("markers %0d cycles after the read give the skip in the cycle in which the read is served",
+             served_offset);
+
+    // the count holds at 255 with the flag clear, and the next skip sets the flag
+    skip_back_to_back(SKIPPED_LIMIT);
+    spare_expect("after 255 skipped steps", spare_value(SKIPPED_LIMIT, 0));
+    skip_back_to_back(SKIPPED_LIMIT + 1);
+    spare_expect("after 256 skipped steps", spare_value(SKIPPED_LIMIT, 1));
+
+    // that read cleared both, and the next skip counts one with the flag clear
+    spare_expect("after the read that returned the flag", spare_value(0, 0));
+    skip_steps(1);
+    spare_expect("after one more skipped step", spare_value(1, 0));
+
+    // further skips keep the flag and the count, and writes leave both
+    skip_back_to_back(SKIPPED_LIMIT + 3);
+    axi_write(SPARE_ADDRESS, 32'h0);
+    spare_expect("after 258 skipped steps and a write of zero", spare_value(SKIPPED_LIMIT, 1));
+    skip_steps(1);
+    axi_write(SPARE_ADDRESS, 32'hFFFF_FFFF);
+    spare_expect("after one skipped step and a write of ones", spare_value(1, 0));
+
+    // a read and a skip at 255 in the cycles around the one in which the core
+    // serves the read
+    for (int offset = served_offset - 2; offset <= served_offset + 2; offset++) begin
+      saturated_race(offset, 0, served_offset);
+    end
+    for (int offset = served_offset - 1; offset <= served_offset + 1; offset++) begin
+      saturated_race(offset, 1, served_offset);
+    end
+
     // aresetn after the core has served the read and before the response is taken
     skip_steps(2);
-    u_axil.hold_read_response = 1;
-    fork
-      u_axil.read(SPARE_ADDRESS, data, response, completed);
-      begin
-        do begin
-          @(posedge aclk);
-        end while (s_axil_rvalid !== 1'b1);
-        #(SETTLE);
-        aresetn = 1'b0;
-        repeat (3) @(posedge aclk);
-        #(SETTLE);
-        aresetn = 1'b1;
-        @(posedge aclk);
-      end
-    join
-    u_axil.hold_read_response = 0;
-    if (completed) begin
-      report_error("a read of SPARE completed across an AXI reset");
-    end
-    void'(u_scoreboard.take_skipped_count());
+    abandon_spare_read();
     spare_check();
 
+    // the same with the flag set: the served read has cleared the flag too
+    skip_back_to_back(SKIPPED_LIMIT + 1);
+    abandon_spare_read();
+    spare_expect("after an AXI reset abandoned a served read of the flag", spare_value(0, 0));
+
     // aresetn alone keeps the count, read in the first cycle after it
     skip_steps(2);
     axi_reset(3);
     spare_check();
 
+    // and keeps the flag
+    skip_back_to_back(SKIPPED_LIMIT + 1);
+    axi_reset(3);
+    spare_expect("in the first access after an AXI reset with the flag set", spare_value(SKIPPED_LIMIT, 1));
+
     // rst_n alone clears it, read in the first cycle after the core leaves reset
     skip_steps(5);
     align_reset(4);
@@ -1517,11 +1683,19 @@
     spare_check();
     skip_steps(1);
     spare_check();
+
+    // and clears the flag
+    skip_back_to_back(SKIPPED_LIMIT + 1);
+    align_reset(4);
+    core_reset(4, 0);
+    spare_expect("in the first access after a core reset with the flag set", spare_value(0, 0));
+    skip_steps(1);
+    spare_expect("after one skipped step", spare_value(1, 0));
   endtask
 
   task automatic spare_check();
     if (revision_b0) begin
-      axi_check(SPARE_ADDRESS, 32'(u_scoreboard.take_skipped_count()));
+      axi_check(SPARE_ADDRESS, u_scoreboard.take_spare_value());
     end else begin
       axi_check(SPARE_ADDRESS, 32'h0);
     end
