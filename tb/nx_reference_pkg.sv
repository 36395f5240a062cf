package nx_reference_pkg;

  import nx_pkg::*;

  localparam int CLUSTERS = SLICES * PORTS;
  localparam int ROWS = 256;
  localparam int LIST_WORDS = ROWS * 8;

  // register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] RESERVED_ADDRESS = 12'h008;
  localparam logic [11:0] SPARE_ADDRESS = 12'h00C;
  localparam logic [11:0] SLICE_WINDOW = 12'h100;
  localparam logic [15:0] ID_MARK = 16'h4E58;

  localparam int LIST_CTRL = 0;
  localparam int LIST_DATA_LO = 1;
  localparam int LIST_DATA_HI = 2;
  localparam int CORRECTED = 3;
  localparam int UNCORRECTED = 4;
  localparam int CREDIT_ERROR = 5;

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_WRITE_RAW = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  // the core reset reaches the port registers through the synchronizer and
  // the distribution pipeline, whose depth is not given, so beats may still
  // leave for this many cycles after rst_n falls, and none after
  localparam int RESET_REACH = 12;

  // the stretcher holds the core in reset at least 16 cycles after the
  // synchronized reset releases
  localparam int RESET_STRETCH = 16;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum int {
    WORD_CLEAN,
    WORD_CORRECTED,
    WORD_DROPPED
  } word_status_t;

  typedef struct packed {
    logic        first;
    logic        last;
    logic [1:0]  valid;
    logic [87:0] data;
    logic [31:0] accepted;
  } expected_beat_t;

  typedef expected_beat_t beat_queue_t[$];

  // list layout follows the identification register
  int lanes = LANES;

  // list memory image as written through the registers
  logic [63:0] list_image [SLICES][LIST_WORDS];
  bit          list_written [SLICES][LIST_WORDS];

  // words the decoder will have corrected or dropped
  int expected_corrected [SLICES];
  int expected_uncorrected [SLICES];

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  // random numbers
  function automatic void seed_random(int seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (longint'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) begin
      random_state = 1;
    end
    repeat (4) void'(random64());
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [31:0] random32();
    return random64() >> 16;
  endfunction

  function automatic logic [55:0] random_entries();
    return random64() >> 8;
  endfunction

  // record and address formats
  function automatic logic [63:0] make_record(int cluster, int pointer, int count, logic [31:0] value);
    return {cluster[5:0], 3'b000, pointer[10:0], count[11:0], value};
  endfunction

  function automatic int pointer_of_address(int address);
    return ((address / lanes) << 3) | (address % lanes);
  endfunction

  function automatic int address_of_pointer(int pointer);
    return (pointer >> 3) * lanes + (pointer & 7);
  endfunction

  function automatic int next_address(int address);
    return (address + 1) % (ROWS * lanes);
  endfunction

  function automatic int count_limit();
    return 2 * lanes * ROWS;
  endfunction

  function automatic logic [11:0] slice_address(int slice, int register);
    return SLICE_WINDOW | 12'(slice << 5) | 12'(register << 2);
  endfunction

  function automatic logic [31:0] expected_id();
    return {ID_MARK, 8'(SLICES), 4'h0, 4'(lanes)};
  endfunction

  // sec-ded code, (72,64) extended hamming shortened to 56 data bits
  function automatic int data_position(int index);
    int seen = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (seen == index) begin
          return position;
        end
        seen++;
      end
    end
    return 0;
  endfunction

  function automatic logic [6:0] hamming_checks(logic [55:0] data);
    logic [6:0] checks = '0;
    for (int j = 0; j < 56; j++) begin
      if (data[j]) begin
        checks ^= 7'(data_position(j));
      end
    end
    return checks;
  endfunction

  function automatic logic [7:0] encode_checks(logic [55:0] data);
    logic [6:0] checks = hamming_checks(data);
    return {^{data, checks}, checks};
  endfunction

  function automatic logic [63:0] encode_word(logic [55:0] data);
    return {encode_checks(data), data};
  endfunction

  function automatic word_status_t decode_word(logic [63:0] word, output logic [55:0] data);
    logic [6:0] syndrome = hamming_checks(word[55:0]) ^ word[62:56];
    logic parity = ^word;
    data = word[55:0];
    if (!parity) begin
      return (syndrome == 0) ? WORD_CLEAN : WORD_DROPPED;
    end
    if ((syndrome & (syndrome - 1)) == 0) begin
      return WORD_CORRECTED;
    end
    for (int j = 0; j < 56; j++) begin
      if (data_position(j) == int'(syndrome)) begin
        data[j] = !data[j];
        return WORD_CORRECTED;
      end
    end
    return WORD_DROPPED;
  endfunction

  // list writes through the registers
  function automatic void store_word(int slice, int pointer, logic [1:0] op, logic [63:0] word);
    int address;
    if ((pointer & 7) >= lanes) begin
      return;
    end
    address = address_of_pointer(pointer);
    list_image[slice][address] = (op == OP_WRITE) ? encode_word(word[55:0]) : word;
    list_written[slice][address] = 1;
  endfunction

  // expected beats of one accepted record
  function automatic void expand_record(logic [63:0] record, int accepted, output beat_queue_t beats, output bit unwritten);
    int slice = record[63:61];
    int count = record[43:32];
    int address = address_of_pointer(record[54:44]);
    int words = (count + 1) / 2;
    logic [55:0] data;
    expected_beat_t beat;
    beats = {};
    unwritten = 0;
    for (int w = 0; w < words; w++) begin
      if (!list_written[slice][address]) begin
        unwritten = 1;
      end
      case (decode_word(list_image[slice][address], data))
        WORD_CORRECTED: expected_corrected[slice]++;
        WORD_DROPPED: expected_uncorrected[slice]++;
        default: ;
      endcase
      if (decode_word(list_image[slice][address], data) != WORD_DROPPED) begin
        beat = '0;
        beat.valid = (2 * w + 1 < count) ? 2'b11 : 2'b01;
        beat.data = {data[55:28], data[27:0], record[31:0]};
        beat.accepted = accepted;
        beats.push_back(beat);
      end
      address = next_address(address);
    end
    if (beats.size() > 0) begin
      beats[0].first = 1;
      beats[beats.size() - 1].last = 1;
    end
  endfunction

  // bank arbiters, as bound into the design
  int grant_arbiters = 0;
  int grant_errors = 0;
  longint grant_checks = 0;
  longint grant_contended = 0;
  longint grant_losses [3] = '{0, 0, 0};

  // a register operation takes the bank, and the lanes follow in round-robin
  // order from the lane after the one granted last
  function automatic logic [LANES-1:0] expected_bank_grant(logic [LANES-1:0] requests, logic register_request,
                                                           int next_lane);
    int lane;
    if (register_request) begin
      return '0;
    end
    for (int i = 0; i < LANES; i++) begin
      lane = (next_lane + i) % LANES;
      if (requests[lane]) begin
        return LANES'(1) << lane;
      end
    end
    return '0;
  endfunction

  function automatic void clear_expected_counts();
    for (int s = 0; s < SLICES; s++) begin
      expected_corrected[s] = 0;
      expected_uncorrected[s] = 0;
    end
  endfunction

endpackage
