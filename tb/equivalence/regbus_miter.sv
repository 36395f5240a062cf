// the register bus between the register file and the slices, first of two proofs: the design's register
// file against its mutated copy, each with the AXI4-Lite side in front of it, as the top connects them
// (*Mooneye-NX interface*, section Register bus). The second proof (regbus_slice_miter.sv) shows that a
// slice's register unit reads the payload (reg_write, reg_address, reg_write_data) only in the first cycle
// of its reg_valid, so that two units on equal reg_valid, whose payloads are equal in each such cycle, give
// equal outputs in every cycle.
//
// Asserted here, in every step: the outputs of the AXI4-Lite side (the ports) and the register file's
// outputs to it; reg_valid; and, for each slice, the payload in each cycle in which that slice's reg_valid
// is high and the slice unit's own registered copy of it (bus_valid, modelled by `seen` below with the same
// reset) is low. The payload is not asserted in other cycles, since some mutants change it where no slice
// reads it.
//
// Slices: the register unit of slice 3 is kept, fed by the design's side, and its reg_ready and
// reg_read_data go to both register files as slice 3's answer; the answers of the other seven slices are
// free inputs that both sides share. Take the first cycle in which the asserted outputs here, or the
// outputs of any slice unit, differ between the two sides of the whole top. Up to the cycle before, reg_valid
// is equal and the payload is equal in every cycle that starts a reg_valid, so by the second proof every
// slice unit's outputs are equal on both sides up to that cycle and in it, since they are registers: the
// shared free inputs and the one unit of slice 3 can take them. The asserted outputs here are registers
// too, so they depend only on the earlier cycles, and the proof holds them in that cycle; so no such first
// cycle exists. Slice 3 is kept as a unit since one mutant changes how its answer enters the read data, and
// a free answer could carry any read data at any time.
//
// Cut of slice 3: only its register unit is kept. Its other inputs (raw_valid and raw_word from the list
// banks, corrected and dropped from the list reads, credit_overflow from the credit counters) are free
// inputs: the unit is one copy, so they cover every behaviour of the logic they replace, which can only
// add failures. The producer ports, the allocator and the barrier are cut the same way: markers_taken,
// record_seen, barrier_waiting and (in revisions b0 and b1) step_skipped are shared free inputs, since they
// depend on this cut only through the slices' list outputs, equal on both sides by the second proof.
//
// Reset: rst_n, aresetn and test_mode are free, and the reset control makes the core, slice and AXI4-Lite
// resets as in the top; each slice registers its reset once more at the pin, so its register unit leaves
// reset in the same cycle as the register file. Every flop starts at 0, as in the armed miter.
// No assumption is made.
module regbus_miter (
  input            rst_n,
  input            aresetn,
  input            test_mode,
  input            awvalid,
  input  [11:0]    awaddr,
  input            wvalid,
  input  [31:0]    wdata,
  input  [3:0]     wstrb,
  input            bready,
  input            arvalid,
  input  [11:0]    araddr,
  input            rready,
  input  [7:0]     markers_taken,
  input            record_seen,
  input            barrier_waiting,
  input            step_skipped,
  input  [7:0]     free_ready,
  input  [255:0]   free_read_data,
  input  [4:0]     raw_valid,
  input  [319:0]   raw_word,
  input  [4:0]     corrected,
  input  [4:0]     dropped,
  input  [7:0]     credit_overflow
);

  // one solver step is half a clk period, and aclk is clk divided by two with rising edges aligned
  reg clk = 1'b0;
  reg aclk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    if (!clk) begin
      aclk <= !aclk;
    end
  end

  wire core_reset_n;
  wire slice_reset_n;
  wire axi_reset_n;
  reg  pin_reset_n;

  nx_reset_control u_reset (
    .clk(clk), .aclk(aclk), .rst_n(rst_n), .aresetn(aresetn), .test_mode(test_mode),
    .core_reset_n(core_reset_n), .slice_reset_n(slice_reset_n), .axi_reset_n(axi_reset_n)
  );

  // the slice's reset register at the pin, the same flop in every slice
  always @(posedge clk) begin
    pin_reset_n <= slice_reset_n;
  end

  // design
  wire        awready_0, wready_0, bvalid_0, arready_0, rvalid_0;
  wire [1:0]  bresp_0, rresp_0;
  wire [31:0] rdata_0;
  wire        request_0, request_write_0, acknowledge_0, core_busy_0;
  wire [9:0]  request_address_0;
  wire [31:0] request_write_data_0, response_data_0;
  wire [7:0]  reg_valid_0;
  wire        reg_write_0;
  wire [2:0]  reg_address_0;
  wire [31:0] reg_write_data_0;
  wire [7:0]  reg_ready_0;
  wire [255:0] reg_read_data_0;

  nx_axil_slave u_axil_0 (
    .aclk(aclk), .reset_n(axi_reset_n),
    .s_axil_awvalid(awvalid), .s_axil_awready(awready_0), .s_axil_awaddr(awaddr),
    .s_axil_wvalid(wvalid), .s_axil_wready(wready_0), .s_axil_wdata(wdata), .s_axil_wstrb(wstrb),
    .s_axil_bvalid(bvalid_0), .s_axil_bready(bready), .s_axil_bresp(bresp_0),
    .s_axil_arvalid(arvalid), .s_axil_arready(arready_0), .s_axil_araddr(araddr),
    .s_axil_rvalid(rvalid_0), .s_axil_rready(rready), .s_axil_rdata(rdata_0), .s_axil_rresp(rresp_0),
    .request(request_0), .request_write(request_write_0), .request_address(request_address_0),
    .request_write_data(request_write_data_0), .acknowledge(acknowledge_0), .response_data(response_data_0),
    .core_busy(core_busy_0), .core_in_reset(~core_reset_n)
  );

  nx_register_file u_registers_0 (
    .clk(clk), .rst_n(core_reset_n), .request(request_0), .request_write(request_write_0),
    .request_address(request_address_0), .request_write_data(request_write_data_0), .acknowledge(acknowledge_0),
    .response_data(response_data_0), .core_busy(core_busy_0), .markers_taken(markers_taken),
    .record_seen(record_seen), .barrier_waiting(barrier_waiting), .reg_valid(reg_valid_0),
    .reg_write(reg_write_0), .reg_address(reg_address_0), .reg_write_data(reg_write_data_0),
    .reg_ready(reg_ready_0), .reg_read_data(reg_read_data_0)
  );

  // mutant
  wire        awready_1, wready_1, bvalid_1, arready_1, rvalid_1;
  wire [1:0]  bresp_1, rresp_1;
  wire [31:0] rdata_1;
  wire        request_1, request_write_1, acknowledge_1, core_busy_1;
  wire [9:0]  request_address_1;
  wire [31:0] request_write_data_1, response_data_1;
  wire [7:0]  reg_valid_1;
  wire        reg_write_1;
  wire [2:0]  reg_address_1;
  wire [31:0] reg_write_data_1;
  wire [7:0]  reg_ready_1;
  wire [255:0] reg_read_data_1;

  nx_axil_slave u_axil_1 (
    .aclk(aclk), .reset_n(axi_reset_n),
    .s_axil_awvalid(awvalid), .s_axil_awready(awready_1), .s_axil_awaddr(awaddr),
    .s_axil_wvalid(wvalid), .s_axil_wready(wready_1), .s_axil_wdata(wdata), .s_axil_wstrb(wstrb),
    .s_axil_bvalid(bvalid_1), .s_axil_bready(bready), .s_axil_bresp(bresp_1),
    .s_axil_arvalid(arvalid), .s_axil_arready(arready_1), .s_axil_araddr(araddr),
    .s_axil_rvalid(rvalid_1), .s_axil_rready(rready), .s_axil_rdata(rdata_1), .s_axil_rresp(rresp_1),
    .request(request_1), .request_write(request_write_1), .request_address(request_address_1),
    .request_write_data(request_write_data_1), .acknowledge(acknowledge_1), .response_data(response_data_1),
    .core_busy(core_busy_1), .core_in_reset(~core_reset_n)
  );

  nx_register_file_mutant u_registers_1 (
    .clk(clk), .rst_n(core_reset_n), .request(request_1), .request_write(request_write_1),
    .request_address(request_address_1), .request_write_data(request_write_data_1), .acknowledge(acknowledge_1),
    .response_data(response_data_1), .core_busy(core_busy_1), .markers_taken(markers_taken),
    .record_seen(record_seen), .barrier_waiting(barrier_waiting), .reg_valid(reg_valid_1),
    .reg_write(reg_write_1), .reg_address(reg_address_1), .reg_write_data(reg_write_data_1),
    .reg_ready(reg_ready_1), .reg_read_data(reg_read_data_1)
  );

  // slice 3's register unit on the design's payload, its answer given to both sides
  wire         unit_ready;
  wire [31:0]  unit_read_data;
  wire [4:0]   list_request;
  wire         list_write;
  wire [7:0]   list_row;
  wire [63:0]  list_word;

  nx_slice_registers u_unit (
    .clk(clk), .rst_n(pin_reset_n), .reg_valid(reg_valid_0[3]), .reg_write(reg_write_0),
    .reg_address(reg_address_0), .reg_write_data(reg_write_data_0), .reg_ready(unit_ready),
    .reg_read_data(unit_read_data), .list_request(list_request), .list_write(list_write),
    .list_row(list_row), .list_word(list_word), .raw_valid(raw_valid), .raw_word(raw_word),
    .corrected(corrected), .dropped(dropped), .credit_overflow(credit_overflow)
  );

  assign reg_ready_0 = {free_ready[7:4], unit_ready, free_ready[2:0]};
  assign reg_ready_1 = reg_ready_0;
  assign reg_read_data_0 = {free_read_data[255:128], unit_read_data, free_read_data[95:0]};
  assign reg_read_data_1 = reg_read_data_0;

  // each slice unit's registered copy of reg_valid (bus_valid), under the unit's reset
  reg [7:0] seen;

  always @(posedge clk) begin
    seen <= pin_reset_n ? reg_valid_0 : 8'd0;
  end

  // the ports and the register file's outputs to the AXI4-Lite side in every step, reg_valid in every
  // step, and the payload in each cycle in which a slice unit may read it
  wire [7:0] starting = reg_valid_0 & ~seen;

  always @($global_clock) begin
    assert ({awready_0, wready_0, bvalid_0, bresp_0, arready_0, rvalid_0, rresp_0, rdata_0,
             acknowledge_0, core_busy_0, response_data_0}
            == {awready_1, wready_1, bvalid_1, bresp_1, arready_1, rvalid_1, rresp_1, rdata_1,
                acknowledge_1, core_busy_1, response_data_1});
    assert (reg_valid_0 == reg_valid_1);
    if (starting != 8'd0) begin
      assert ({reg_write_0, reg_address_0, reg_write_data_0} == {reg_write_1, reg_address_1, reg_write_data_1});
    end
  end

endmodule
