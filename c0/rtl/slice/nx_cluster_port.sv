module nx_cluster_port
  import nx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load,
  input  logic [1:0]            valid,
  input  logic [BEAT_WIDTH-1:0] data,
  output logic [1:0]            clu_valid,
  output logic [BEAT_WIDTH-1:0] clu_data
);

  logic data_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clu_valid <= '0;
    end else begin
      clu_valid <= valid;
    end
  end

  // a word still in the pipeline at reset must not move the idle data
  nx_clock_gate u_data_gate (
    .clk(clk),
    .enable(load & rst_n),
    .test_enable(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    clu_data <= data;
  end

endmodule
