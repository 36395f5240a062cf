module nx_exchange
  import nx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  aclk,
  input  logic                                  rst_n,
  input  logic                                  aresetn,
  input  logic [PRODUCERS-1:0]                  prod_valid,
  output logic [PRODUCERS-1:0]                  prod_ready,
  input  logic [PRODUCERS*RECORD_WIDTH-1:0]     prod_data,
  output logic                                  step_done,
  output logic                                  step_skipped,
  input  logic                                  s_axil_awvalid,
  output logic                                  s_axil_awready,
  input  logic [11:0]                           s_axil_awaddr,
  input  logic                                  s_axil_wvalid,
  output logic                                  s_axil_wready,
  input  logic [31:0]                           s_axil_wdata,
  input  logic [3:0]                            s_axil_wstrb,
  output logic                                  s_axil_bvalid,
  input  logic                                  s_axil_bready,
  output logic [1:0]                            s_axil_bresp,
  input  logic                                  s_axil_arvalid,
  output logic                                  s_axil_arready,
  input  logic [11:0]                           s_axil_araddr,
  output logic                                  s_axil_rvalid,
  input  logic                                  s_axil_rready,
  output logic [31:0]                           s_axil_rdata,
  output logic [1:0]                            s_axil_rresp,
  output logic [SLICES*PORTS*2-1:0]             clu_valid,
  output logic [SLICES*PORTS*BEAT_WIDTH-1:0]    clu_data,
  input  logic [SLICES*PORTS-1:0]               clu_credit,
  input  logic [SLICES*64-1:0]                  trace_in,
  output logic [SLICES*64-1:0]                  trace_out,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [2*SLICES+3:0]                   scan_in,
  output logic [2*SLICES+3:0]                   scan_out
);

  logic                                    core_reset_n;
  logic                                    axi_reset_n;
  logic                                    slice_reset_n;

  logic [PRODUCERS-1:0][SLICES-1:0]        head_request;
  logic [PRODUCERS-1:0]                    head_marker;
  logic [PRODUCERS-1:0][RECORD_WIDTH-1:0]  head_data;
  logic [PRODUCERS-1:0]                    granted;
  logic [PRODUCERS-1:0]                    markers_taken;
  logic [PRODUCERS-1:0]                    record_accepted;
  logic [SLICES-1:0][PRODUCERS-1:0]        grant;
  logic [SLICES-1:0]                       send;
  logic [SLICES-1:0]                       marker_request;
  logic [SLICES-1:0]                       marker_sent;
  logic                                    record_seen;
  logic                                    barrier_waiting;

  logic [SLICES-1:0]                       rec_valid;
  logic [SLICES-1:0][RECORD_WIDTH-1:0]     rec_data;
  logic [SLICES-1:0]                       rec_credit;
  logic [SLICES-1:0]                       bar_done;

  logic                                    request;
  logic                                    request_write;
  logic [9:0]                              request_address;
  logic [31:0]                             request_write_data;
  logic                                    acknowledge;
  logic [31:0]                             response_data;
  logic                                    core_busy;

  logic [SLICES-1:0]                       reg_valid;
  logic                                    reg_write;
  logic [2:0]                              reg_address;
  logic [31:0]                             reg_write_data;
  logic [SLICES-1:0]                       reg_ready;
  logic [SLICES-1:0][31:0]                 reg_read_data;

  // resets
  nx_reset_control u_reset (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .slice_reset_n(slice_reset_n),
    .axi_reset_n(axi_reset_n)
  );

  // producer ports
  for (genvar p = 0; p < PRODUCERS; p++) begin : g_port
    nx_producer_port u_port (
      .clk(clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .prod_valid(prod_valid[p]),
      .prod_data(prod_data[p*RECORD_WIDTH +: RECORD_WIDTH]),
      .prod_ready(prod_ready[p]),
      .step_done(step_done),
      .granted(granted[p]),
      .head_request(head_request[p]),
      .head_marker(head_marker[p]),
      .head_data(head_data[p]),
      .marker_taken(markers_taken[p]),
      .record_accepted(record_accepted[p])
    );
  end

  // allocation and links
  nx_allocator u_allocator (
    .clk(clk),
    .rst_n(core_reset_n),
    .head_request(head_request),
    .marker_request(marker_request),
    .rec_credit(rec_credit),
    .grant(grant),
    .granted(granted),
    .send(send),
    .marker_sent(marker_sent)
  );

  nx_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .head_data(head_data),
    .grant(grant),
    .send(send),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  // step barrier
  nx_barrier u_barrier (
    .clk(clk),
    .rst_n(core_reset_n),
    .marker_consumed(head_marker),
    .record_accepted(record_accepted),
    .marker_sent(marker_sent),
    .bar_done(bar_done),
    .marker_request(marker_request),
    .record_seen(record_seen),
    .waiting(barrier_waiting),
    .step_done(step_done),
    .step_skipped(step_skipped)
  );

  // registers
  nx_axil_slave u_axil (
    .aclk(aclk),
    .reset_n(axi_reset_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .core_busy(core_busy),
    .core_in_reset(~core_reset_n)
  );

  nx_register_file u_registers (
    .clk(clk),
    .rst_n(core_reset_n),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_write_data(request_write_data),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .core_busy(core_busy),
    .markers_taken(markers_taken),
    .record_accepted(record_accepted),
    .record_seen(record_seen),
    .step_done(step_done),
    .barrier_waiting(barrier_waiting),
    .step_skipped(step_skipped),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready),
    .reg_read_data(reg_read_data)
  );

  // slices
  nx_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .rec_valid(rec_valid[0]),
    .rec_data(rec_data[0]),
    .rec_credit(rec_credit[0]),
    .bar_done(bar_done[0]),
    .reg_valid(reg_valid[0]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready[0]),
    .reg_read_data(reg_read_data[0]),
    .clu_valid(clu_valid[0*PORTS*2 +: PORTS*2]),
    .clu_data(clu_data[0*PORTS*BEAT_WIDTH +: PORTS*BEAT_WIDTH]),
    .clu_credit(clu_credit[0*PORTS +: PORTS]),
    .trace_in(trace_in[0*64 +: 64]),
    .trace_out(trace_out[0*64 +: 64]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*0 +: 2]),
    .scan_out(scan_out[2*0 +: 2])
  );

  nx_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .rec_valid(rec_valid[1]),
    .rec_data(rec_data[1]),
    .rec_credit(rec_credit[1]),
    .bar_done(bar_done[1]),
    .reg_valid(reg_valid[1]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready[1]),
    .reg_read_data(reg_read_data[1]),
    .clu_valid(clu_valid[1*PORTS*2 +: PORTS*2]),
    .clu_data(clu_data[1*PORTS*BEAT_WIDTH +: PORTS*BEAT_WIDTH]),
    .clu_credit(clu_credit[1*PORTS +: PORTS]),
    .trace_in(trace_in[1*64 +: 64]),
    .trace_out(trace_out[1*64 +: 64]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*1 +: 2]),
    .scan_out(scan_out[2*1 +: 2])
  );

  nx_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .rec_valid(rec_valid[2]),
    .rec_data(rec_data[2]),
    .rec_credit(rec_credit[2]),
    .bar_done(bar_done[2]),
    .reg_valid(reg_valid[2]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready[2]),
    .reg_read_data(reg_read_data[2]),
    .clu_valid(clu_valid[2*PORTS*2 +: PORTS*2]),
    .clu_data(clu_data[2*PORTS*BEAT_WIDTH +: PORTS*BEAT_WIDTH]),
    .clu_credit(clu_credit[2*PORTS +: PORTS]),
    .trace_in(trace_in[2*64 +: 64]),
    .trace_out(trace_out[2*64 +: 64]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*2 +: 2]),
    .scan_out(scan_out[2*2 +: 2])
  );

  nx_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .rec_valid(rec_valid[3]),
    .rec_data(rec_data[3]),
    .rec_credit(rec_credit[3]),
    .bar_done(bar_done[3]),
    .reg_valid(reg_valid[3]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready[3]),
    .reg_read_data(reg_read_data[3]),
    .clu_valid(clu_valid[3*PORTS*2 +: PORTS*2]),
    .clu_data(clu_data[3*PORTS*BEAT_WIDTH +: PORTS*BEAT_WIDTH]),
    .clu_credit(clu_credit[3*PORTS +: PORTS]),
    .trace_in(trace_in[3*64 +: 64]),
    .trace_out(trace_out[3*64 +: 64]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*3 +: 2]),
    .scan_out(scan_out[2*3 +: 2])
  );

  nx_slice u_slice4 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .rec_valid(rec_valid[4]),
    .rec_data(rec_data[4]),
    .rec_credit(rec_credit[4]),
    .bar_done(bar_done[4]),
    .reg_valid(reg_valid[4]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready[4]),
    .reg_read_data(reg_read_data[4]),
    .clu_valid(clu_valid[4*PORTS*2 +: PORTS*2]),
    .clu_data(clu_data[4*PORTS*BEAT_WIDTH +: PORTS*BEAT_WIDTH]),
    .clu_credit(clu_credit[4*PORTS +: PORTS]),
    .trace_in(trace_in[4*64 +: 64]),
    .trace_out(trace_out[4*64 +: 64]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*4 +: 2]),
    .scan_out(scan_out[2*4 +: 2])
  );

  nx_slice u_slice5 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .rec_valid(rec_valid[5]),
    .rec_data(rec_data[5]),
    .rec_credit(rec_credit[5]),
    .bar_done(bar_done[5]),
    .reg_valid(reg_valid[5]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready[5]),
    .reg_read_data(reg_read_data[5]),
    .clu_valid(clu_valid[5*PORTS*2 +: PORTS*2]),
    .clu_data(clu_data[5*PORTS*BEAT_WIDTH +: PORTS*BEAT_WIDTH]),
    .clu_credit(clu_credit[5*PORTS +: PORTS]),
    .trace_in(trace_in[5*64 +: 64]),
    .trace_out(trace_out[5*64 +: 64]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*5 +: 2]),
    .scan_out(scan_out[2*5 +: 2])
  );

  nx_slice u_slice6 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .rec_valid(rec_valid[6]),
    .rec_data(rec_data[6]),
    .rec_credit(rec_credit[6]),
    .bar_done(bar_done[6]),
    .reg_valid(reg_valid[6]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready[6]),
    .reg_read_data(reg_read_data[6]),
    .clu_valid(clu_valid[6*PORTS*2 +: PORTS*2]),
    .clu_data(clu_data[6*PORTS*BEAT_WIDTH +: PORTS*BEAT_WIDTH]),
    .clu_credit(clu_credit[6*PORTS +: PORTS]),
    .trace_in(trace_in[6*64 +: 64]),
    .trace_out(trace_out[6*64 +: 64]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*6 +: 2]),
    .scan_out(scan_out[2*6 +: 2])
  );

  nx_slice u_slice7 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .rec_valid(rec_valid[7]),
    .rec_data(rec_data[7]),
    .rec_credit(rec_credit[7]),
    .bar_done(bar_done[7]),
    .reg_valid(reg_valid[7]),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready[7]),
    .reg_read_data(reg_read_data[7]),
    .clu_valid(clu_valid[7*PORTS*2 +: PORTS*2]),
    .clu_data(clu_data[7*PORTS*BEAT_WIDTH +: PORTS*BEAT_WIDTH]),
    .clu_credit(clu_credit[7*PORTS +: PORTS]),
    .trace_in(trace_in[7*64 +: 64]),
    .trace_out(trace_out[7*64 +: 64]),
    .scan_en(scan_en),
    .scan_in(scan_in[2*7 +: 2]),
    .scan_out(scan_out[2*7 +: 2])
  );

  // top chains are stitched after placement
  assign scan_out[2*SLICES+3:2*SLICES] = '0;

endmodule
