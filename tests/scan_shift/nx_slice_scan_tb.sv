module nx_slice_scan_tb;
  timeunit 1ns;
  timeprecision 100fs;

  localparam int CHAINS = 2;
  localparam int FLUSH = scan_chains::LONGEST + 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] passed;
  int                measured [CHAINS];
  int                shifted = 0;
  logic              found = 1'b1;

  // 100 MHz shift clock
  always #5 clk = ~clk;

  nx_slice u_slice (
    .clk(clk),
    .rst_n(1'b1),
    .rec_valid(1'b0),
    .rec_data('0),
    .rec_credit(),
    .bar_done(),
    .reg_valid(1'b0),
    .reg_write(1'b0),
    .reg_address('0),
    .reg_write_data('0),
    .reg_ready(),
    .reg_read_data(),
    .clu_valid(),
    .clu_data(),
    .clu_credit('0),
    .trace_in('0),
    .trace_out(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(
      .LEVEL("nx_slice"),
      .INDEX(chain),
      .LENGTH(scan_chains::LENGTH[chain]),
      .START(scan_chains::START[chain]),
      .FLUSH(FLUSH)
    ) u_check (
      .clock(clk),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .passed(passed[chain]),
      .measured(measured[chain])
    );
  end

  initial begin
    if (scan_chains::COUNT != CHAINS) begin
      $display("scan shift: nx_slice FAIL, the netlist has %0d scan outputs, not %0d", scan_chains::COUNT, CHAINS);
      $fatal(1);
    end
    wait (&done);

    // every scan flop of the netlist must be in a chain, once every chain has a length
    foreach (measured[chain]) begin
      shifted += measured[chain];
      found &= measured[chain] >= 0;
    end
    if (found && shifted != scan_chains::FLOPS) begin
      $display("scan shift: nx_slice FAIL: the chains shift %0d of the %0d scan flops", shifted, scan_chains::FLOPS);
    end

    if (&passed && shifted == scan_chains::FLOPS) begin
      $display("scan shift: nx_slice PASS, %0d chains, %0d scan flops", CHAINS, shifted);
      $finish;
    end
    $display("scan shift: nx_slice FAIL, %0d of %0d chains pass", $countones(passed), CHAINS);
    $fatal(1);
  end

endmodule
