module scan_chain_check #(
  parameter string LEVEL = "",
  parameter int    INDEX = 0,
  parameter int    LENGTH = 0,
  parameter string START = "",
  parameter int    FLUSH = 64,
  parameter int    DATA = 256
) (
  input  logic clock,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic passed,
  output int   measured
);
  timeunit 1ns;
  timeprecision 100fs;

  localparam int CYCLES = 2 * FLUSH + DATA + 1;

  logic sent [CYCLES];
  logic seen [CYCLES];

  // zeros fill the chain, a single one marks its length, then random data follows
  function automatic void fill_pattern();
    logic [31:0] state = 32'h2545_f491 ^ (32'(INDEX) * 32'h9e37_79b9);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (cycle == FLUSH) begin
        sent[cycle] = 1'b1;
      end else if (cycle > FLUSH && cycle <= FLUSH + DATA) begin
        sent[cycle] = state[0];
      end else begin
        sent[cycle] = 1'b0;
      end
    end
  endfunction

  initial begin
    done = 1'b0;
    passed = 1'b0;
    measured = -1;
    fill_pattern();
    scan_in = sent[0];

    // seen[cycle] is sampled between edges cycle - 1 and cycle, so a chain of n flops gives
    // seen[cycle] = sent[cycle - n], inverted when n is odd
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      seen[cycle] = scan_out;
      scan_in = sent[cycle];
    end

    check();
    done = 1'b1;
  end

  function automatic void check();
    string name = $sformatf("scan shift: %s chain %0d", LEVEL, INDEX);
    int unknown = 0;
    int first_unknown = -1;
    int arrival = -1;
    int mismatches = 0;
    logic held;
    logic parity;

    // unknown values once the expected length has been shifted in
    for (int cycle = (LENGTH > 0 ? LENGTH : 1); cycle < CYCLES; cycle++) begin
      if ($isunknown(seen[cycle])) begin
        unknown++;
        if (first_unknown < 0) begin
          first_unknown = cycle;
        end
      end
    end

    // length by the marker, and polarity by the level that the zeros left
    held = seen[FLUSH];
    for (int cycle = FLUSH + 1; cycle < CYCLES && arrival < 0 && !$isunknown(held); cycle++) begin
      if (seen[cycle] === ~held) begin
        arrival = cycle - FLUSH;
      end
    end
    parity = 1'(LENGTH % 2);
    measured = arrival;

    // data at the measured length and polarity
    if (arrival >= 0) begin
      for (int cycle = FLUSH + arrival; cycle <= FLUSH + arrival + DATA && cycle < CYCLES; cycle++) begin
        if (seen[cycle] !== (sent[cycle - arrival] ^ held)) begin
          mismatches++;
        end
      end
    end

    passed = 1'b1;
    if (unknown > 0) begin
      passed = 1'b0;
      $display("%s FAIL: scan_out unknown in %0d cycles once full, first in cycle %0d", name, unknown, first_unknown);
    end
    if (arrival < 0) begin
      passed = 1'b0;
      $display("%s FAIL: no marker at scan_out within %0d cycles, where the netlist traces %0d flops back to %s",
               name, CYCLES - FLUSH - 1, LENGTH, START);
    end else if (arrival != LENGTH) begin
      passed = 1'b0;
      $display("%s FAIL: marker after %0d cycles, where the netlist traces %0d flops back to %s",
               name, arrival, LENGTH, START);
    end
    if (arrival >= 0 && held !== parity) begin
      passed = 1'b0;
      $display("%s FAIL: wrong parity, scan_out holds %b after zeros where %0d inverting flops give %b",
               name, held, LENGTH, parity);
    end
    if (mismatches > 0) begin
      passed = 1'b0;
      $display("%s FAIL: data differs in %0d of %0d cycles", name, mismatches, DATA + 1);
    end
    if (passed) begin
      $display("%s PASS: %0d flops, %s parity, %0d data bits", name, arrival, parity ? "odd" : "even", DATA + 1);
    end
  endfunction

endmodule
