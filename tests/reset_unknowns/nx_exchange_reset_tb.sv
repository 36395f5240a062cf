module nx_exchange_reset_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import nx_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 50;

  logic                                 clk = 1'b0;
  logic                                 aclk = 1'b0;
  logic                                 rst_n = 1'b0;
  logic                                 aresetn = 1'b0;
  logic [PRODUCERS-1:0]                 prod_ready;
  logic                                 step_done;
  logic                                 step_skipped;
  logic                                 s_axil_awready;
  logic                                 s_axil_wready;
  logic                                 s_axil_bvalid;
  logic [1:0]                           s_axil_bresp;
  logic                                 s_axil_arready;
  logic                                 s_axil_rvalid;
  logic [31:0]                          s_axil_rdata;
  logic [1:0]                           s_axil_rresp;
  logic [SLICES*PORTS*2-1:0]            clu_valid;
  logic [SLICES*PORTS*BEAT_WIDTH-1:0]   clu_data;
  logic [SLICES*64-1:0]                 trace_out;
  logic [2*SLICES+3:0]                  scan_out;

  int failures = 0;
  int checked = 0;

  // aclk toggles in the same step as each rising clk, so their rising edges meet with no race
  always begin
    #0.4445;
    clk = 1'b1;
    aclk = ~aclk;
    #0.4445;
    clk = 1'b0;
  end

  nx_exchange u_exchange (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .prod_valid('0),
    .prod_ready(prod_ready),
    .prod_data('0),
    .step_done(step_done),
    .step_skipped(step_skipped),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b0),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr('0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b0),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .clu_valid(clu_valid),
    .clu_data(clu_data),
    .clu_credit('0),
    .trace_in('0),
    .trace_out(trace_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic expect_known(input string name, input logic [SLICES*PORTS*2-1:0] value, input int cycle);
    if ($isunknown(value)) begin
      failures++;
      $display("reset unknowns: nx_exchange %s = 'h%h in cycle %0d after release", name, value, cycle);
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;

    // control outputs, sampled between edges
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("prod_ready", 128'(prod_ready), cycle);
      expect_known("step_done", 128'(step_done), cycle);
      expect_known("step_skipped", 128'(step_skipped), cycle);
      expect_known("clu_valid", clu_valid, cycle);
      expect_known("s_axil_awready", 128'(s_axil_awready), cycle);
      expect_known("s_axil_wready", 128'(s_axil_wready), cycle);
      expect_known("s_axil_bvalid", 128'(s_axil_bvalid), cycle);
      expect_known("s_axil_arready", 128'(s_axil_arready), cycle);
      expect_known("s_axil_rvalid", 128'(s_axil_rvalid), cycle);
      expect_known("scan_out", 128'(scan_out), cycle);
      checked++;
    end

    if (failures == 0 && checked == CHECK_CYCLES) begin
      $display("reset unknowns: nx_exchange PASS, control outputs known in all %0d cycles after release", checked);
      $finish;
    end
    $fatal(1, "reset unknowns: nx_exchange FAIL, %0d unknown control outputs in %0d cycles after release", failures, checked);
  end

endmodule
