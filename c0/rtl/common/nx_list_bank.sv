module nx_list_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic bank_clock;

  // clock_enable must be high in every cycle with select high
  nx_macro_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(bank_clock)
  );

  fakeram_256x64 u_ram (
    .clk(bank_clock),
    .ce_in(select),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
