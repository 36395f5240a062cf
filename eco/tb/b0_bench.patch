--- a/tb/nx_axil_driver.sv
+++ b/tb/nx_axil_driver.sv
@@ -31,6 +31,7 @@
   int high_edges = 0;
   bit write_waiting = 0;
   bit read_waiting = 0;
+  bit hold_read_response = 0;
 
   initial begin
     awvalid = 0;
@@ -129,7 +130,7 @@
     end
     araddr = address;
     arvalid = 1;
-    rready = 1;
+    rready = !hold_read_response;
     read_waiting = 1;
     for (int edge_count = 0; ; edge_count++) begin
       @(posedge aclk);
@@ -142,7 +143,7 @@
         $display("ERROR axi: no response to the read of %h after %0d aclk cycles", address, TIMEOUT_EDGES);
         break;
       end
-      if (rvalid) begin
+      if (rvalid && rready) begin
         if (!address_done) begin
           errors++;
           $display("ERROR axi: read response before the address was taken");
@@ -157,6 +158,7 @@
       end
       #(SETTLE);
       arvalid = !address_done;
+      rready = !hold_read_response;
     end
     #(SETTLE);
     read_waiting = 0;
--- a/tb/nx_grant_check.sv
+++ b/tb/nx_grant_check.sv
@@ -40,12 +40,13 @@
     end
   endfunction
 
-  // round-robin order restarts at lane 0 with every reset
+  // round-robin order restarts at lane 0 and loss history is cleared with every reset
   always @(posedge clk) begin
     logic [LANES-1:0] requests;
     logic [LANES-1:0] expected;
     logic [LANES-1:0] granted;
     logic [LANES-1:0] lost;
+    logic [LANES-1:0] priority_lanes;
 
     cycle++;
     if (rst_n !== 1'b1) begin
@@ -71,15 +72,30 @@
                          b, lanes_text(waiting[b] & ~requests)));
         end
 
-        expected = expected_bank_grant(requests, register_request[b], next_lane[b]);
+        for (int l = 0; l < LANES; l++) begin
+          priority_lanes[l] = requests[l] && losses[l] >= PRIORITY_LOSSES;
+        end
+        expected = expected_bank_grant(requests, register_request[b], next_lane[b], priority_lanes);
         grant_checks++;
         if ($countones(requests) + register_request[b] > 1) begin
           grant_contended++;
         end
