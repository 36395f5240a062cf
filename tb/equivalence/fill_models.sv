module nx_bucket_bank_probe (
  input         clk,
  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data,
  output [79:0] seen
);

  logic [6:0] last_address;

  // the macro registers its read, so a word is named by the address of the read
  // in the cycle before, and both copies write the same words (see seen)
  always_ff @(posedge clk) begin
    if (read_enable) begin
      last_address <= read_address;
    end
  end

  assign read_data = {57'd0, last_address};
  assign seen = {write_enable, write_address, write_data, 8'd0};

endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
