// the register bus between the register file and the slices, second of two proofs (the first is
// regbus_miter.sv): two copies of a slice's register unit on one reg_valid and one reset, each with its
// own payload (reg_write, reg_address, reg_write_data), give equal outputs in every cycle whenever their
// payloads are equal in each cycle in which reg_valid is high and the unit's registered copy of it
// (bus_valid, modelled by `seen` with the same reset) is low, the first cycle of each access.
//
// Assumption, the only one: the payloads are equal in each such cycle. The first proof asserts exactly
// this of the design's and the mutant's register files, for each slice's reg_valid bit and the slice's
// reset at its pin, and asserts their reg_valid equal in every cycle. The use is not circular in time:
// every output of the unit is a register, so its outputs in a cycle depend on the payload only in earlier
// cycles, and the first proof's assertions in a cycle depend on the slices' answers only in that cycle,
// which are registers.
//
// Cut: the unit's other inputs (its reset, raw_valid and raw_word from the list banks, corrected and
// dropped from the list reads, credit_overflow from the credit counters) are free inputs that both copies
// share. Up to the first cycle in which the units' outputs differ, the logic behind them sees equal
// inputs (the asserted list outputs) and gives equal outputs, which the shared free input can take, and
// a free input can only add failures. The reset is free in every cycle, which covers the top's reset.
// One step is one clk cycle; every flop starts at 0, as in the armed miter.
module regbus_slice_miter (
  input          clk,
  input          reset_n,
  input          reg_valid,
  input          write_0,
  input  [2:0]   address_0,
  input  [31:0]  data_0,
  input          write_1,
  input  [2:0]   address_1,
  input  [31:0]  data_1,
  input  [4:0]   raw_valid,
  input  [319:0] raw_word,
  input  [4:0]   corrected,
  input  [4:0]   dropped,
  input  [7:0]   credit_overflow
);

  reg seen = 1'b0;

  always @(posedge clk) begin
    seen <= reset_n ? reg_valid : 1'b0;
  end

  wire         ready_0, ready_1;
  wire [31:0]  read_data_0, read_data_1;
  wire [4:0]   list_request_0, list_request_1;
  wire         list_write_0, list_write_1;
  wire [7:0]   list_row_0, list_row_1;
  wire [63:0]  list_word_0, list_word_1;

  nx_slice_registers u_unit_0 (
    .clk(clk), .rst_n(reset_n), .reg_valid(reg_valid), .reg_write(write_0), .reg_address(address_0),
    .reg_write_data(data_0), .reg_ready(ready_0), .reg_read_data(read_data_0), .list_request(list_request_0),
    .list_write(list_write_0), .list_row(list_row_0), .list_word(list_word_0), .raw_valid(raw_valid),
    .raw_word(raw_word), .corrected(corrected), .dropped(dropped), .credit_overflow(credit_overflow)
  );

  nx_slice_registers u_unit_1 (
    .clk(clk), .rst_n(reset_n), .reg_valid(reg_valid), .reg_write(write_1), .reg_address(address_1),
    .reg_write_data(data_1), .reg_ready(ready_1), .reg_read_data(read_data_1), .list_request(list_request_1),
    .list_write(list_write_1), .list_row(list_row_1), .list_word(list_word_1), .raw_valid(raw_valid),
    .raw_word(raw_word), .corrected(corrected), .dropped(dropped), .credit_overflow(credit_overflow)
  );

  always @(*) begin
    if (reg_valid && !seen) begin
      assume ({write_0, address_0, data_0} == {write_1, address_1, data_1});
    end
    assert ({ready_0, read_data_0, list_request_0, list_write_0, list_row_0, list_word_0}
            == {ready_1, read_data_1, list_request_1, list_write_1, list_row_1, list_word_1});
  end

endmodule
