module c0_lane_miter #(
  parameter FORCED_BIT = 63
) (
  input         rst_n,
  input         scan_en,
  input         load,
  input  [63:0] load_record,
  input  [7:0]  credit_available,
  input         grant
);

  // one solver step is half a clk period
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  wire       request_design, idle_design, next_free_design, single_design;
  wire [4:0] bank_design;
  wire [7:0] held_design, port_design, row_design;
  wire [31:0] value_design;

  nx_fanout_lane u_design (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .load(load), .load_record(load_record),
    .credit_available(credit_available), .grant(grant), .request(request_design), .request_bank(bank_design),
    .idle(idle_design), .next_free(next_free_design), .held(held_design), .port(port_design),
    .value(value_design), .row(row_design), .single(single_design)
  );

  // the mutant holds one bit of the record at 1 on its way into the lane
  wire       request_mutant, idle_mutant, next_free_mutant, single_mutant;
  wire [4:0] bank_mutant;
  wire [7:0] held_mutant, port_mutant, row_mutant;
  wire [31:0] value_mutant;

  nx_fanout_lane u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .load(load), .load_record(load_record | (64'd1 << FORCED_BIT)),
    .credit_available(credit_available), .grant(grant), .request(request_mutant), .request_bank(bank_mutant),
    .idle(idle_mutant), .next_free(next_free_mutant), .held(held_mutant), .port(port_mutant),
    .value(value_mutant), .row(row_mutant), .single(single_mutant)
  );

  always @($global_clock) begin
    assert ({request_design, bank_design, idle_design, next_free_design, held_design, port_design, value_design,
             row_design, single_design}
            == {request_mutant, bank_mutant, idle_mutant, next_free_mutant, held_mutant, port_mutant, value_mutant,
                row_mutant, single_mutant});
  end

endmodule
