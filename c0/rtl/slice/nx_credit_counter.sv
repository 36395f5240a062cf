module nx_credit_counter
  import nx_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reserve,
  input  logic returned,
  input  logic dropped,
  output logic available,
  output logic overflow
);

  localparam logic [4:0] FULL = 5'(CLUSTER_CREDITS);

  logic [3:0] count;
  logic [4:0] kept;
  logic [4:0] taken;
  logic       kept_over;
  logic       taken_over;

  // both outcomes are prepared from registers, so the grant only picks one
  assign kept = 5'(count) + 5'(returned) + 5'(dropped);
  assign taken = kept - 5'd1;
  assign kept_over = kept > FULL;
  assign taken_over = taken > FULL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 4'(CLUSTER_CREDITS);
      available <= 1'b1;
      overflow <= 1'b0;
    end else if (reserve) begin
      count <= taken_over ? 4'(CLUSTER_CREDITS) : taken[3:0];
      available <= kept > 5'd1;
      overflow <= taken_over;
    end else begin
      count <= kept_over ? 4'(CLUSTER_CREDITS) : kept[3:0];
      available <= kept != 5'd0;
      overflow <= kept_over;
    end
  end

endmodule
