module c0_round_robin_miter (
  input       rst_n,
  input [4:0] request,
  input       advance
);

  // one solver step is half a clk period
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  wire [4:0] grant_design, grant_mutant;

  nx_round_robin_design u_design (
    .clk(clk), .rst_n(rst_n), .request(request), .advance(advance), .grant(grant_design)
  );

  nx_round_robin_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .request(request), .advance(advance), .grant(grant_mutant)
  );

  // both copies have N = 5, as in the bank arbiter, and start from a reset, as in the slice, whose reset
  // holds for several cycles; the pointers power up free and are compared from the first edge with the
  // reset on
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @($global_clock) begin
    if (reset_seen) begin
      assert (grant_design == grant_mutant);
    end
  end

endmodule
