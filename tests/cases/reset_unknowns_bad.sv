module nx_slice_unreset
  import nx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rec_valid,
  input  logic [RECORD_WIDTH-1:0]       rec_data,
  output logic                          rec_credit,
  output logic                          bar_done,
  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [2:0]                    reg_address,
  input  logic [31:0]                   reg_write_data,
  output logic                          reg_ready,
  output logic [31:0]                   reg_read_data,
  output logic [2*PORTS-1:0]            clu_valid,
  output logic [PORTS*BEAT_WIDTH-1:0]   clu_data,
  input  logic [PORTS-1:0]              clu_credit,
  input  logic [63:0]                   trace_in,
  output logic [63:0]                   trace_out,
  input  logic                          scan_en,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out
);

  logic slice_bar_done;
  logic marker_seen;

  nx_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit),
    .bar_done(slice_bar_done),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready),
    .reg_read_data(reg_read_data),
    .clu_valid(clu_valid),
    .clu_data(clu_data),
    .clu_credit(clu_credit),
    .trace_in(trace_in),
    .trace_out(trace_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // no reset, and loaded only by a record, so it stays unknown while the link is idle
  always_ff @(posedge clk) begin
    if (rec_valid) begin
      marker_seen <= rec_data[43:32] == '0;
    end
  end

  assign bar_done = slice_bar_done | marker_seen;

endmodule
