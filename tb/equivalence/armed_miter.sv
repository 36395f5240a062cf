module armed_miter (
  input         rst_n,
  input         aresetn,
  input         test_mode,
  input         awvalid,
  input  [11:0] awaddr,
  input         wvalid,
  input  [31:0] wdata,
  input  [3:0]  wstrb,
  input         bready,
  input         arvalid,
  input  [11:0] araddr,
  input         rready,
  input  [7:0]  markers_taken,
  input         record_seen,
  input         barrier_waiting,
  input         step_skipped,
  input  [7:0]  reg_ready,
  input  [255:0] reg_read_data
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

  nx_reset_control u_reset (
    .clk(clk), .aclk(aclk), .rst_n(rst_n), .aresetn(aresetn), .test_mode(test_mode),
    .core_reset_n(core_reset_n), .slice_reset_n(slice_reset_n), .axi_reset_n(axi_reset_n)
  );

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
    .reg_ready(reg_ready), .reg_read_data(reg_read_data)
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
    .reg_ready(reg_ready), .reg_read_data(reg_read_data)
  );

  // every output of the cut, in every step
  always @($global_clock) begin
    assert ({awready_0, wready_0, bvalid_0, bresp_0, arready_0, rvalid_0, rresp_0, rdata_0,
             reg_valid_0, reg_write_0, reg_address_0, reg_write_data_0}
            == {awready_1, wready_1, bvalid_1, bresp_1, arready_1, rvalid_1, rresp_1, rdata_1,
                reg_valid_1, reg_write_1, reg_address_1, reg_write_data_1});
  end

endmodule
