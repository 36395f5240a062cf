module c0_list_read_miter (
  input          rst_n,
  input          clock_enable,
  input  [4:0]   demand,
  input  [4:0]   grant,
  input  [39:0]  lane_row,
  input  [39:0]  lane_port,
  input  [159:0] lane_value,
  input  [4:0]   lane_single,
  input          register_request,
  input          register_write,
  input  [7:0]   register_row,
  input  [63:0]  register_word
);

  // one solver step is half a clk period
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // the bank arbiter grants a lane only the bank that it asks for, and no lane in a cycle in which the
  // registers hold the bank; the slice's clock enable is high with every access, since a granted lane
  // walks on the bank and a register access holds its list request; scan_en is held low, as in function
  // mode
  always @($global_clock) begin
    assume ((grant & ~demand) == 5'd0);
    assume (!(register_request && grant != 5'd0));
    assume (clock_enable || !(register_request || grant != 5'd0));
  end

  wire         valid_design, register_design, parity_design, single_design, busy_design;
  wire [63:0]  word_design;
  wire [6:0]   syndrome_design;
  wire [7:0]   port_design;
  wire [31:0]  value_design;

  nx_list_read_design u_read_design (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clock_enable(clock_enable), .demand(demand), .grant(grant),
    .lane_row(lane_row), .lane_port(lane_port), .lane_value(lane_value), .lane_single(lane_single),
    .register_request(register_request), .register_write(register_write), .register_row(register_row),
    .register_word(register_word), .read_valid(valid_design), .read_register(register_design),
    .read_word(word_design), .read_syndrome(syndrome_design), .read_parity(parity_design),
    .read_port(port_design), .read_value(value_design), .read_single(single_design), .busy(busy_design)
  );

  wire         beat_valid_design, beat_pair_design, corrected_design, dropped_design;
  wire [7:0]   beat_port_design;
  wire [87:0]  beat_data_design;

  nx_list_check u_check_design (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .read_valid(valid_design), .read_entries(word_design[55:0]),
    .read_syndrome(syndrome_design), .read_parity(parity_design), .read_port(port_design),
    .read_value(value_design), .read_single(single_design), .beat_valid(beat_valid_design),
    .beat_pair(beat_pair_design), .beat_port(beat_port_design), .beat_data(beat_data_design),
    .corrected(corrected_design), .dropped(dropped_design)
  );

  wire         valid_mutant, register_mutant, parity_mutant, single_mutant, busy_mutant;
  wire [63:0]  word_mutant;
  wire [6:0]   syndrome_mutant;
  wire [7:0]   port_mutant;
  wire [31:0]  value_mutant;

  nx_list_read_mutant u_read_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .clock_enable(clock_enable), .demand(demand), .grant(grant),
    .lane_row(lane_row), .lane_port(lane_port), .lane_value(lane_value), .lane_single(lane_single),
    .register_request(register_request), .register_write(register_write), .register_row(register_row),
    .register_word(register_word), .read_valid(valid_mutant), .read_register(register_mutant),
    .read_word(word_mutant), .read_syndrome(syndrome_mutant), .read_parity(parity_mutant),
    .read_port(port_mutant), .read_value(value_mutant), .read_single(single_mutant), .busy(busy_mutant)
  );

  wire         beat_valid_mutant, beat_pair_mutant, corrected_mutant, dropped_mutant;
  wire [7:0]   beat_port_mutant;
  wire [87:0]  beat_data_mutant;

  nx_list_check u_check_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .read_valid(valid_mutant), .read_entries(word_mutant[55:0]),
    .read_syndrome(syndrome_mutant), .read_parity(parity_mutant), .read_port(port_mutant),
    .read_value(value_mutant), .read_single(single_mutant), .beat_valid(beat_valid_mutant),
    .beat_pair(beat_pair_mutant), .beat_port(beat_port_mutant), .beat_data(beat_data_mutant),
    .corrected(corrected_mutant), .dropped(dropped_mutant)
  );

  // what the slice uses: the checked beat and its counts, and the raw word only with its valid
  wire [63:0] raw_design = register_design ? word_design : 64'd0;
  wire [63:0] raw_mutant = register_mutant ? word_mutant : 64'd0;

  always @($global_clock) begin
    assert ({beat_valid_design, beat_pair_design, beat_port_design, beat_data_design, corrected_design,
             dropped_design, register_design, raw_design, busy_design}
            == {beat_valid_mutant, beat_pair_mutant, beat_port_mutant, beat_data_mutant, corrected_mutant,
                dropped_mutant, register_mutant, raw_mutant, busy_mutant});
  end

endmodule
