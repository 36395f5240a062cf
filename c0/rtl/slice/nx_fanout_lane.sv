module nx_fanout_lane
  import nx_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [63:0]            load_record,
  input  logic [PORTS-1:0]       credit_available,
  input  logic                   grant,
  output logic                   request,
  output logic [LANES-1:0]       request_bank,
  output logic                   idle,
  output logic                   next_free,
  output logic [PORTS-1:0]       held,
  output logic [PORTS-1:0]       port,
  output logic [VALUE_WIDTH-1:0] value,
  output logic [ROW_WIDTH-1:0]   row,
  output logic                   single
);

  logic                           active;
  logic [PORTS-1:0]               current_port;
  logic [VALUE_WIDTH-1:0]         current_value;
  logic [ROW_WIDTH-1:0]           current_row;
  logic [LANES-1:0]               current_bank;
  logic [COUNT_WIDTH-1:0]         entries_left;
  logic                           final_word;

  logic                           next_valid;
  logic [63:0]                    next_record;

  logic                           finishing;
  logic                           start_from_next;
  logic                           start_from_load;
  logic                           start;
  logic [63:0]                    source_record;
  logic [POINTER_WIDTH-1:0]       source_pointer;
  logic [COUNT_WIDTH-1:0]         source_count;
  logic                           next_clock;
  logic                           record_clock;

  // record hand-over
  assign finishing = grant & final_word;
  assign start_from_next = finishing & next_valid;
  assign start_from_load = load & (!active | finishing);
  assign start = start_from_next | start_from_load;

  // a load only arrives while the next-record register is empty
  assign source_record = next_valid ? next_record : load_record;
  assign source_pointer = record_pointer(source_record);
  assign source_count = record_count(source_record);

  // final_word has a reset because it opens a clock gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_valid <= 1'b0;
      final_word <= 1'b0;
    end else begin
      if (start) begin
        final_word <= source_count <= COUNT_WIDTH'(2);
      end else if (grant) begin
        final_word <= entries_left <= COUNT_WIDTH'(4);
      end
      if (start) begin
        active <= 1'b1;
      end else if (finishing) begin
        active <= 1'b0;
      end
      if (load && !start_from_load) begin
        next_valid <= 1'b1;
      end else if (start_from_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  // next-record register
  nx_clock_gate u_next_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_record <= load_record;
  end

  // current record, value and port
  // the gate opens on every load and on every final word, which covers each start
  nx_clock_gate u_record_gate (
    .clk(clk),
    .enable(load | final_word),
    .test_enable(scan_en),
    .gated_clk(record_clock)
  );

  always_ff @(posedge record_clock) begin
    if (start) begin
      current_port <= PORTS'(1) << record_port(source_record);
      current_value <= record_value(source_record);
    end
  end

  // current record, walk state
  always_ff @(posedge clk) begin
    if (start) begin
      current_row <= source_pointer[POINTER_WIDTH-1:BANK_WIDTH];
      current_bank <= LANES'(1) << source_pointer[BANK_WIDTH-1:0];
      entries_left <= source_count;
    end else if (grant) begin
      current_bank <= {current_bank[LANES-2:0], current_bank[LANES-1]};
      if (current_bank[LANES-1]) begin
        current_row <= current_row + 1'b1;
      end
      entries_left <= entries_left - COUNT_WIDTH'(2);
    end
  end

  // bank request
  assign request = active & |(current_port & credit_available);
  assign request_bank = current_bank;

  // dispatcher view
  assign idle = !active;
  assign next_free = !next_valid;
  assign held = (active ? current_port : '0) | (next_valid ? PORTS'(1) << record_port(next_record) : '0);

  // granted word
  assign port = current_port;
  assign value = current_value;
  assign row = current_row;
  assign single = final_word & entries_left[0];

endmodule
