module nx_reset_control (
  input  logic              clk,
  input  logic              aclk,
  input  logic              rst_n,
  input  logic              aresetn,
  input  logic              test_mode,
  output logic              core_reset_n,
  output logic              slice_reset_n,
  output logic              axi_reset_n
);

  localparam int HOLD_CYCLES = 16;

  logic       core_sync_n;
  logic       stretched_n;
  logic [3:0] hold_count;

  nx_reset_sync u_core_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .test_mode(test_mode),
    .reset_n_out(core_sync_n)
  );

  nx_reset_sync u_axi_sync (
    .clk(aclk),
    .reset_n_in(aresetn),
    .test_mode(test_mode),
    .reset_n_out(axi_reset_n)
  );

  // stretcher
  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      hold_count <= '0;
      stretched_n <= 1'b0;
    end else if (!stretched_n) begin
      hold_count <= hold_count + 1'b1;
      stretched_n <= hold_count == 4'(HOLD_CYCLES - 1);
    end
  end

  // the slices register their copy once more at the pin, and the second stage
  // here matches that for the spine, so every flop leaves reset in one cycle
  always_ff @(posedge clk) begin
    slice_reset_n <= stretched_n;
    core_reset_n <= slice_reset_n;
  end

endmodule
