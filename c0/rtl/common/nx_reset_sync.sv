module nx_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // assertion passes both stages too, so clk must run while rst_n is low
  always_ff @(posedge clk) begin
    first_stage <= reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_n_out = test_mode ? reset_n_in : second_stage;

endmodule
