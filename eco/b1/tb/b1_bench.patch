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
@@ -37,6 +42,14 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
+  // response times in aclk edges, from the request handshake to the first
+  // edge with the response valid
+  localparam int TOP_RESPONSE_EDGES = 3;
+  localparam int SLICE_RESPONSE_EDGES = 5;
+  localparam int LIST_WRITE_RESPONSE_EDGES = 6;
+  localparam int LIST_READ_RESPONSE_EDGES = 7;
+  localparam int REFUSED_RESPONSE_EDGES = 2;
+
   typedef enum int {
     WORD_CLEAN,
     WORD_CORRECTED,
@@ -124,7 +137,23 @@
   endfunction
 
   function automatic logic [31:0] expected_id();
-    return {ID_MARK, 8'(SLICES), 4'h0, 4'(lanes)};
+    return {ID_MARK, 8'(SLICES), METAL_REVISION, 4'(lanes)};
+  endfunction
+
+  function automatic logic [31:0] spare_value(int count, bit saturated);
+    return (32'(saturated) << SATURATED_BIT) | 32'(count);
+  endfunction
+
+  // an access that the core serves, where a LIST_CTRL write that starts an
+  // operation answers once the operation holds its bank
+  function automatic int expected_response_edges(logic [11:0] address, bit write, logic [31:0] data);
+    if (address[11:8] != SLICE_WINDOW[11:8]) begin
+      return TOP_RESPONSE_EDGES;
+    end
+    if (!write || address[4:2] != 3'(LIST_CTRL) || data[31:30] == 2'd0 || data[2:0] >= 3'(lanes)) begin
+      return SLICE_RESPONSE_EDGES;
+    end
+    return data[31:30] == OP_READ ? LIST_READ_RESPONSE_EDGES : LIST_WRITE_RESPONSE_EDGES;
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
@@ -11,6 +11,10 @@
   localparam int SUSTAINED_BOUND = 625;
   localparam int BUCKET_RECORDS = 64;
   localparam int WORD_BITS = 64;
+  localparam int LATE_READY_STEPS = 16;
+  localparam int LATE_READY_READ = 40;
+  localparam int LATE_READY_TRIALS = 16;
+  localparam int LATE_READY_WORDS = 8;
 
   // reset levels change a little after the edge, because a change at the
   // edge itself races the design's flops in some simulators
@@ -369,6 +373,10 @@
       report_error($sformatf("write of %h abandoned", address));
     end else if (response !== expected) begin
       report_error($sformatf("write of %h answered %b, expected %b", address, response, expected));
+    end else if (response === OKAY) begin
+      check_response_edges("write", address, expected_response_edges(address, 1, data));
+    end else if (strobe != 4'hF) begin
+      check_response_edges("write", address, REFUSED_RESPONSE_EDGES);
     end
   endtask
 
@@ -384,9 +392,18 @@
       report_error($sformatf("read of %h abandoned", address));
     end else if (response !== expected) begin
       report_error($sformatf("read of %h answered %b, expected %b", address, response, expected));
+    end else if (response === OKAY) begin
+      check_response_edges("read", address, expected_response_edges(address, 0, 32'h0));
     end
   endtask
 
+  function automatic void check_response_edges(string kind, logic [11:0] address, int expected_edges);
+    if (u_axil.response_edges != expected_edges) begin
+      report_error($sformatf("%s of %h answered %0d aclk cycles after its handshake, expected %0d", kind, address,
+                             u_axil.response_edges, expected_edges));
+    end
+  endfunction
+
   task automatic axi_check(logic [11:0] address, logic [31:0] expected_data, logic [1:0] expected = OKAY);
     logic [31:0] data;
     axi_read(address, data, expected);
@@ -1045,6 +1062,8 @@
   // steps, registers and list writes
   task automatic test_steps();
     logic [31:0] data;
+    logic [31:0] slice_values [SLICES];
+    logic [3:0] partial_strobes [5] = '{4'h0, 4'h7, 4'hB, 4'hD, 4'hE};
     int steps;
     int words = region_words(12);
 
@@ -1065,10 +1084,36 @@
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
@@ -1178,6 +1223,44 @@
     end
   endtask
 
+  // a write that clears CORRECTED with its response taken late, and a record
+  // sent once the response is offered, whose corrected words are read while
+  // the write waits and must all be counted
+  task automatic counter_late_ready(int slice, int address, int ready_delay);
+    logic [31:0] count;
+    int port = random_below(PORTS);
+    int offered_beats = 0;
+    int early_beats = 0;
+    fork
+      begin
+        u_axil.ready_delay = ready_delay;
+        slice_write(slice, CORRECTED, 32'h0);
+        u_axil.ready_delay = 0;
+        early_beats = u_scoreboard.beats - offered_beats;
+      end
+      begin
+        do begin
+          @(posedge aclk);
+        end while (s_axil_bvalid !== 1'b1);
+        expected_corrected[slice] = 0;
+        offered_beats = u_scoreboard.beats;
+        u_producer.push(slice, make_record(PORTS * slice + port, pointer_of_address(address), 2 * LATE_READY_WORDS,
+                                           random32()));
+      end
+    join
+    wait_idle(1000);
+    $display("write of CORRECTED in slice %0d taken %0d aclk cycles late, %0d of %0d corrected words delivered before it completed",
+             slice, ready_delay, early_beats, LATE_READY_WORDS);
+    if (early_beats == 0) begin
+      report_error($sformatf("no corrected word of slice %0d was delivered while the write of CORRECTED waited", slice));
+    end
+    slice_read(slice, CORRECTED, count);
+    if (count !== 32'(expected_corrected[slice])) begin
+      report_error($sformatf("CORRECTED of slice %0d reads %0d after a write taken %0d aclk cycles late, expected %0d",
+                             slice, count, ready_delay, expected_corrected[slice]));
+    end
+  endtask
+
   // a single-bit error at every position of every list bank
   task automatic test_errors();
     logic [63:0] clean;
@@ -1223,6 +1306,12 @@
       check_counters(s);
     end
 
+    // a write of CORRECTED taken late in every slice, with corrected words
+    // read while its response waits
+    for (int s = 0; s < SLICES; s++) begin
+      counter_late_ready(s, random_below(words - LATE_READY_WORDS), 16 + 2 * s);
+    end
+
     // markers right behind the only record of a step, in every slice
     for (int s = 0; s < SLICES; s++) begin
       for (int gap = 0; gap < 3; gap++) begin
@@ -1423,17 +1512,176 @@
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
+  // a read of SPARE among back-to-back skipped steps, with its response taken
+  // late
+  task automatic spare_late_ready(int offset, int ready_delay);
+    logic [31:0] first;
+    logic [31:0] second;
+    int start_skipped;
+    int before_handshake = 0;
+    int before_offer = 0;
+    int total;
+    int target;
+    spare_check();
+    start_skipped = u_scoreboard.skipped_steps;
+    target = u_scoreboard.steps + LATE_READY_STEPS;
+    @(posedge aclk);
+    fork
+      begin
+        wait_cycles(offset);
+        for (int i = 0; i < LATE_READY_STEPS; i++) begin
+          push_markers();
+        end
+      end
+      begin
+        wait_cycles(LATE_READY_READ);
+        u_axil.ready_delay = ready_delay;
+        axi_read(SPARE_ADDRESS, first);
+        u_axil.ready_delay = 0;
+      end
+      begin
+        do begin
+          @(posedge aclk);
+        end while (!(s_axil_arvalid && s_axil_arready));
+        before_handshake = u_scoreboard.skipped_steps - start_skipped;
+        do begin
+          @(posedge aclk);
+        end while (s_axil_rvalid !== 1'b1);
+        before_offer = u_scoreboard.skipped_steps - start_skipped;
+      end
+    join
+    wait_steps(target, 20 * LATE_READY_STEPS + 200);
+    axi_read(SPARE_ADDRESS, second);
+    void'(u_scoreboard.take_spare_value());
+    total = u_scoreboard.skipped_steps - start_skipped;
+
+    // every skip is returned once, those before the handshake by the first
+    // read and those after the response is offered by the second
+    $display("read of SPARE taken %0d aclk cycles late, markers of %0d steps %0d cycles after it: %0d, then %0d (%0d skips before its handshake, %0d before its response)",
+             ready_delay, total, offset - LATE_READY_READ, first, second, before_handshake, before_offer);
+    if (first + second != total || first < before_handshake || second < total - before_offer) begin
+      report_error($sformatf("a read of SPARE taken %0d aclk cycles late returned %0d, then %0d, of %0d skipped steps, %0d before its handshake and %0d before its response",
+                             ready_delay, first, second, total, before_handshake, before_offer));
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
@@ -1467,11 +1715,18 @@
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
@@ -1481,35 +1736,65 @@
       report_error("the read never crossed the increment in the sweep");
     end
 
+    // the first offset at which the read returned the count before the
+    // increment puts the increment in the cycle in which the core serves the
+    // read, and the flag is set by the same pulse in the same cycle
+    $display("markers %0d cycles after the read give the skip in the cycle in which the read is served",
+             served_offset);
+
+    // reads taken late while skipped steps go on, the markers a cycle later each trial
+    for (int offset = 0; offset < LATE_READY_TRIALS; offset++) begin
+      spare_late_ready(offset, 1 + offset % 8);
+    end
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
@@ -1517,11 +1802,19 @@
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
--- a/tb/nx_axil_driver.sv
+++ b/tb/nx_axil_driver.sv
@@ -33,6 +33,14 @@
   bit read_waiting = 0;
   bit hold_read_response = 0;
 
+  // ready is held low at this many edges with the response valid, as a slow
+  // master may do
+  int ready_delay = 0;
+
+  // aclk edges from the request handshake to the first edge with the
+  // response valid, for the last access
+  int response_edges = -1;
+
   initial begin
     awvalid = 0;
     awaddr = '0;
@@ -60,8 +68,11 @@
                        output logic [1:0] response, output bit completed);
     bit address_done = 0;
     bit data_done = 0;
+    int taken_edge = -1;
+    int offered_edge = -1;
     response = 2'bxx;
     completed = 0;
+    response_edges = -1;
     busy = 1;
     align();
     if (!aresetn) begin
@@ -73,7 +84,7 @@
     wdata = data;
     wstrb = strobe;
     wvalid = 1;
-    bready = 1;
+    bready = ready_delay == 0;
     write_waiting = 1;
     for (int edge_count = 0; ; edge_count++) begin
       @(posedge aclk);
@@ -86,11 +97,15 @@
         $display("ERROR axi: no response to the write of %h after %0d aclk cycles", address, TIMEOUT_EDGES);
         break;
       end
-      if (bvalid) begin
+      if (bvalid && offered_edge < 0) begin
+        offered_edge = edge_count;
+        response_edges = edge_count - taken_edge;
         if (!(address_done && data_done)) begin
           errors++;
           $display("ERROR axi: write response before address and data were taken");
         end
+      end
+      if (bvalid && bready) begin
         response = bresp;
         completed = 1;
         break;
@@ -101,9 +116,13 @@
       if (!data_done && wready) begin
         data_done = 1;
       end
+      if (address_done && data_done && taken_edge < 0) begin
+        taken_edge = edge_count;
+      end
       #(SETTLE);
       awvalid = !address_done;
       wvalid = !data_done;
+      bready = ready_delay == 0 || (offered_edge >= 0 && edge_count - offered_edge + 1 >= ready_delay);
     end
     #(SETTLE);
     write_waiting = 0;
@@ -119,9 +138,12 @@
   task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                       output bit completed);
     bit address_done = 0;
+    int taken_edge = -1;
+    int offered_edge = -1;
     data = 'x;
     response = 2'bxx;
     completed = 0;
+    response_edges = -1;
     busy = 1;
     align();
     if (!aresetn) begin
@@ -130,7 +152,7 @@
     end
     araddr = address;
     arvalid = 1;
-    rready = !hold_read_response;
+    rready = !hold_read_response && ready_delay == 0;
     read_waiting = 1;
     for (int edge_count = 0; ; edge_count++) begin
       @(posedge aclk);
@@ -143,6 +165,10 @@
         $display("ERROR axi: no response to the read of %h after %0d aclk cycles", address, TIMEOUT_EDGES);
         break;
       end
+      if (rvalid && offered_edge < 0) begin
+        offered_edge = edge_count;
+        response_edges = edge_count - taken_edge;
+      end
       if (rvalid && rready) begin
         if (!address_done) begin
           errors++;
@@ -155,10 +181,12 @@
       end
       if (!address_done && arready) begin
         address_done = 1;
+        taken_edge = edge_count;
       end
       #(SETTLE);
       arvalid = !address_done;
-      rready = !hold_read_response;
+      rready = !hold_read_response
+               && (ready_delay == 0 || (offered_edge >= 0 && edge_count - offered_edge + 1 >= ready_delay));
     end
     #(SETTLE);
     read_waiting = 0;
