module nx_link_credit
  import nx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rec_credit,
  input  logic send,
  output logic has_credit
);

  logic       credit_return;
  logic [3:0] credits;

  // return register at the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= rec_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(LINK_CREDITS);
    end else begin
      credits <= credits + 4'(credit_return) - 4'(send);
    end
  end

  assign has_credit = credits != '0;

endmodule
