module nx_bucket_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic read_clock;
  logic write_clock;

  // one gate for each port clock
  nx_macro_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  nx_macro_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clock)
  );

  fakeregfile_128x64 u_regfile (
    .rclk(read_clock),
    .wclk(write_clock),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
