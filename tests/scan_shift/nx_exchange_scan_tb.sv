module nx_exchange_scan_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int CHAINS = 20;
  localparam int ACLK_CHAIN = 19;
  localparam int FLUSH = scan_chains::LONGEST + 64;

  logic              clk = 1'b0;
  logic              aclk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;
  int                measured [CHAINS];
  int                shifted = 0;
  logic              found = 1'b1;

  // 100 MHz shift clock on clk; aclk at half its rate with rising edges aligned, so that a chain
  // holding flops of both domains loses data
  always begin
    #5;
    clk = 1'b1;
    aclk = ~aclk;
    #5;
    clk = 1'b0;
  end

  nx_exchange u_exchange (
    .clk(clk),
    .aclk(aclk),
    .rst_n(1'b1),
    .aresetn(1'b1),
    .prod_valid('0),
    .prod_ready(),
    .prod_data('0),
    .step_done(),
    .step_skipped(),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_awaddr('0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_wdata('0),
    .s_axil_wstrb('0),
    .s_axil_bvalid(),
    .s_axil_bready(1'b0),
    .s_axil_bresp(),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_araddr('0),
    .s_axil_rvalid(),
    .s_axil_rready(1'b0),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .clu_valid(),
    .clu_data(),
    .clu_credit('0),
    .trace_in('0),
    .trace_out(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(
      .LEVEL("nx_exchange"),
      .INDEX(chain),
      .LENGTH(scan_chains::LENGTH[chain]),
      .START(scan_chains::START[chain]),
      .FLUSH(FLUSH)
    ) u_check (
      .clock(chain == ACLK_CHAIN ? aclk : clk),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .passed(passed[chain]),
      .measured(measured[chain])
    );
  end

  initial begin
    if (scan_chains::COUNT != CHAINS) begin
      $display("scan shift: nx_exchange FAIL, the netlist has %0d scan outputs, not %0d", scan_chains::COUNT, CHAINS);
      $fatal(1);
    end
    wait (&done);

    // every scan flop of the netlist must be in a chain, once every chain has a length
    foreach (measured[chain]) begin
      shifted += measured[chain];
      found &= measured[chain] >= 0;
    end
    if (found && shifted != scan_chains::FLOPS) begin
      $display("scan shift: nx_exchange FAIL: the chains shift %0d of the %0d scan flops", shifted, scan_chains::FLOPS);
    end

    if (&passed && shifted == scan_chains::FLOPS) begin
      $display("scan shift: nx_exchange PASS, %0d chains, %0d scan flops", CHAINS, shifted);
      $finish;
    end
    $display("scan shift: nx_exchange FAIL, %0d of %0d chains pass", $countones(passed), CHAINS);
    $fatal(1);
  end

endmodule
