`ifndef SLICE_UNDER_TEST
`define SLICE_UNDER_TEST nx_slice
`endif

module nx_slice_reset_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import nx_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int CHECK_CYCLES = 50;

  logic                        clk = 1'b0;
  logic                        rst_n = 1'b0;
  logic                        rec_credit;
  logic                        bar_done;
  logic                        reg_ready;
  logic [31:0]                 reg_read_data;
  logic [2*PORTS-1:0]          clu_valid;
  logic [PORTS*BEAT_WIDTH-1:0] clu_data;
  logic [63:0]                 trace_out;
  logic [1:0]                  scan_out;

  int failures = 0;
  int checked = 0;

  always #0.4445 clk = ~clk;

  `SLICE_UNDER_TEST u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(1'b0),
    .rec_data('0),
    .rec_credit(rec_credit),
    .bar_done(bar_done),
    .reg_valid(1'b0),
    .reg_write(1'b0),
    .reg_address('0),
    .reg_write_data('0),
    .reg_ready(reg_ready),
    .reg_read_data(reg_read_data),
    .clu_valid(clu_valid),
    .clu_data(clu_data),
    .clu_credit('0),
    .trace_in('0),
    .trace_out(trace_out),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  task automatic expect_known(input string name, input logic [63:0] value, input int cycle);
    if ($isunknown(value)) begin
      failures++;
      $display("reset unknowns: nx_slice %s = 'h%h in cycle %0d after release", name, value, cycle);
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // control outputs, sampled between edges
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      expect_known("rec_credit", 64'(rec_credit), cycle);
      expect_known("bar_done", 64'(bar_done), cycle);
      expect_known("reg_ready", 64'(reg_ready), cycle);
      expect_known("clu_valid", 64'(clu_valid), cycle);
      expect_known("scan_out", 64'(scan_out), cycle);
      checked++;
    end

    if (failures == 0 && checked == CHECK_CYCLES) begin
      $display("reset unknowns: nx_slice PASS, control outputs known in all %0d cycles after release", checked);
      $finish;
    end
    $fatal(1, "reset unknowns: nx_slice FAIL, %0d unknown control outputs in %0d cycles after release", failures, checked);
  end

endmodule
