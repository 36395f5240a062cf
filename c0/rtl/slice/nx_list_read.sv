module nx_list_read
  import nx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                clock_enable,
  input  logic [LANES-1:0]                    demand,
  input  logic [LANES-1:0]                    grant,
  input  logic [LANES-1:0][ROW_WIDTH-1:0]     lane_row,
  input  logic [LANES-1:0][PORTS-1:0]         lane_port,
  input  logic [LANES-1:0][VALUE_WIDTH-1:0]   lane_value,
  input  logic [LANES-1:0]                    lane_single,
  input  logic                                register_request,
  input  logic                                register_write,
  input  logic [ROW_WIDTH-1:0]                register_row,
  input  logic [WORD_WIDTH-1:0]               register_word,
  output logic                                read_valid,
  output logic                                read_register,
  output logic [WORD_WIDTH-1:0]               read_word,
  output logic [6:0]                          read_syndrome,
  output logic                                read_parity,
  output logic [PORTS-1:0]                    read_port,
  output logic [VALUE_WIDTH-1:0]              read_value,
  output logic                                read_single,
  output logic                                busy
);

  logic [ROW_WIDTH-1:0]   lane_address;
  logic [PORTS-1:0]       granted_port;
  logic [VALUE_WIDTH-1:0] granted_value;
  logic                   granted_single;
  logic                   select;
  logic [ROW_WIDTH-1:0]   address;
  logic [WORD_WIDTH-1:0]  bank_data;
  logic [6:0]             bank_syndrome;
  logic                   bank_parity;

  logic                   tag_valid;
  logic                   tag_register;
  logic [PORTS-1:0]       tag_port;
  logic [VALUE_WIDTH-1:0] tag_value;
  logic                   tag_single;
  logic                   tag_clock;
  logic                   read_clock;

  // granted lane
  always_comb begin
    lane_address = '0;
    granted_port = '0;
    granted_value = '0;
    granted_single = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_address = lane_address | (grant[l] ? lane_row[l] : '0);
      granted_port = granted_port | (grant[l] ? lane_port[l] : '0);
      granted_value = granted_value | (grant[l] ? lane_value[l] : '0);
      granted_single = granted_single | (grant[l] & lane_single[l]);
    end
  end

  // bank access, register first
  assign select = register_request | (|grant);
  assign address = register_request ? register_row : lane_address;

  nx_list_bank u_bank (
    .clk(clk),
    .scan_en(scan_en),
    .clock_enable(clock_enable),
    .select(select),
    .write(register_request & register_write),
    .address(address),
    .write_data(register_word),
    .read_data(bank_data)
  );

  // word tag beside the macro access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_register <= 1'b0;
    end else begin
      tag_valid <= |grant;
      tag_register <= register_request & !register_write;
    end
  end

  nx_clock_gate u_tag_gate (
    .clk(clk),
    .enable(|demand),
    .test_enable(scan_en),
    .gated_clk(tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    tag_port <= granted_port;
    tag_value <= granted_value;
    tag_single <= granted_single;
  end

  // first half of the check, in the cycle of the macro read
  nx_secded_syndrome u_syndrome (
    .word(bank_data),
    .syndrome(bank_syndrome),
    .parity(bank_parity)
  );

  // macro output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_register <= 1'b0;
    end else begin
      read_valid <= tag_valid;
      read_register <= tag_register;
    end
  end

  nx_clock_gate u_read_gate (
    .clk(clk),
    .enable(tag_valid | tag_register),
    .test_enable(scan_en),
    .gated_clk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= bank_data;
    read_syndrome <= bank_syndrome;
    read_parity <= bank_parity;
    read_port <= tag_port;
    read_value <= tag_value;
    read_single <= tag_single;
  end

  assign busy = tag_valid | read_valid;

endmodule
