module nx_tb;

  import nx_pkg::*;
  import nx_reference_pkg::*;

  localparam int SECOND_REGION = 40;
  localparam int WARMUP_CYCLES = 400;
  localparam int WINDOW_CYCLES = 2000;
  localparam int RECORD_LATENCY_BOUND = 16;
  localparam int BARRIER_LATENCY_BOUND = 22;
  localparam int SUSTAINED_BOUND = 625;
  localparam int BUCKET_RECORDS = 64;
  localparam int WORD_BITS = 64;

  // reset levels change a little after the edge, because a change at the
  // edge itself races the design's flops in some simulators
  localparam realtime SETTLE = 0.1ns;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int cycle = 0;
  bit enable = 0;

  // ports
  logic [7:0] prod_valid;
  logic [7:0] prod_ready;
  logic [511:0] prod_data;
  logic step_done;
  logic step_skipped;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic [127:0] clu_valid;
  logic [5631:0] clu_data;
  logic [63:0] clu_credit;
  logic [511:0] trace_in = '0;
  logic [511:0] trace_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.889;
  int watchdog_cycles = 40000;
  bit revision_b0 = 0;
  int errors = 0;

  nx_exchange dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .prod_valid(prod_valid),
    .prod_ready(prod_ready),
    .prod_data(prod_data),
    .step_done(step_done),
    .step_skipped(step_skipped),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .clu_valid(clu_valid),
    .clu_data(clu_data),
    .clu_credit(clu_credit),
    .trace_in(trace_in),
    .trace_out(trace_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  nx_producer_driver u_producer (
    .clk(clk),
    .prod_ready(prod_ready),
    .prod_valid(prod_valid),
    .prod_data(prod_data)
  );

  nx_cluster_model u_cluster (
    .clk(clk),
    .enable(enable),
    .cycle(cycle),
    .clu_valid(clu_valid),
    .clu_credit(clu_credit)
  );

  nx_axil_driver u_axil (
    .aclk(aclk),
    .aresetn(aresetn),
    .enable(enable),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .awaddr(s_axil_awaddr),
    .wvalid(s_axil_wvalid),
    .wready(s_axil_wready),
    .wdata(s_axil_wdata),
    .wstrb(s_axil_wstrb),
    .bvalid(s_axil_bvalid),
    .bready(s_axil_bready),
    .bresp(s_axil_bresp),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .araddr(s_axil_araddr),
    .rvalid(s_axil_rvalid),
    .rready(s_axil_rready),
    .rdata(s_axil_rdata),
    .rresp(s_axil_rresp)
  );

  nx_scoreboard u_scoreboard (
    .clk(clk),
    .enable(enable),
    .cycle(cycle),
    .rst_n(rst_n),
    .prod_valid(prod_valid),
    .prod_ready(prod_ready),
    .prod_data(prod_data),
    .clu_valid(clu_valid),
    .clu_data(clu_data),
    .step_done(step_done),
    .step_skipped(step_skipped)
  );

  // aclk is clk divided by two with rising edges aligned
  initial begin
    int total_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = int'(period_ns * 1000.0);
    high_ps = total_ps / 2;
    forever begin
      #(real'(total_ps - high_ps) / 1000.0);
      clk = 1'b1;
      aclk = !aclk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // trace bus, two stages and no reset
  logic [511:0] trace_history [2];
  longint unsigned trace_state = 64'h1234_5678_9ABC_DEF1;
  int trace_edges = 0;

  always @(posedge clk) begin
    if (enable && trace_edges >= 3 && trace_out !== trace_history[1]) begin
      report_error($sformatf("trace_out differs from trace_in two cycles earlier (bits %h)",
                             trace_out ^ trace_history[1]));
    end
    trace_history[1] = trace_history[0];
    trace_history[0] = trace_in;
    trace_edges++;
    for (int i = 0; i < 8; i++) begin
      trace_state ^= trace_state << 13;
      trace_state ^= trace_state >> 7;
      trace_state ^= trace_state << 17;
      trace_in[64 * i +: 64] <= trace_state;
    end
  end

  // cluster data holds between beats
  logic [BEAT_WIDTH*CLUSTERS-1:0] last_data;
  int data_edges = 0;

  always @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (enable && data_edges >= 1 && clu_valid[2 * c +: 2] == 2'b00
          && clu_data[BEAT_WIDTH * c +: BEAT_WIDTH] !== last_data[BEAT_WIDTH * c +: BEAT_WIDTH]) begin
        report_error($sformatf("clu_data of cluster %0d changed without a beat", c));
      end
    end
    last_data = clu_data;
    data_edges++;
  end

  // background traffic
  bit feeding = 0;
  int feed_base = 0;
  int feed_words = 0;
  int feed_first_cluster = 0;
  int feed_clusters = CLUSTERS;

  always @(posedge clk) begin
    if (feeding) begin
      for (int p = 0; p < PRODUCERS; p++) begin
        while (u_producer.pending(p) < 3) begin
          u_producer.push(p, random_record(feed_first_cluster + random_below(feed_clusters), feed_base, feed_words));
        end
      end
    end
  end

  // watchdog and error limit
  initial begin
    // the error sweep writes every list bank of every slice one word at a
    // time, which takes about 45,000 cycles
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "errors") begin
      watchdog_cycles = 80000;
    end
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    repeat (watchdog_cycles) @(posedge clk);
    report_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    end_run();
  end

  always @(posedge clk) begin
    if (total_errors() > 40) begin
      $display("too many errors, run stopped");
      end_run();
    end
  end

  function automatic void report_error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_scoreboard.errors + u_axil.errors + grant_errors;
  endfunction

  function automatic void end_run();
    $display("run %s seed %0d: %0d cycles, %0d records accepted, %0d delivered, %0d beats, %0d steps",
             test_name, seed, cycle, u_scoreboard.accepted, u_scoreboard.delivered, u_scoreboard.beats,
             u_scoreboard.steps);
    // the grant check is bound into the arbiters only by its own runs
    if (grant_arbiters > 0) begin
      $display("bank grants: %0d arbiters, %0d bank cycles, %0d contended, lanes that lost 1, 2 and 3 times running: %0d %0d %0d",
               grant_arbiters, grant_checks, grant_contended, grant_losses[0], grant_losses[1], grant_losses[2]);
    end
    if (u_scoreboard.tolerated > 0) begin
      $display("%0d beats of records abandoned by a core reset", u_scoreboard.tolerated);
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // a region holds every list up to its longest count from every start bank
  function automatic int region_words(int longest_count);
    return (longest_count + 1) / 2 + lanes - 1;
  endfunction

  function automatic logic [63:0] random_record(int cluster, int base, int words, int count = 0);
    int word_count;
    int start;
    if (count == 0) begin
      count = random_range(1, 2 * (words - lanes + 1) > 32 ? 32 : 2 * (words - lanes + 1));
    end
    word_count = (count + 1) / 2;
    start = base + random_range(0, words - word_count);
    return make_record(cluster, pointer_of_address(start), count, random32());
  endfunction

  function automatic logic [63:0] marker();
    return 64'h0;
  endfunction

  function automatic void push_markers();
    for (int p = 0; p < PRODUCERS; p++) begin
      u_producer.push(p, marker());
    end
  endfunction

  // waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready();
    int limit = cycle + 400;
    while (prod_ready !== 8'hFF) begin
      @(posedge clk);
      if (cycle > limit) begin
        report_error("prod_ready did not rise after reset");
        end_run();
      end
    end
  endtask

  task automatic wait_steps(int steps, int limit_cycles);
    int limit = cycle + limit_cycles;
    while (u_scoreboard.steps < steps) begin
      @(posedge clk);
      if (cycle > limit) begin
        report_error($sformatf("step %0d did not complete", steps));
        end_run();
      end
    end
  endtask

  task automatic wait_idle(int limit_cycles);
    int limit = cycle + limit_cycles;
    while (u_producer.pending_total() != 0 || !u_scoreboard.idle()) begin
      @(posedge clk);
      if (cycle > limit) begin
        report_error($sformatf("%0d records still undelivered", u_scoreboard.pending));
        end_run();
      end
    end
  endtask

  task automatic close_step(int limit_cycles);
    int target = u_scoreboard.steps + 1;
    feeding = 0;
    push_markers();
    wait_steps(target, limit_cycles);
  endtask

  // register accesses
  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                           logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit completed;
    u_axil.write(address, data, strobe, response, completed);
    if (u_axil.timed_out) begin
      end_run();
      return;
    end
    if (!completed) begin
      report_error($sformatf("write of %h abandoned", address));
    end else if (response !== expected) begin
      report_error($sformatf("write of %h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit completed;
    u_axil.read(address, data, response, completed);
    if (u_axil.timed_out) begin
      end_run();
      return;
    end
    if (!completed) begin
      report_error($sformatf("read of %h abandoned", address));
    end else if (response !== expected) begin
      report_error($sformatf("read of %h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic axi_check(logic [11:0] address, logic [31:0] expected_data, logic [1:0] expected = OKAY);
    logic [31:0] data;
    axi_read(address, data, expected);
    if (data !== expected_data) begin
      report_error($sformatf("read of %h returned %h, expected %h", address, data, expected_data));
    end
  endtask

  task automatic slice_write(int slice, int register, logic [31:0] data);
    axi_write(slice_address(slice, register), data);
  endtask

  task automatic slice_read(int slice, int register, output logic [31:0] data);
    axi_read(slice_address(slice, register), data);
  endtask

  task automatic slice_check(int slice, int register, logic [31:0] expected_data);
    axi_check(slice_address(slice, register), expected_data);
  endtask

  task automatic write_list_word(int slice, int address, logic [63:0] word, logic [1:0] op = OP_WRITE);
    int pointer = pointer_of_address(address);
    slice_write(slice, LIST_DATA_LO, word[31:0]);
    slice_write(slice, LIST_DATA_HI, word[63:32]);
    slice_write(slice, LIST_CTRL, {op, 19'd0, pointer[10:0]});
    store_word(slice, pointer, op, word);
  endtask

  task automatic read_list_word(int slice, int address, output logic [63:0] word);
    int pointer = pointer_of_address(address);
    slice_write(slice, LIST_CTRL, {OP_READ, 19'd0, pointer[10:0]});
    slice_read(slice, LIST_DATA_LO, word[31:0]);
    slice_read(slice, LIST_DATA_HI, word[63:32]);
  endtask

  // with full_words clear the high half is written once per slice, so a word
  // costs two accesses and its entry 0 is still unique for the order check
  task automatic prepare_lists(logic [7:0] slices, int base, int words, bit full_words = 0);
    logic [31:0] high_half;
    logic [31:0] low_half;
    int pointer;
    int start = cycle;
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) begin
        for (int a = base; a < base + words; a++) begin
          if (full_words || a == base) begin
            high_half = random32();
            slice_write(s, LIST_DATA_HI, high_half);
          end
          low_half = random32();
          pointer = pointer_of_address(a);
          slice_write(s, LIST_DATA_LO, low_half);
          slice_write(s, LIST_CTRL, {OP_WRITE, 19'd0, pointer[10:0]});
          store_word(s, pointer, OP_WRITE, {high_half, low_half});
        end
      end
    end
    $display("lists written: %0d words in %0d cycles", $countones(slices) * words, cycle - start);
  endtask

  // bring the access count to the wanted parity
  task automatic access_parity(bit odd);
    logic [31:0] data;
    if ((u_axil.accesses % 2) != odd) begin
      axi_read(ID_ADDRESS, data);
    end
  endtask

  task automatic check_counters(int slice);
    slice_check(slice, CORRECTED, 32'(expected_corrected[slice]));
    slice_check(slice, UNCORRECTED, 32'(expected_uncorrected[slice]));
  endtask

  // sustained workload
  task automatic test_workload();
    longint permille;
    feed_words = region_words(32);
    prepare_lists(8'hFF, 0, feed_words, 1);
    u_cluster.set_delay(4, 4);
    feeding = 1;
    u_scoreboard.window_from = cycle + WARMUP_CYCLES;
    u_scoreboard.window_to = cycle + WARMUP_CYCLES + WINDOW_CYCLES;
    wait_cycles(WARMUP_CYCLES);
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    wait_cycles(WINDOW_CYCLES);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    close_step(20000);
    permille = u_scoreboard.window_entries * 1000 / (longint'(WINDOW_CYCLES) * SLICES * lanes * 2);
    $display("window of %0d cycles: %0d entries", WINDOW_CYCLES, u_scoreboard.window_entries);
    $display("FIGURE sustained_permille %0d", permille);
    if (permille < SUSTAINED_BOUND) begin
      report_error($sformatf("sustained throughput %0d per mille, below %0d", permille, SUSTAINED_BOUND));
    end
  endtask

  // latency with empty queues
  task automatic test_latency();
    int record_worst = 0;
    int barrier;
    int target;
    int accept_cycle;
    logic [63:0] record;
    prepare_lists(8'hFF, 0, 4);
    prepare_lists(8'h08, 4, 16);
    u_cluster.set_delay(4, 4);

    for (int trial = 0; trial < 8; trial++) begin
      target = u_scoreboard.delivered + 1;
      u_producer.push(trial, random_record(8 * ((trial * 3) % 8) + trial, 0, 4, random_range(1, 2)));
      while (u_scoreboard.delivered < target) begin
        @(posedge clk);
      end
      $display("record from producer %0d: %0d cycles to its first beat", trial, u_scoreboard.record_latency);
      if (u_scoreboard.record_latency > record_worst) begin
        record_worst = u_scoreboard.record_latency;
      end
      wait_cycles(8);
    end
    $display("FIGURE record_latency_cycles %0d", record_worst);
    if (record_worst > RECORD_LATENCY_BOUND) begin
      report_error($sformatf("record latency %0d cycles, bound %0d", record_worst, RECORD_LATENCY_BOUND));
    end

    close_step(200);
    barrier = u_scoreboard.barrier_latency;
    $display("FIGURE barrier_latency_cycles %0d", barrier);
    if (barrier > BARRIER_LATENCY_BOUND) begin
      report_error($sformatf("barrier latency %0d cycles, bound %0d", barrier, BARRIER_LATENCY_BOUND));
    end

    wait_cycles(4);
    close_step(200);
    $display("skipped step: %0d cycles from the last marker to step_done", u_scoreboard.barrier_latency);

    // a long record just ahead of the last marker is reported apart
    wait_cycles(4);
    record = make_record(3 * 8 + 5, pointer_of_address(4), 32, random32());
    u_producer.push(2, record);
    accept_cycle = cycle;
    push_markers();
    wait_steps(u_scoreboard.steps + 1, 400);
    $display("long record ahead of the last marker: last beat after %0d cycles, step_done %0d cycles after the last marker",
             u_scoreboard.last_beat_cycle - u_scoreboard.last_accept_cycle, u_scoreboard.barrier_latency);
  endtask

  // core reset and AXI4-Lite reset, each alone in mid-traffic
  // start a reset of this many cycles so that it ends on a rising aclk edge
  task automatic align_reset(int low_cycles);
    @(posedge clk);
    if (aclk !== 1'b1) begin
      @(posedge clk);
    end
    if (low_cycles % 2 == 1) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset(int low_cycles, bit keep_late);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    int rise = 0;

    #(SETTLE);
    rst_n = 1'b0;
    if (keep_late) begin
      u_cluster.set_hold(1);
    end
    fork
      begin
        wait_cycles(RESET_REACH);
        u_cluster.core_reset(keep_late);
      end
      begin
        wait_cycles(low_cycles);
        #(SETTLE);
        rst_n = 1'b1;
        rise = cycle;
        u_producer.flush();
        feeding = 0;
        if (u_axil.busy) begin
          report_error("an access that waited at the core reset is still open when the reset ends");
          wait (!u_axil.busy);
        end

        // the stretcher still holds the core, so this access must fail
        u_axil.read(slice_address(1, LIST_DATA_LO), data, response, completed);
        if (!completed || (prod_ready === 8'h00 && response !== SLVERR)) begin
          report_error($sformatf("access in the first cycle after the core reset answered %b with %h", response, data));
        end else if (response === OKAY && data !== 32'h0) begin
          report_error($sformatf("LIST_DATA_LO of slice 1 reads %h after the core reset", data));
        end
        $display("core reset of %0d cycles: access in the first cycle after it answered %b", low_cycles, response);
      end
    join
    wait_ready();
    $display("core out of reset %0d cycles after rst_n rose", cycle - rise);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic [7:0] late_ports [SLICES];
    logic [1:0] response;
    bit completed;
    feed_words = region_words(12);
    feed_clusters = 16;
    prepare_lists(8'h03, 0, feed_words);
    u_cluster.set_delay(4, 8);
    feeding = 1;
    wait_cycles(200);

    // long reset after an odd count, with an access waiting and one inside
    access_parity(0);
    slice_write(1, LIST_DATA_LO, 32'hA5A5_0001);
    $display("core reset after %0d accesses", u_axil.accesses);
    fork
      begin
        u_axil.read(slice_address(2, LIST_DATA_HI), data, response, completed);
        if (response !== SLVERR) begin
          report_error($sformatf("access waiting at the core reset answered %b", response));
        end
      end
      begin
        do begin
          @(posedge aclk);
        end while (!(s_axil_arvalid && s_axil_arready));
        core_reset(48, 1);
      end
    join
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        late_ports[s][p] = u_cluster.late[8 * s + p] > 0;
      end
    end
    $display("late credits held for %0d ports", u_cluster.late_ports());
    wait_cycles(4);
    u_cluster.set_hold(0);
    wait_cycles(24);
    for (int s = 0; s < SLICES; s++) begin
      slice_check(s, CREDIT_ERROR, {24'h0, late_ports[s]});
      slice_write(s, CREDIT_ERROR, 32'hFF);
      slice_check(s, CREDIT_ERROR, 32'h0);
    end
    slice_check(1, LIST_DATA_LO, 32'h0);
    prepare_lists(8'h03, 0, feed_words);

    // short reset after an even count
    feeding = 1;
    wait_cycles(150);
    access_parity(1);
    slice_write(3, LIST_DATA_LO, 32'h5A5A_0003);
    $display("core reset after %0d accesses", u_axil.accesses);
    align_reset(1);
    core_reset(3, 0);
    slice_check(3, LIST_DATA_LO, 32'h0);
    for (int s = 0; s < SLICES; s++) begin
      slice_check(s, CREDIT_ERROR, 32'h0);
    end

    // the lists are written again with no record in flight
    prepare_lists(8'h03, 0, feed_words);
    feeding = 1;

    // a full step afterwards
    wait_cycles(200);
    close_step(4000);

    // round-robin order after a reset, on every bank of every slice
    prepare_lists(8'hFF, 0, feed_words);
    for (int bank = 0; bank < lanes; bank++) begin
      align_reset(4);
      core_reset(4, 0);
      first_contention(bank);
      wait_idle(400);
    end

    // resets that meet bucket writes, on one port of every slice a round
    for (int port = 0; port < PORTS; port++) begin
      reset_in_stream(port, feed_words);
    end
    close_step(4000);

    // a reset that finds every bucket deeper than the reset is long
    reset_deep_buckets(feed_words);
  endtask

  // three records a slice right after a reset, the second starting one bank
  // before the third, so that two lanes meet on that bank before it has
  // granted anything
  task automatic first_contention(int bank);
    int row_start = lanes;
    for (int s = 0; s < SLICES; s++) begin
      u_producer.push(s, make_record(PORTS * s, pointer_of_address(row_start + (bank + 2) % lanes), 2, random32()));
      u_producer.push(s, make_record(PORTS * s + 1, pointer_of_address(row_start + bank - 1), 4, random32()));
      u_producer.push(s, make_record(PORTS * s + 2, pointer_of_address(row_start + bank), 2, random32()));
    end
  endtask

  // every producer streams records for one port of each slice in turn, so the
  // reset finds records in the buckets and a bucket write in flight in every
  // slice; the register file is idle
  task automatic reset_in_stream(int port, int words);
    logic [31:0] data;
    int steps = u_scoreboard.steps;
    u_cluster.set_delay(4, 4);
    for (int p = 0; p < PRODUCERS; p++) begin
      if (p == port) begin
        u_producer.push(p, marker());
      end
      for (int i = 0; i < 24; i++) begin
        u_producer.push(p, random_record(PORTS * ((p + i) % SLICES) + port, 0, words, 2));
      end
    end
    wait_cycles(30 + port);
    $display("core reset in a stream to port %0d of every slice, %0d records taken", port, u_scoreboard.accepted);
    align_reset(port % 2 == 0 ? 3 : 4);
    core_reset(port % 2 == 0 ? 3 : 4, 0);

    // the step, its markers and its record flag are gone
    axi_check(STATUS_ADDRESS, 32'h0);
    if (u_scoreboard.steps != steps) begin
      report_error("step_done for a step abandoned by a core reset");
    end

    // a step of markers alone is skipped after the reset
    if (port % 2 == 1) begin
      push_markers();
      wait_steps(steps + 1, 200);
      if (!u_scoreboard.last_skipped) begin
        report_error("the first step after a core reset carried no record and was not skipped");
      end
    end

    // every port starts with twelve credits, and the buckets hold nothing old
    u_cluster.set_hold(1);
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < CLUSTER_CREDITS + 2; i++) begin
        u_producer.push((s + i) % PRODUCERS, random_record(PORTS * s + port, 0, words, 2));
      end
    end
    wait_cycles(80);
    for (int s = 0; s < SLICES; s++) begin
      if (u_cluster.outstanding[PORTS * s + port] != CLUSTER_CREDITS) begin
        report_error($sformatf("cluster %0d took %0d beats on the credits it had after the core reset, expected %0d",
                               PORTS * s + port, u_cluster.outstanding[PORTS * s + port], CLUSTER_CREDITS));
      end
    end
    u_cluster.set_hold(0);
    wait_idle(400);

  endtask

  // the clusters hold their credits while records pile up in every bucket, so
  // the reset drops full buckets and nothing of them may follow
  task automatic reset_deep_buckets(int words);
    int limit = cycle + 4000;
    u_cluster.set_delay(4, 4);
    u_cluster.set_hold(1);
    for (int i = 0; i < BUCKET_RECORDS - 8; i++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        u_producer.push((c + i) % PRODUCERS, random_record(c, 0, words, 2));
      end
    end
    while (u_producer.pending_total() != 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        report_error("records for clusters without credits were not taken");
        end_run();
      end
    end
    wait_cycles(40);
    $display("core reset with %0d records held in the slices", u_scoreboard.pending);
    align_reset(4);
    core_reset(4, 0);
    u_cluster.set_hold(0);

    // records after the reset arrive alone and in order
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int i = 0; i < 2; i++) begin
        u_producer.push((c + i) % PRODUCERS, random_record(c, 0, words));
      end
    end
    wait_idle(2000);
    close_step(4000);
  endtask

  // a master may raise a valid from the first rising edge that samples
  // aresetn high, so the access after a reset starts there; three low edges
  // are the shortest reset that the interface accepts
  task automatic axi_reset(int low_edges);
    @(posedge aclk);
    #(SETTLE);
    aresetn = 1'b0;
    repeat (low_edges) @(posedge aclk);
    #(SETTLE);
    aresetn = 1'b1;
    @(posedge aclk);
  endtask

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    logic [63:0] word;
    feed_words = region_words(12);
    feed_clusters = 16;
    prepare_lists(8'h03, 0, feed_words);
    u_cluster.set_delay(4, 8);
    feeding = 1;
    wait_cycles(100);

    // a slice list read abandoned by a long reset after an odd count
    slice_write(1, LIST_CTRL, {OP_READ, 19'd0, 11'(pointer_of_address(7))});
    access_parity(1);
    $display("AXI reset after %0d accesses, list read outstanding", u_axil.accesses);
    fork
      u_axil.read(slice_address(1, LIST_DATA_LO), data, response, completed);
      begin
        do begin
          @(posedge aclk);
        end while (!(s_axil_arvalid && s_axil_arready));
        #(SETTLE);
        aresetn = 1'b0;
        repeat (3) @(posedge aclk);
        #(SETTLE);
        aresetn = 1'b1;
        @(posedge aclk);
      end
    join
    if (completed) begin
      report_error("list read completed across an AXI reset");
    end
    axi_check(ID_ADDRESS, expected_id());
    slice_check(1, LIST_DATA_LO, list_image[1][7][31:0]);

    // idle, long reset after an even count, read in the first cycle after it
    access_parity(0);
    $display("AXI reset after %0d accesses, idle", u_axil.accesses);
    axi_reset(4);
    read_list_word(0, 3, word);
    if (word !== list_image[0][3]) begin
      report_error($sformatf("list word 3 of slice 0 reads %h, expected %h", word, list_image[0][3]));
    end

    // a write abandoned by a short reset after an odd count, with either outcome
    access_parity(1);
    $display("AXI reset after %0d accesses, write outstanding", u_axil.accesses);
    fork
      u_axil.write(slice_address(4, LIST_DATA_LO), 32'h0BAD_F00D, 4'hF, response, completed);
      begin
        do begin
          @(posedge aclk);
        end while (!(s_axil_awvalid && s_axil_awready));
        #(SETTLE);
        aresetn = 1'b0;
        repeat (3) @(posedge aclk);
        #(SETTLE);
        aresetn = 1'b1;
        @(posedge aclk);
      end
    join
    axi_read(slice_address(4, LIST_DATA_LO), data);
    $display("abandoned write left LIST_DATA_LO of slice 4 at %h", data);

    // idle, short reset after an even count, write in the first cycle after it
    slice_write(0, LIST_CTRL, 32'h0000_0400);
    slice_write(2, LIST_DATA_HI, 32'h1234_5678);
    access_parity(0);
    $display("AXI reset after %0d accesses, idle", u_axil.accesses);
    axi_reset(3);
    slice_write(2, LIST_DATA_LO, 32'h9ABC_DEF0);
    slice_check(2, LIST_DATA_LO, 32'h9ABC_DEF0);
    slice_check(2, LIST_DATA_HI, 32'h1234_5678);
    slice_check(0, LIST_CTRL, 32'h0000_0400);

    // traffic ran throughout, then the step closes
    wait_cycles(100);
    close_step(4000);
  endtask

  // sec-ded injection
  task automatic test_secded();
    logic [63:0] word;
    logic [63:0] raw;
    int address;
    int single_bits [10] = '{0, 1, 27, 28, 55, 56, 58, 62, 63, 40};
    int double_bits [6][2] = '{'{0, 1}, '{5, 40}, '{55, 63}, '{56, 62}, '{10, 60}, '{27, 28}};
    // syndromes 63, 70, 127, 100 and 65, which point past d55 with odd parity
    int triple_bits [5][3] = '{'{61, 60, 10}, '{62, 0, 1}, '{55, 62, 56}, '{29, 62, 63}, '{62, 56, 63}};
    clear_expected_counts();
    feed_words = region_words(12);
    prepare_lists(8'h06, 0, feed_words);
    u_cluster.set_delay(4, 4);

    // single errors, one word each
    address = 40;
    foreach (single_bits[i]) begin
      raw = encode_word(random_entries()) ^ (64'h1 << single_bits[i]);
      write_list_word(1, address, raw, OP_WRITE_RAW);
      u_producer.push(i % PRODUCERS, make_record(8 + (i % PORTS), pointer_of_address(address), random_range(1, 2),
                                                 random32()));
      address++;
    end

    // double errors, one word each
    foreach (double_bits[i]) begin
      raw = encode_word(random_entries()) ^ (64'h1 << double_bits[i][0])
            ^ (64'h1 << double_bits[i][1]);
      write_list_word(1, address, raw, OP_WRITE_RAW);
      u_producer.push(i % PRODUCERS, make_record(9 + (i % 7), pointer_of_address(address), 2, random32()));
      address++;
    end

    // triple errors, one word each
    foreach (triple_bits[i]) begin
      raw = encode_word(random_entries());
      for (int k = 0; k < 3; k++) begin
        raw ^= 64'h1 << triple_bits[i][k];
      end
      write_list_word(1, address, raw, OP_WRITE_RAW);
      u_producer.push(i % PRODUCERS, make_record(8 + (i % PORTS), pointer_of_address(address), 2, random32()));
      address++;
    end

    // one list of clean, corrected, dropped and clean words
    write_list_word(1, address, encode_word(random_entries()), OP_WRITE_RAW);
    write_list_word(1, address + 1, encode_word(random_entries()) ^ 64'h8, OP_WRITE_RAW);
    write_list_word(1, address + 2, encode_word(random_entries()) ^ 64'h30, OP_WRITE_RAW);
    write_list_word(1, address + 3, encode_word(random_entries()), OP_WRITE_RAW);
    u_producer.push(7, make_record(13, pointer_of_address(address), 7, random32()));
    address += 4;
    wait_idle(2000);

    // dropped words on one port, then ordinary traffic to it, one more word than
    // the port has credits, so a credit kept by a dropped word stalls the port
    for (int i = 0; i <= CLUSTER_CREDITS; i++) begin
      raw = encode_word(random_entries()) ^ (64'h3 << (2 * i));
      write_list_word(1, address + i, raw, OP_WRITE_RAW);
    end
    for (int i = 0; i <= CLUSTER_CREDITS; i++) begin
      u_producer.push(i % 3, make_record(8, pointer_of_address(address + i), 2, random32()));
    end
    for (int i = 0; i < 24; i++) begin
      u_producer.push(i % PRODUCERS, random_record(8, 0, feed_words));
    end
    for (int i = 0; i < 24; i++) begin
      u_producer.push(i % PRODUCERS, random_record(16 + random_below(8), 0, feed_words));
    end
    address += CLUSTER_CREDITS + 1;
    close_step(3000);

    for (int s = 0; s < SLICES; s++) begin
      check_counters(s);
    end
    $display("slice 1: %0d words corrected, %0d dropped", expected_corrected[1], expected_uncorrected[1]);
    slice_write(1, CORRECTED, 32'h0);
    slice_write(1, UNCORRECTED, 32'h0);
    slice_check(1, CORRECTED, 32'h0);
    slice_check(1, UNCORRECTED, 32'h0);
    expected_corrected[1] = 0;
    expected_uncorrected[1] = 0;

    // op 1 replaces the check bits on the way to the bank, and the register keeps them
    word = {8'hFF, random_entries()};
    write_list_word(2, address, word, OP_WRITE);
    slice_check(2, LIST_DATA_HI, word[63:32]);
    read_list_word(2, address, raw);
    if (raw !== encode_word(word[55:0])) begin
      report_error($sformatf("op 1 stored %h, expected %h", raw, encode_word(word[55:0])));
    end

    // a raw read returns the stored word without correction, in every bank
    for (int a = 40; a < 40 + lanes; a++) begin
      read_list_word(1, a, raw);
      if (raw !== list_image[1][a]) begin
        report_error($sformatf("op 3 of word %0d returned %h, expected %h", a, raw, list_image[1][a]));
      end
    end

    // a bank beyond LANES writes nothing; the word is read first, since the bench may never have written it
    if (lanes < 8) begin
      read_list_word(2, 3 * lanes, word);
      slice_write(2, LIST_DATA_LO, 32'hFFFF_FFFF);
      slice_write(2, LIST_CTRL, {OP_WRITE, 19'd0, 8'd2, 3'(lanes)});
      read_list_word(2, 3 * lanes, raw);
      if (raw !== word) begin
        report_error($sformatf("a write to bank %0d changed word %0d", lanes, 3 * lanes));
      end
    end

    // ordinary traffic still flows
    feed_first_cluster = 8;
    feed_clusters = 16;
    feeding = 1;
    wait_cycles(300);
    close_step(4000);
    for (int s = 0; s < SLICES; s++) begin
      check_counters(s);
    end
  endtask

  // slow and irregular credit returns
  task automatic test_credits();
    feed_words = region_words(32);
    feed_clusters = 16;
    prepare_lists(8'h03, 0, feed_words);
    u_cluster.set_delay(1, 16, 20, 24, 60);
    feeding = 1;
    for (int burst = 0; burst < 4; burst++) begin
      wait_cycles(300);
      u_cluster.set_hold(1);
      wait_cycles(40 + 20 * burst);
      u_cluster.set_hold(0);
    end
    wait_cycles(200);
    close_step(8000);
    $display("most beats unreturned on one port: %0d", u_cluster.most_outstanding);

    // a credit above twelve on every port saturates the count and sets its error bit
    overrun_every_port();
  endtask

  task automatic overrun_every_port();
    int words = region_words(2);
    prepare_lists(8'hFF, 0, words);
    u_cluster.return_extra('1);
    wait_cycles(4);
    for (int s = 0; s < SLICES; s++) begin
      slice_check(s, CREDIT_ERROR, 32'hFF);
      slice_write(s, CREDIT_ERROR, 32'hFF);
      slice_check(s, CREDIT_ERROR, 32'h0);
    end

    // the count stayed at twelve, one port of every slice at a time so that
    // lanes stalled for credits leave the others free
    for (int port = 0; port < PORTS; port++) begin
      u_cluster.set_hold(1);
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < CLUSTER_CREDITS + 2; i++) begin
          u_producer.push((s + i) % PRODUCERS, random_record(PORTS * s + port, 0, words, 2));
        end
      end
      wait_cycles(80);
      for (int s = 0; s < SLICES; s++) begin
        if (u_cluster.outstanding[PORTS * s + port] != CLUSTER_CREDITS) begin
          report_error($sformatf("cluster %0d took %0d beats after a credit overrun, expected %0d", PORTS * s + port,
                                 u_cluster.outstanding[PORTS * s + port], CLUSTER_CREDITS));
        end
      end
      u_cluster.set_hold(0);
      wait_idle(2000);
    end
    close_step(4000);
  endtask

  // steps, registers and list writes
  task automatic test_steps();
    logic [31:0] data;
    int steps;
    int words = region_words(12);

    // identification and fixed registers
    axi_check(ID_ADDRESS, expected_id());
    axi_write(ID_ADDRESS, 32'hFFFF_FFFF);
    axi_check(ID_ADDRESS, expected_id());
    axi_check(RESERVED_ADDRESS, 32'h0);
    axi_check(12'h010, 32'h0);
    axi_check(12'h0FC, 32'h0);
    axi_check(12'h200, 32'h0);
    axi_check(12'hFFC, 32'h0);
    axi_check(12'h003, expected_id());
    axi_check(STATUS_ADDRESS, 32'h0);
    for (int s = 0; s < SLICES; s++) begin
      axi_check(slice_address(s, 6), 32'h0);
      axi_check(slice_address(s, 7), 32'h0);
    end
    slice_write(0, LIST_DATA_LO, 32'h1111_2222);
    axi_write(slice_address(0, LIST_DATA_LO), 32'h3333_4444, SLVERR, 4'h3);
    slice_check(0, LIST_DATA_LO, 32'h1111_2222);
    slice_write(0, LIST_CTRL, 32'h0000_0123);
    slice_check(0, LIST_CTRL, 32'h0000_0123);

    // skipped steps, back to back, then with markers spread out
    steps = u_scoreboard.steps;
    for (int i = 0; i < 3; i++) begin
      push_markers();
    end
    wait_steps(steps + 3, 300);
    if (u_scoreboard.skipped_steps != 3) begin
      report_error($sformatf("%0d of 3 marker-only steps were skipped", u_scoreboard.skipped_steps));
    end
    for (int p = 0; p < 5; p++) begin
      u_producer.push(p, marker());
      wait_cycles(3);
    end
    wait_cycles(6);
    axi_check(STATUS_ADDRESS, 32'h0000_001F);
    for (int p = 5; p < PRODUCERS; p++) begin
      u_producer.push(p, marker());
    end
    wait_steps(steps + 4, 300);
    spare_check();

    // a step with records that waits on its last markers
    prepare_lists(8'h0F, 0, words);
    for (int p = 0; p < PRODUCERS - 1; p++) begin
      u_producer.push(p, random_record(random_below(32), 0, words));
      u_producer.push(p, marker());
    end
    wait_idle(400);
    axi_check(STATUS_ADDRESS, 32'h0000_017F);
    u_producer.push(7, marker());
    wait_steps(steps + 5, 300);

    // held credits keep the slices from draining, so the barrier waits
    u_cluster.set_hold(1);
    for (int p = 0; p < PRODUCERS; p++) begin
      for (int i = 0; i < 3; i++) begin
        u_producer.push(p, random_record(8 * (p % 4) + 2, 0, words, 12));
      end
      u_producer.push(p, marker());
    end
    wait_cycles(40);
    axi_check(STATUS_ADDRESS, 32'h0000_03FF);
    u_cluster.set_hold(0);
    wait_steps(steps + 6, 300);

    // back-to-back steps while other lists are written
    fork
      begin
        for (int step = 0; step < 3; step++) begin
          for (int p = 0; p < PRODUCERS; p++) begin
            for (int i = 0; i < 12; i++) begin
              u_producer.push(p, random_record(random_below(32), 0, words));
            end
            u_producer.push(p, marker());
          end
        end
        wait_steps(steps + 9, 6000);
      end
      prepare_lists(8'h0F, SECOND_REGION, words);
    join
    for (int p = 0; p < PRODUCERS; p++) begin
      for (int i = 0; i < 8; i++) begin
        u_producer.push(p, random_record(random_below(32), SECOND_REGION, words));
      end
      u_producer.push(p, marker());
    end
    wait_steps(steps + 10, 3000);
    spare_check();
  endtask

  // a count at its limit walks the whole list memory of one slice, and every
  // word costs one access, with a new low half every eighth word
  task automatic test_limit();
    logic [31:0] high_half = random32() & 32'h00FF_FFFF;
    logic [31:0] low_half;
    int pointer;
    int start = cycle;
    u_cluster.set_delay(4, 4);
    slice_write(6, LIST_DATA_HI, high_half);
    for (int a = 0; a < ROWS * lanes; a++) begin
      if (a % 8 == 0) begin
        low_half = random32();
        slice_write(6, LIST_DATA_LO, low_half);
      end
      pointer = pointer_of_address(a);
      slice_write(6, LIST_CTRL, {OP_WRITE, 19'd0, pointer[10:0]});
      store_word(6, pointer, OP_WRITE, {high_half, low_half});
    end
    $display("list memory of slice 6 written in %0d cycles", cycle - start);
    u_producer.push(4, make_record(6 * 8 + 3, pointer_of_address(random_below(ROWS * lanes)), count_limit(),
                                   random32()));
    close_step(4000);
    $display("count of %0d delivered in %0d cycles", count_limit(), u_scoreboard.last_beat_cycle - u_scoreboard.last_accept_cycle);

    // every lane walks the whole memory at once, and once the lanes have
    // settled on distinct banks the slice runs at its peak
    u_scoreboard.peak_entries = 0;
    for (int l = 0; l < lanes; l++) begin
      u_producer.push(l, make_record(6 * 8 + l, pointer_of_address(random_below(ROWS * lanes)), count_limit(),
                                     random32()));
    end
    close_step(8000);
    $display("most entries of one slice in one cycle: %0d", u_scoreboard.peak_entries);
    if (u_scoreboard.peak_entries < 2 * lanes) begin
      report_error($sformatf("slice 6 peaked at %0d entries in a cycle with %0d lanes walking, expected %0d",
                             u_scoreboard.peak_entries, lanes, 2 * lanes));
    end
  endtask

  // a single-bit error at every position of every list bank
  task automatic test_errors();
    logic [63:0] clean;
    logic [63:0] raw;
    logic [63:0] loaded;
    int pointer;
    int steps;
    int words = WORD_BITS * lanes;
    int port_words = words / PORTS;
    clear_expected_counts();
    u_cluster.set_delay(4, 4);

    // row b holds the word with bit b flipped, in every bank
    for (int s = 0; s < SLICES; s++) begin
      clean = encode_word(random_entries());
      loaded = ~clean;
      for (int b = 0; b < WORD_BITS; b++) begin
        raw = clean ^ (64'h1 << b);
        if (raw[31:0] !== loaded[31:0]) begin
          slice_write(s, LIST_DATA_LO, raw[31:0]);
        end
        if (raw[63:32] !== loaded[63:32]) begin
          slice_write(s, LIST_DATA_HI, raw[63:32]);
        end
        loaded = raw;
        for (int k = 0; k < lanes; k++) begin
          pointer = (b << 3) | k;
          slice_write(s, LIST_CTRL, {OP_WRITE_RAW, 19'd0, pointer[10:0]});
          store_word(s, pointer, OP_WRITE_RAW, raw);
        end
      end
    end

    // each port walks an eighth of its slice's words
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        u_producer.push((s + p) % PRODUCERS, make_record(PORTS * s + p, pointer_of_address(p * port_words),
                                                          2 * port_words, random32()));
      end
    end
    wait_idle(3000);
    for (int s = 0; s < SLICES; s++) begin
      check_counters(s);
    end

    // markers right behind the only record of a step, in every slice
    for (int s = 0; s < SLICES; s++) begin
      for (int gap = 0; gap < 3; gap++) begin
        steps = u_scoreboard.steps;
        u_producer.push((s + gap) % PRODUCERS, make_record(PORTS * s + (s + gap) % PORTS,
                                                            pointer_of_address(random_below(words - 16)), 32,
                                                            random32()));
        wait_cycles(gap);
        push_markers();
        wait_steps(steps + 1, 400);
      end
    end
  endtask

  // a held port fills its bucket, then the record fifo and the link of its slice
  task automatic test_stall();
    int held_roles [4] = '{0, 1, 3, 4};
    int role_counts [7] = '{32, 32, 20, 32, 32, 2, 2};
    logic [63:0] held = '0;
    int words = region_words(2);
    int long_words;
    int port;
    int role [SLICES][PORTS];
    int waiting;
    prepare_lists(8'hFF, 0, words);
    u_cluster.set_delay(4, 4);

    // one held port in every slice, and other ports queued behind it
    for (int s = 0; s < SLICES; s++) begin
      port = PORTS * s + (s + 3) % PORTS;
      held[port] = 1'b1;
      for (int i = 0; i < CLUSTER_CREDITS + BUCKET_RECORDS + 2 * LINK_CREDITS + 8; i++) begin
        u_producer.push(s, random_record(port, 0, words));
      end
      for (int i = 0; i < 16; i++) begin
        u_producer.push(s, random_record(PORTS * s + random_below(PORTS), 0, words));
      end
    end
    u_cluster.set_held_ports(held);
    wait_cycles(400);
    for (int s = 0; s < SLICES; s++) begin
      if (u_producer.pending(s) == 0) begin
        report_error($sformatf("producer %0d sent every record while a port of slice %0d was held", s, s));
      end
    end
    u_cluster.set_held_ports('0);
    wait_idle(3000);

    // core resets while records stream into one held port of every slice, so
    // each reset meets bucket writes in flight, on another port each time
    for (int round = 0; round < PORTS; round++) begin
      held = '0;
      for (int s = 0; s < SLICES; s++) begin
        port = PORTS * s + (s + round) % PORTS;
        held[port] = 1'b1;
        for (int i = 0; i < BUCKET_RECORDS; i++) begin
          u_producer.push(s, random_record(port, 0, words));
        end
      end
      u_cluster.set_held_ports(held);
      wait_cycles(40);
      align_reset(4);
      core_reset(4, 0);
      u_cluster.set_held_ports('0);
    end

    // every port again after the reset
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        u_producer.push(c % PRODUCERS, random_record(c, 0, words));
      end
    end
    wait_idle(1000);

    // a port that keeps its credits stops its own lane and at most the one
    // record queued behind it there, so every other port of the slice drains
    long_words = region_words(32);
    prepare_lists(8'hFF, SECOND_REGION, long_words);
    for (int round = 0; round < PORTS; round++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < PORTS; i++) begin
          role[s][i] = PORTS * s + (round + i) % PORTS;
        end
      end

      // long records on four held ports around a shorter one, then two more
      held = '0;
      for (int s = 0; s < SLICES; s++) begin
        foreach (held_roles[i]) begin
          held[role[s][held_roles[i]]] = 1'b1;
        end
      end
      u_cluster.set_held_ports(held);
      for (int s = 0; s < SLICES; s++) begin
        for (int i = 0; i < 7; i++) begin
          u_producer.push(s, random_record(role[s][i], SECOND_REGION, long_words, role_counts[i]));
        end
      end
      wait_cycles(60);

      // two producers send at once, so the records reach the slice back to
      // back and the second one queues behind a held port
      for (int s = 0; s < SLICES; s++) begin
        u_producer.push(s, random_record(role[s][2], SECOND_REGION, long_words, 2));
        u_producer.push((s + 4) % PRODUCERS, random_record(role[s][7], SECOND_REGION, long_words, 2));
      end
      wait_cycles(30);

      // role 3 stays held, and every other port gets one more record
      held = '0;
      for (int s = 0; s < SLICES; s++) begin
        held[role[s][3]] = 1'b1;
        for (int i = 0; i < PORTS; i++) begin
          if (i != 3) begin
            u_producer.push(s, random_record(role[s][i], SECOND_REGION, long_words, 2));
          end
        end
      end
      u_cluster.set_held_ports(held);
      wait_cycles(200);
      for (int s = 0; s < SLICES; s++) begin
        waiting = 0;
        for (int i = 0; i < PORTS; i++) begin
          if (i != 3 && u_scoreboard.cluster_waiting(role[s][i])) begin
            waiting++;
          end
        end
        if (s == 0) begin
          $display("round %0d: %0d ports of slice 0 wait behind held port %0d", round, waiting, role[s][3]);
        end
        if (waiting > 1) begin
          report_error($sformatf("%0d ports of slice %0d wait while only port %0d is held", waiting, s, role[s][3]));
        end
      end
      u_cluster.set_held_ports('0);
      wait_idle(1000);
    end
    close_step(400);
  endtask

  task automatic spare_check();
    if (revision_b0) begin
      axi_check(SPARE_ADDRESS, 32'(u_scoreboard.take_skipped_count()));
    end else begin
      axi_check(SPARE_ADDRESS, 32'h0);
    end
  endtask

  // run
  initial begin
    logic [31:0] id;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    revision_b0 = $test$plusargs("revision=b0");
    seed_random(seed);

    repeat (8) @(posedge clk);
    @(posedge aclk);
    #(SETTLE);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_ready();
    enable = 1;
    axi_read(ID_ADDRESS, id);
    lanes = id[3:0];
    if (id !== expected_id() || lanes != LANES) begin
      report_error($sformatf("identification register %h, expected %h", id, expected_id()));
      lanes = LANES;
    end
    $display("run %s seed %0d, LANES %0d, clk %0.3f ns", test_name, seed, lanes, period_ns);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "secded": test_secded();
      "credits": test_credits();
      "steps": test_steps();
      "limit": test_limit();
      "errors": test_errors();
      "stall": test_stall();
      default: report_error($sformatf("no test named %s", test_name));
    endcase

    wait_idle(2000);
    for (int i = 0; i < 200 && u_cluster.outstanding_total() != 0; i++) begin
      @(posedge clk);
    end
    wait_cycles(4);
    if (u_cluster.outstanding_total() != 0) begin
      report_error($sformatf("%0d credits never returned", u_cluster.outstanding_total()));
    end
    for (int s = 0; s < SLICES; s++) begin
      check_counters(s);
    end
    end_run();
  end

endmodule