+        if (priority_lanes != '0 && expected != '0) begin
+          grant_priority++;
+        end
+        if ($countones(priority_lanes) > 1) begin
+          grant_priority_shared++;
+        end
+        if (register_request[b] && requests != '0) begin
+          grant_register_losses++;
+          if (priority_lanes != '0) begin
+            grant_register_priority++;
+          end
+        end
         if (bank_grant[b] !== expected) begin
-          fail($sformatf("bank %0d: requests%s, register %b, round robin from lane %0d: granted%s, expected%s",
-                         b, lanes_text(requests), register_request[b], next_lane[b], lanes_text(bank_grant[b]),
-                         lanes_text(expected)));
+          fail($sformatf("bank %0d: requests%s, register %b, round robin from lane %0d, priority%s: granted%s, expected%s",
+                         b, lanes_text(requests), register_request[b], next_lane[b], lanes_text(priority_lanes),
+                         lanes_text(bank_grant[b]), lanes_text(expected)));
         end
         for (int l = 0; l < LANES; l++) begin
           if (expected[l]) begin
--- a/tb/nx_reference_pkg.sv
+++ b/tb/nx_reference_pkg.sv
@@ -230,18 +230,28 @@
   longint grant_checks = 0;
   longint grant_contended = 0;
   longint grant_losses [3] = '{0, 0, 0};
+  longint grant_priority = 0;
+  longint grant_priority_shared = 0;
+  longint grant_register_losses = 0;
+  longint grant_register_priority = 0;
 
-  // a register operation takes the bank, and the lanes follow in round-robin
-  // order from the lane after the one granted last
+  // a lane that lost its bank in this many cycles running takes priority
+  localparam int PRIORITY_LOSSES = 2;
+
+  // a register operation takes the bank, then lanes with priority and then
+  // the others, each group in round-robin order from the lane after the one
+  // granted last
   function automatic logic [LANES-1:0] expected_bank_grant(logic [LANES-1:0] requests, logic register_request,
-                                                           int next_lane);
+                                                           int next_lane, logic [LANES-1:0] priority_lanes);
     int lane;
+    logic [LANES-1:0] contenders;
     if (register_request) begin
       return '0;
     end
+    contenders = (requests & priority_lanes) != '0 ? requests & priority_lanes : requests;
     for (int i = 0; i < LANES; i++) begin
       lane = (next_lane + i) % LANES;
-      if (requests[lane]) begin
+      if (contenders[lane]) begin
         return LANES'(1) << lane;
       end
     end
--- a/tb/nx_scoreboard.sv
+++ b/tb/nx_scoreboard.sv
@@ -80,6 +80,7 @@
     pending = 0;
     markers = '0;
     step_records = 0;
+    skipped_since_read = 0;
   endfunction
 
   function automatic bit idle();
--- a/tb/nx_tb.sv
+++ b/tb/nx_tb.sv
@@ -265,6 +265,12 @@
     if (grant_arbiters > 0) begin
       $display("bank grants: %0d arbiters, %0d bank cycles, %0d contended, lanes that lost 1, 2 and 3 times running: %0d %0d %0d",
                grant_arbiters, grant_checks, grant_contended, grant_losses[0], grant_losses[1], grant_losses[2]);
+      $display("bank grants with priority: %0d, shared by two or more lanes %0d, losses to a register operation %0d, of lanes with priority %0d",
+               grant_priority, grant_priority_shared, grant_register_losses, grant_register_priority);
+      if (test_name == "priority" && (grant_losses[2] == 0 || grant_priority_shared == 0
+                                      || grant_register_priority == 0)) begin
+        report_error("the priority run did not reach three losses running, shared priority and a priority lane losing to a register operation");
+      end
     end
     if (u_scoreboard.tolerated > 0) begin
       $display("%0d beats of records abandoned by a core reset", u_scoreboard.tolerated);
@@ -1284,6 +1290,162 @@
     close_step(400);
   endtask
 
+  // lanes of every slice meet on one bank with long lists, while raw list
+  // reads take the banks from them
+  task automatic test_priority();
+    logic [63:0] word;
+    int words = region_words(32) + lanes;
+    int address;
+    int stop_bank;
+    prepare_lists(8'hFF, 0, words);
+    u_cluster.set_delay(1, 16, 20, 24, 60);
+
+    // random starts and irregular credits, with raw list reads taking banks
+    for (int round = 0; round < lanes; round++) begin
+      for (int s = 0; s < SLICES; s++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          u_producer.push((s + p) % PRODUCERS, random_record(PORTS * s + p, 0, words));
+        end
+      end
+      for (int i = 0; i < 8; i++) begin
+        address = random_below(words);
+        read_list_word(i, address, word);
+        if (word !== list_image[i][address]) begin
+          report_error($sformatf("op 3 of word %0d of slice %0d returned %h, expected %h", address, i, word,
+                                 list_image[i][address]));
+        end
+      end
+      wait_idle(2000);
+    end
+
+    // every lane stops for credits on one bank, and all resume in one cycle
+    // beside a register operation on that bank, a cycle later each round
+    u_cluster.set_delay(4, 4);
+    for (int round = 0; round < 12; round++) begin
+      stop_bank = (round + CLUSTER_CREDITS) % lanes;
+      u_cluster.set_hold(1);
+      for (int s = 0; s < SLICES; s++) begin
+        for (int p = 0; p < PORTS; p++) begin
+          u_producer.push((s + p) % PRODUCERS, make_record(PORTS * s + p, pointer_of_address(round % lanes),
+                                                           2 * (CLUSTER_CREDITS + 4), random32()));
+        end
+      end
+      wait_cycles(100);
+      fork
+        begin
+          wait_cycles(round);
+          u_cluster.set_hold(0);
+        end
+        slice_write(round % SLICES, LIST_CTRL, {OP_READ, 19'd0, 11'(pointer_of_address(lanes + stop_bank))});
+      join
+      wait_idle(2000);
+    end
+    close_step(4000);
+  endtask
+
+  task automatic skip_steps(int count);
+    for (int i = 0; i < count; i++) begin
+      push_markers();
+      wait_steps(u_scoreboard.steps + 1, 200);
+    end
+  endtask
+
+  // skipped-step count
+  task automatic test_spare();
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] data;
+    logic [1:0] response;
+    bit completed;
+    bit old_seen = 0;
+    bit new_seen = 0;
+    int target;
+
+    // zero after the power-up reset, one count per skipped step, and a read clears
+    spare_check();
+    skip_steps(3);
+    spare_check();
+    spare_check();
+    skip_steps(260);
+    spare_check();
+
+    // a step of records is not counted
+    prepare_lists(8'h01, 0, 4);
+    u_producer.push(0, random_record(3, 0, 4, 2));
+    close_step(400);
+    skip_steps(1);
+    spare_check();
+
+    // a read served with an increment returns the count before it, and one remains
+    // the read starts on an aclk edge, and the markers move by one clk cycle a trial
+    for (int offset = -12; offset < 4; offset++) begin
+      skip_steps(1);
+      target = u_scoreboard.steps + 1;
+      @(posedge aclk);
+      fork
+        begin
+          wait_cycles(12 + offset);
+          push_markers();
+        end
+        begin
+          wait_cycles(12);
+          axi_read(SPARE_ADDRESS, first);
+        end
+      join
+      wait_steps(target, 200);
+      axi_read(SPARE_ADDRESS, second);
+      void'(u_scoreboard.take_skipped_count());
+      $display("read of SPARE with the markers %0d cycles after it: %0d, then %0d", offset, first, second);
+      if (first === 32'd1 && second === 32'd1) begin
+        old_seen = 1;
+      end else if (first === 32'd2 && second === 32'd0) begin
+        new_seen = 1;
+      end else begin
+        report_error($sformatf("a read beside a skipped step returned %0d, then %0d", first, second));
+      end
+    end
+    if (!old_seen || !new_seen) begin
+      report_error("the read never crossed the increment in the sweep");
+    end
+
+    // aresetn after the core has served the read and before the response is taken
+    skip_steps(2);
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
+    void'(u_scoreboard.take_skipped_count());
+    spare_check();
+
+    // aresetn alone keeps the count, read in the first cycle after it
+    skip_steps(2);
+    axi_reset(3);
+    spare_check();
+
+    // rst_n alone clears it, read in the first cycle after the core leaves reset
+    skip_steps(5);
+    align_reset(4);
+    core_reset(4, 0);
+    spare_check();
+    skip_steps(1);
+    spare_check();
+  endtask
+
   task automatic spare_check();
     if (revision_b0) begin
       axi_check(SPARE_ADDRESS, 32'(u_scoreboard.take_skipped_count()));
@@ -1297,7 +1459,7 @@
     logic [31:0] id;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
-    revision_b0 = $test$plusargs("revision=b0");
+    revision_b0 = 1;
     seed_random(seed);
 
     repeat (8) @(posedge clk);
@@ -1326,6 +1488,8 @@
       "limit": test_limit();
       "errors": test_errors();
       "stall": test_stall();
+      "priority": test_priority();
+      "spare": test_spare();
       default: report_error($sformatf("no test named %s", test_name));
     endcase
 
