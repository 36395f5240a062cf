module nx_slice_registers
  import nx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                reg_valid,
  input  logic                                reg_write,
  input  logic [2:0]                          reg_address,
  input  logic [31:0]                         reg_write_data,
  output logic                                reg_ready,
  output logic [31:0]                         reg_read_data,
  output logic [LANES-1:0]                    list_request,
  output logic                                list_write,
  output logic [ROW_WIDTH-1:0]                list_row,
  output logic [WORD_WIDTH-1:0]               list_word,
  input  logic [LANES-1:0]                    raw_valid,
  input  logic [LANES-1:0][WORD_WIDTH-1:0]    raw_word,
  input  logic [LANES-1:0]                    corrected,
  input  logic [LANES-1:0]                    dropped,
  input  logic [PORTS-1:0]                    credit_overflow
);

  localparam logic [2:0] LIST_CTRL = 3'd0;
  localparam logic [2:0] LIST_DATA_LO = 3'd1;
  localparam logic [2:0] LIST_DATA_HI = 3'd2;
  localparam logic [2:0] CORRECTED = 3'd3;
  localparam logic [2:0] UNCORRECTED = 3'd4;
  localparam logic [2:0] CREDIT_ERROR = 3'd5;

  localparam logic [1:0] OP_WRITE_ENCODED = 2'd1;
  localparam logic [1:0] OP_READ_RAW = 2'd3;

  logic                  bus_valid;
  logic                  bus_write;
  logic [2:0]            bus_address;
  logic [31:0]           bus_data;

  logic                  answered;
  logic                  list_busy;
  logic                  start;
  logic                  written;
  logic [1:0]            operation;
  logic [BANK_WIDTH-1:0] operation_bank;
  logic                  list_start;
  logic                  respond;
  logic [31:0]           read_value;

  logic [31:0]           list_control;
  logic [31:0]           data_low;
  logic [31:0]           data_high;
  logic [7:0]            check_bits;
  logic                  raw_arrived;
  logic [WORD_WIDTH-1:0] raw_selected;

  logic [15:0]           corrected_count;
  logic [15:0]           uncorrected_count;
  logic [7:0]            credit_error;

  // register bus at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= reg_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_write <= reg_write;
    bus_address <= reg_address;
    bus_data <= reg_write_data;
  end

  // access decode
  assign start = bus_valid & !answered & !list_busy;
  assign written = start & bus_write;
  assign operation = bus_data[31:30];
  assign operation_bank = bus_data[BANK_WIDTH-1:0];
  assign list_start = written && bus_address == LIST_CTRL && operation != 2'd0 && operation_bank < BANK_WIDTH'(LANES);

  // a list access answers once it holds its bank, a raw read once the word is loaded
  assign respond = (start & !list_start) | ((list_request != '0) & list_write) | (list_busy & raw_arrived);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answered <= 1'b0;
      list_busy <= 1'b0;
      list_request <= '0;
      reg_ready <= 1'b0;
    end else begin
      if (respond) begin
        answered <= 1'b1;
      end else if (!bus_valid) begin
        answered <= 1'b0;
      end
      if (list_start) begin
        list_busy <= 1'b1;
      end else if (respond) begin
        list_busy <= 1'b0;
      end
      list_request <= list_start ? LANES'(1) << operation_bank : '0;
      reg_ready <= respond;
    end
  end

  // list word and pointer
  nx_secded_encoder u_encoder (
    .data({data_high[23:0], data_low}),
    .check(check_bits)
  );

  always_ff @(posedge clk) begin
    if (list_start) begin
      list_write <= operation != OP_READ_RAW;
      list_row <= bus_data[POINTER_WIDTH-1:BANK_WIDTH];
      list_word <= {operation == OP_WRITE_ENCODED ? check_bits : data_high[31:24], data_high[23:0], data_low};
    end
  end

  always_comb begin
    raw_selected = '0;
    for (int b = 0; b < LANES; b++) begin
      raw_selected = raw_selected | (raw_valid[b] ? raw_word[b] : '0);
    end
  end

  assign raw_arrived = raw_valid != '0;

  // list registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_control <= '0;
      data_low <= '0;
      data_high <= '0;
    end else begin
      if (written && bus_address == LIST_CTRL) begin
        list_control <= bus_data;
      end
      if (raw_arrived) begin
        data_low <= raw_selected[31:0];
        data_high <= raw_selected[63:32];
      end else if (written && bus_address == LIST_DATA_LO) begin
        data_low <= bus_data;
      end else if (written && bus_address == LIST_DATA_HI) begin
        data_high <= bus_data;
      end
    end
  end

  // error counters
  nx_error_counter u_corrected (
    .clk(clk),
    .rst_n(rst_n),
    .clear(written && bus_address == CORRECTED),
    .event_mask(corrected),
    .count(corrected_count)
  );

  nx_error_counter u_uncorrected (
    .clk(clk),
    .rst_n(rst_n),
    .clear(written && bus_address == UNCORRECTED),
    .event_mask(dropped),
    .count(uncorrected_count)
  );

  // a new overrun in the cycle of its clear stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_error <= '0;
    end else if (written && bus_address == CREDIT_ERROR) begin
      credit_error <= (credit_error & ~bus_data[7:0]) | credit_overflow;
    end else begin
      credit_error <= credit_error | credit_overflow;
    end
  end

  // read data, zero outside a read answer
  always_comb begin
    case (bus_address)
      LIST_CTRL: read_value = list_control;
      LIST_DATA_LO: read_value = data_low;
      LIST_DATA_HI: read_value = data_high;
      CORRECTED: read_value = {16'd0, corrected_count};
      UNCORRECTED: read_value = {16'd0, uncorrected_count};
      CREDIT_ERROR: read_value = {24'd0, credit_error};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_read_data <= '0;
    end else begin
      reg_read_data <= (start && !bus_write) ? read_value : '0;
    end
  end

endmodule
