module nx_register_map_tb;

  import nx_pkg::*;
  import nx_reference_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam int WATCHDOG_CYCLES = 120000;

  // levels change a little after the edge, as in the main bench
  localparam realtime SETTLE = 0.1ns;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  bit enable = 0;

  logic [7:0] prod_valid = '0;
  logic [7:0] prod_ready;
  logic [511:0] prod_data = '0;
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
  logic [63:0] clu_credit = '0;
  logic [511:0] trace_in = '0;
  logic [511:0] trace_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  real period_ns = 0.889;
  logic [31:0] pattern = 32'hFFFF_FFFF;
  int cycle = 0;
  int errors = 0;
  int reads = 0;
  int writes = 0;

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

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // no traffic runs, so STATUS and SPARE keep their reset value of zero
  function automatic logic [31:0] expected_word(logic [11:0] address);
    return address == ID_ADDRESS ? expected_id() : 32'h0;
  endfunction

  function automatic bit in_window(logic [11:0] address);
    return address >= SLICE_WINDOW && address < SLICE_WINDOW + 12'h100;
  endfunction

  task automatic check_read(logic [11:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    u_axil.read(address, data, response, completed);
    reads++;
    if (!completed || response !== OKAY || data !== expected_word(address)) begin
      report_error($sformatf("read of %h answered %b with %h, expected OKAY with %h", address, response, data,
                             expected_word(address)));
    end
  endtask

  task automatic check_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] response;
    bit completed;
    u_axil.write(address, data, 4'hF, response, completed);
    writes++;
    if (!completed || response !== OKAY) begin
      report_error($sformatf("write of %h answered %b, expected OKAY", address, response));
    end
  endtask

  task automatic end_run();
    $display("register map: %0d reads and %0d writes outside the slice window", reads, writes);
    if (errors + u_axil.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors + u_axil.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    report_error($sformatf("watchdog: run still going after %0d cycles", WATCHDOG_CYCLES));
    end_run();
  end

  // every word address outside the slice window, once after reset and once after a write of the
  // pattern to each, which must change nothing
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("pattern=%h", pattern));
    repeat (8) @(posedge clk);
    @(posedge aclk);
    #(SETTLE);
    rst_n = 1'b1;
    aresetn = 1'b1;
    while (prod_ready !== 8'hFF) begin
      @(posedge clk);
      if (cycle > 400) begin
        report_error("prod_ready did not rise after reset");
        end_run();
      end
    end
    enable = 1;

    for (int address = 0; address < 4096; address += 4) begin
      if (!in_window(12'(address))) begin
        check_read(12'(address));
      end
    end
    for (int address = 0; address < 4096; address += 4) begin
      if (!in_window(12'(address))) begin
        check_write(12'(address), pattern);
      end
    end
    for (int address = 0; address < 4096; address += 4) begin
      if (!in_window(12'(address))) begin
        check_read(12'(address));
      end
    end
    end_run();
  end

endmodule
