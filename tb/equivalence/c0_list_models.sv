module nx_list_bank (
  input         clk,
  input         scan_en,
  input         clock_enable,
  input         select,
  input         write,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data
);

  logic [7:0] last_address;

  // the word is named by the address of the last read, which both copies make alike, so a word taken at
  // another time shows as another word; the gate's enable decides the access, as at the macro
  always_ff @(posedge clk) begin
    if (clock_enable && select && !write) begin
      last_address <= address;
    end
  end

  assign read_data = {last_address, 24'd0, last_address, 16'd0, last_address};

endmodule
