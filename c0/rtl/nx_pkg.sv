package nx_pkg;

  // sizing
  localparam int LANES = 5;
  localparam int SLICES = 8;
  localparam int PORTS = 8;
  localparam int PRODUCERS = 8;

  // record fields
  localparam int RECORD_WIDTH = 64;
  localparam int VALUE_WIDTH = 32;
  localparam int COUNT_WIDTH = 12;
  localparam int POINTER_WIDTH = 11;
  localparam int ROW_WIDTH = 8;
  localparam int BANK_WIDTH = 3;

  // list word and cluster beat
  localparam int ENTRY_WIDTH = 28;
  localparam int WORD_WIDTH = 64;
  localparam int BEAT_WIDTH = 88;

  // credits
  localparam int LINK_CREDITS = 8;
  localparam int CLUSTER_CREDITS = 12;

  function automatic logic [2:0] record_slice(input logic [63:0] record);
    return record[63:61];
  endfunction

  function automatic logic [2:0] record_port(input logic [63:0] record);
    return record[60:58];
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] record_pointer(input logic [63:0] record);
    return record[54:44];
  endfunction

  function automatic logic [COUNT_WIDTH-1:0] record_count(input logic [63:0] record);
    return record[43:32];
  endfunction

  function automatic logic [VALUE_WIDTH-1:0] record_value(input logic [63:0] record);
    return record[31:0];
  endfunction

  // sec-ded codeword position of data bit index, skipping the powers of two
  function automatic logic [6:0] secded_position(input int index);
    int found;
    found = 0;
    secded_position = '0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index) begin
          secded_position = 7'(position);
        end
        found++;
      end
    end
  endfunction

  function automatic logic [6:0][55:0] secded_coverage();
    for (int check = 0; check < 7; check++) begin
      for (int index = 0; index < 56; index++) begin
        secded_coverage[check][index] = secded_position(index)[check];
      end
    end
  endfunction

  function automatic logic record_is_marker(input logic [63:0] record);
    return record[43:32] == '0;
  endfunction

endpackage
