module nx_status_check;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] LIST_CTRL_ADDRESS = 12'h100;
  localparam logic [11:0] LIST_DATA_LO_ADDRESS = 12'h104;
  localparam logic [11:0] LIST_DATA_HI_ADDRESS = 12'h108;
  localparam logic [1:0] OKAY = 2'b00;

  // served cycles from SPAN before each event to SPAN after it
  localparam int SPAN = 8;

  // a read outside the slice window is answered 3 aclk cycles after its handshake
  localparam int RESPONSE_EDGES = 6;
  localparam int POSITIONS = RESPONSE_EDGES + 1;

  // each sweep reaches two cycles past the offsets that it must cover
  localparam int MARGIN = 2;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int STEP_LIMIT = 400;

  // inputs change a little after the edge, because a change at the edge
  // itself races the design's flops in some simulators
  localparam realtime SETTLE = 0.1ns;

  // a record to cluster 0 with a list of two entries at pointer 0
  localparam logic [63:0] RECORD = {6'd0, 3'b000, 11'd0, 12'd2, 32'hC0DE_0001};
  localparam logic [63:0] MARKER = 64'h0;

  // clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int edge_count = 0;

  // ports
  logic [7:0] prod_valid = '0;
  logic [7:0] prod_ready;
  logic [511:0] prod_data = '0;
  logic step_done;
  logic step_skipped;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic [127:0] clu_valid;
  logic [5631:0] clu_data;
  logic [63:0] clu_credit = '0;
  logic [511:0] trace_in = '0;
  logic [511:0] trace_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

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

  // clk of 889 ps, aclk divided by two with rising edges aligned; the edge
  // number and aclk are set before clk rises, so every process woken by
  // the edge sees them
  initial begin
    forever begin
      #0.445ns;
      edge_count++;
      aclk = !aclk;
      clk = 1'b1;
      #0.444ns;
      clk = 1'b0;
    end
  end

  // clusters return each credit in the cycle after its beat
  int beats = 0;

  always @(posedge clk) begin
    for (int c = 0; c < 64; c++) begin
      clu_credit[c] <= (|clu_valid[2 * c +: 2]) === 1'b1;
      if ((|clu_valid[2 * c +: 2]) === 1'b1) begin
        beats++;
      end
    end
  end

  // errors and verdict
  int errors = 0;
  int setup_errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("status check at clk edge %0d: %s", edge_count, message);
  endfunction

  function automatic void setup_fail(string message);
    setup_errors++;
    $error("status check setup at clk edge %0d: %s", edge_count, message);
  endfunction

  // step model from the port handshakes and step_done: the states in each
  // cycle, as the value of a read served in it may show them; cycle n is the
  // clk period that ends at edge n
  logic [9:0] allowed_first [WATCHDOG_CYCLES + 8];
  logic [9:0] allowed_second [WATCHDOG_CYCLES + 8];
  logic [7:0] model_markers = '0;
  bit model_record = 0;
  bit monitoring = 0;

  // events at the ports
  int steps = 0;
  int step_done_edge = -1;
  bit step_done_record = 0;
  int case_one_edge = -1;
  int last_marker_edge = -1;

  // reads of STATUS, judged when RVALID is seen
  int read_address_edge = -1;
  logic [11:0] read_address = '0;
  int reads = 0;
  int last_read_address_edge = -1;
  int last_read_data_edge = -1;
  logic [31:0] last_read_value = '0;
  bit last_read_right = 0;
  string last_read_states = "";

  function automatic void model_states(int cycle_edge);
    logic [9:0] value = {1'b0, model_record, model_markers};
    allowed_first[cycle_edge] = value;
    allowed_second[cycle_edge] = value;
    // the marker records leave inside the design, so [9] may read either
    // way once every marker and a record are in
    if (model_markers == 8'hFF && model_record) begin
      allowed_first[cycle_edge] = 10'h1FF;
      allowed_second[cycle_edge] = 10'h3FF;
    end
  endfunction

  function automatic void judge_read(int address_edge, int data_edge, logic [31:0] value, logic [1:0] response);
    logic [9:0] states [$];
    bit right = 0;
    string text = "";
    for (int n = address_edge; n <= data_edge; n++) begin
      if (!(allowed_first[n] inside {states})) begin
        states.push_back(allowed_first[n]);
      end
      if (!(allowed_second[n] inside {states})) begin
        states.push_back(allowed_second[n]);
      end
    end
    foreach (states[i]) begin
      text = {text, $sformatf(" %03h", states[i])};
      if (value === {22'd0, states[i]}) begin
        right = 1;
      end
    end
    reads++;
    last_read_address_edge = address_edge;
    last_read_data_edge = data_edge;
    last_read_value = value;
    last_read_right = right;
    last_read_states = text;
    if (response !== OKAY) begin
      fail($sformatf("read of STATUS answered %b", response));
    end
    if (data_edge - address_edge != RESPONSE_EDGES) begin
      fail($sformatf("read of STATUS answered %0d clk edges after its handshake, not %0d", data_edge - address_edge,
                     RESPONSE_EDGES));
    end
  endfunction

  always @(posedge clk) begin
    logic [7:0] taken;
    logic [7:0] markers_now;
    logic [7:0] records_now;
    int e;
    e = edge_count;
    if (e >= WATCHDOG_CYCLES) begin
      setup_fail($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    if (monitoring && e < WATCHDOG_CYCLES) begin
      model_states(e);

      // the step ends in the cycle of step_done, and the next begins after it
      if (step_done === 1'b1) begin
        steps++;
        step_done_edge = e;
        step_done_record = model_record;
        allowed_first[e] = model_record ? 10'h3FF : 10'h0FF;
        allowed_second[e] = 10'h000;
        model_markers = '0;
        model_record = 0;
      end

      // handshakes of this cycle count from the next one on
      taken = prod_valid & prod_ready;
      markers_now = '0;
      records_now = '0;
      for (int p = 0; p < 8; p++) begin
        if (taken[p] === 1'b1) begin
          if (prod_data[64 * p + 32 +: 12] == 12'd0) begin
            markers_now[p] = 1'b1;
            last_marker_edge = e;
          end else begin
            records_now[p] = 1'b1;
          end
        end
      end
      if (model_markers == 8'h00 && markers_now == 8'h04 && records_now[3]) begin
        case_one_edge = e;
      end
      model_markers |= markers_now;
      model_record |= |records_now;

      // reads of STATUS
      if (aclk) begin
        if (s_axil_arvalid && s_axil_arready === 1'b1) begin
          read_address_edge = e;
          read_address = s_axil_araddr;
        end else if (s_axil_rvalid === 1'b1 && s_axil_rready && read_address_edge >= 0) begin
          if (read_address == STATUS_ADDRESS) begin
            judge_read(read_address_edge, e, s_axil_rdata, s_axil_rresp);
          end
          read_address_edge = -1;
        end
      end
    end
  end

  // offsets covered: the core serves a read in one of the POSITIONS cycles
  // from the AR handshake to RVALID; no signal inside the design tells which,
  // so an offset counts as covered only once it has been reached from each
  // of them
  bit covered [2][POSITIONS][2 * SPAN + 1];
  int case_reads [2] = '{0, 0};
  int case_wrong [2] = '{0, 0};

  function automatic void account(int index, int event_edge, string event_name);
    int offset;
    string verdict;
    case_reads[index]++;
    if (!last_read_right) begin
      case_wrong[index]++;
    end
    for (int p = 0; p < POSITIONS && p <= last_read_data_edge - last_read_address_edge; p++) begin
      offset = last_read_address_edge + p - event_edge;
      if (offset >= -SPAN && offset <= SPAN) begin
        covered[index][p][offset + SPAN] = 1;
      end
    end
    verdict = last_read_right ? "right" : "WRONG";
    $display("case %0d: %s %s cycles from the AR handshake, read served at offset %s to %s: STATUS %03h, states in the window%s: %s",
             index + 1, event_name, signed_text(event_edge - last_read_address_edge),
             signed_text(last_read_address_edge - event_edge), signed_text(last_read_data_edge - event_edge),
             last_read_value, last_read_states, verdict);
    if (!last_read_right) begin
      fail($sformatf("case %0d: STATUS read %03h with %s %0d cycles after its AR handshake, not a state of the step (%s)",
                     index + 1, last_read_value, event_name, event_edge - last_read_address_edge, last_read_states));
    end
  endfunction

  function automatic string signed_text(int value);
    return (value > 0) ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  function automatic int covered_offsets(int index);
    int count = 0;
    bit all;
    for (int o = 0; o < 2 * SPAN + 1; o++) begin
      all = 1;
      for (int p = 0; p < POSITIONS; p++) begin
        all &= covered[index][p][o];
      end
      count += all;
    end
    return count;
  endfunction

  function automatic string missing_offsets(int index);
    string text = "";
    bit all;
    for (int o = 0; o < 2 * SPAN + 1; o++) begin
      all = 1;
      for (int p = 0; p < POSITIONS; p++) begin
        all &= covered[index][p][o];
      end
      if (!all) begin
        text = {text, " ", signed_text(o - SPAN)};
      end
    end
    return text;
  endfunction

  function automatic void finish_run();
    int covered_one = covered_offsets(0);
    int covered_two = covered_offsets(1);
    $display("status check case 1 (record on port 3 and marker on port 2 in one cycle): %0d reads, %0d wrong, offsets %0d..+%0d: %0d of %0d covered",
             case_reads[0], case_wrong[0], -SPAN, SPAN, covered_one, 2 * SPAN + 1);
    $display("status check case 2 (step_done of a step with records): %0d reads, %0d wrong, offsets %0d..+%0d: %0d of %0d covered",
             case_reads[1], case_wrong[1], -SPAN, SPAN, covered_two, 2 * SPAN + 1);
    if (covered_one != 2 * SPAN + 1) begin
      fail($sformatf("case 1: offsets not covered:%s", missing_offsets(0)));
    end
    if (covered_two != 2 * SPAN + 1) begin
      fail($sformatf("case 2: offsets not covered:%s", missing_offsets(1)));
    end
    if (errors == 0 && setup_errors == 0) begin
      $display("STATUS CHECK PASS: %0d reads, offsets %0d..+%0d around case 1 and around step_done, from each of the %0d cycles between AR handshake and RVALID",
               reads, -SPAN, SPAN, POSITIONS);
    end else begin
      $display("STATUS CHECK FAIL: %0d wrong reads in case 1, %0d in case 2, %0d errors, %0d setup errors", case_wrong[0],
               case_wrong[1], errors, setup_errors);
    end
    $finish;
  endfunction

  // waits
  task automatic wait_edge(int target);
    if (edge_count > target) begin
      setup_fail($sformatf("edge %0d already passed", target));
    end
    while (edge_count < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_steps(int target);
    int limit = edge_count + STEP_LIMIT;
    while (steps < target) begin
      @(posedge clk);
      if (edge_count > limit) begin
        setup_fail($sformatf("step %0d did not complete", target));
        finish_run();
      end
    end
  endtask

  // an edge at which aclk rises, with the producer ports given ready
  task automatic wait_quiet(logic [7:0] ports, output int base);
    int limit = edge_count + STEP_LIMIT;
    repeat (8) @(posedge clk);
    while ((prod_ready & ports) !== ports || aclk !== 1'b1) begin
      @(posedge clk);
      if (edge_count > limit) begin
        setup_fail("producer ports not ready");
        finish_run();
      end
    end
    base = edge_count;
  endtask

  // offer a record on each port given, from just after the current edge,
  // until each is taken
  task automatic offer(logic [7:0] ports, logic [63:0] record);
    logic [7:0] waiting = ports;
    int limit = edge_count + STEP_LIMIT;
    #(SETTLE);
    for (int p = 0; p < 8; p++) begin
      if (ports[p]) begin
        prod_data[64 * p +: 64] = record;
        prod_valid[p] = 1'b1;
      end
    end
    while (waiting != 8'h00) begin
      @(posedge clk);
      waiting &= ~prod_ready;
      #(SETTLE);
      for (int p = 0; p < 8; p++) begin
        if (ports[p] && !waiting[p]) begin
          prod_valid[p] = 1'b0;
        end
      end
      if (edge_count > limit) begin
        setup_fail($sformatf("ports %b did not take their records", waiting));
        finish_run();
      end
    end
  endtask

  // register accesses, started at an edge at which aclk rises
  task automatic read_register(logic [11:0] address, int issue_edge, output int address_edge,
                               output logic [31:0] value);
    int limit;
    wait_edge(issue_edge);
    if (aclk !== 1'b1) begin
      setup_fail("read not issued at a rising edge of aclk");
    end
    limit = edge_count + 64;
    #(SETTLE);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    do begin
      @(posedge aclk);
      if (edge_count > limit) begin
        setup_fail("read address not taken");
        finish_run();
      end
    end while (s_axil_arready !== 1'b1);
    address_edge = edge_count;
    #(SETTLE);
    s_axil_arvalid = 1'b0;
    do begin
      @(posedge aclk);
      if (edge_count > limit) begin
        setup_fail("no read response");
        finish_run();
      end
    end while (s_axil_rvalid !== 1'b1);
    value = s_axil_rdata;
    #(SETTLE);
    s_axil_rready = 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] value);
    bit address_done = 0;
    bit data_done = 0;
    int limit = edge_count + 64;
    if (aclk !== 1'b1) begin
      @(posedge aclk);
    end
    #(SETTLE);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = value;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    forever begin
      @(posedge aclk);
      if (s_axil_bvalid === 1'b1) begin
        if (s_axil_bresp !== OKAY) begin
          setup_fail($sformatf("write of %h answered %b", address, s_axil_bresp));
        end
        break;
      end
      address_done |= s_axil_awready === 1'b1;
      data_done |= s_axil_wready === 1'b1;
      if (edge_count > limit) begin
        setup_fail($sformatf("no response to the write of %h", address));
        finish_run();
      end
      #(SETTLE);
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
    end
    #(SETTLE);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
  endtask

  // case 1: port 3 takes a record and port 2 its marker in one cycle, first
  // of the step, at a cycle that moves by one per trial against a read
  // issued at a fixed edge; the step is closed after the read
  task automatic trial_case_one(int shift, int read_edge);
    int base;
    int address_edge;
    logic [31:0] value;
    int target = steps + 1;
    wait_quiet(8'hFF, base);
    case_one_edge = -1;
    fork
      begin
        wait_edge(base + shift);
        fork
          offer(8'h04, MARKER);
          offer(8'h08, RECORD);
        join
      end
      read_register(STATUS_ADDRESS, base + read_edge, address_edge, value);
    join
    offer(8'hFB, MARKER);
    wait_steps(target);
    if (case_one_edge < 0 || case_one_edge < base) begin
      setup_fail("the record and the marker were not taken in one cycle");
    end else begin
      account(0, case_one_edge, "record and marker taken");
    end
  endtask

  // case 2: a step with one record, delivered before the last marker, whose
  // marker moves by one cycle per trial against a read issued at a fixed
  // edge, so step_done moves with it
  task automatic trial_case_two(int shift, int read_edge, output int latency);
    int base;
    int address_edge;
    logic [31:0] value;
    int target = steps + 1;
    int beats_before = beats;
    int limit;
    wait_quiet(8'hFF, base);
    offer(8'h01, RECORD);
    offer(8'h7F, MARKER);
    limit = edge_count + STEP_LIMIT;
    while (beats == beats_before) begin
      @(posedge clk);
      if (edge_count > limit) begin
        setup_fail("the record of case 2 was not delivered");
        finish_run();
      end
    end
    wait_quiet(8'h80, base);
    fork
      begin
        wait_edge(base + shift);
        offer(8'h80, MARKER);
      end
      read_register(STATUS_ADDRESS, base + read_edge, address_edge, value);
    join
    wait_steps(target);
    latency = step_done_edge - last_marker_edge;
    if (!step_done_record) begin
      setup_fail("the step of case 2 ended as a step without records");
    end else begin
      account(1, step_done_edge, "step_done");
    end
  endtask

  // run
  initial begin
    int base;
    int address_edge;
    int handshake_delay;
    int latency;
    int read_edge;
    int first;
    int last;
    logic [31:0] value;

    repeat (8) @(posedge clk);
    while (aclk !== 1'b1) begin
      @(posedge clk);
    end
    #(SETTLE);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_quiet(8'hFF, base);
    monitoring = 1;

    read_register(ID_ADDRESS, edge_count, address_edge, value);
    $display("status check: ID %h", value);

    // the list word of the record, entries written with their check bits
    write_register(LIST_DATA_LO_ADDRESS, 32'h0123_4567);
    write_register(LIST_DATA_HI_ADDRESS, 32'h0089_ABCD);
    write_register(LIST_CTRL_ADDRESS, {2'd1, 30'd0});

    // the AR handshake's delay after a read is issued, from a quiet read
    wait_quiet(8'hFF, base);
    read_register(STATUS_ADDRESS, base, address_edge, value);
    handshake_delay = address_edge - base;
    $display("status check: AR handshake %0d clk edges after the read is issued, STATUS %03h", handshake_delay, value);

    // case 1 sweep: the event moves over every offset from the AR handshake
    // that some serve cycle in the window needs, with the margin
    read_edge = 2 * SPAN + 4 * MARGIN;
    first = read_edge + handshake_delay - SPAN - MARGIN - 1;
    last = read_edge + handshake_delay + RESPONSE_EDGES + SPAN + MARGIN - 1;
    for (int shift = first; shift <= last; shift++) begin
      trial_case_one(shift, read_edge);
    end

    // case 2: one trial with the read far off gives the latency from the
    // last marker to step_done, and the sweep then moves step_done likewise
    trial_case_two(0, 100, latency);
    $display("status check: step_done %0d cycles after the last marker", latency);
    read_edge = latency + 2 * SPAN + 4 * MARGIN;
    read_edge += read_edge % 2;
    first = read_edge + handshake_delay - SPAN - MARGIN - 1 - latency;
    last = read_edge + handshake_delay + RESPONSE_EDGES + SPAN + MARGIN - 1 - latency;
    for (int shift = first; shift <= last; shift++) begin
      trial_case_two(shift, read_edge, latency);
    end

    finish_run();
  end

endmodule
