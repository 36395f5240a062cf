module fill_miter #(
  parameter LANES = 5
) (
  input                 rst_n,
  input                 aresetn,
  input                 test_mode,
  input                 scan_en,
  input                 rec_valid,
  input  [63:0]         rec_data,
  input  [LANES*8-1:0]  lane_held,
  input  [LANES-1:0]    lane_next_free,
  input  [LANES-1:0]    lane_idle,
  input                 lanes_busy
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

  // core reset as the top makes it, then the slice's pin register
  wire core_reset_n;
  wire slice_reset_n;
  wire axi_reset_n;
  reg  reset_n;

  nx_reset_control u_reset (
    .clk(clk), .aclk(aclk), .rst_n(rst_n), .aresetn(aresetn), .test_mode(test_mode),
    .core_reset_n(core_reset_n), .slice_reset_n(slice_reset_n), .axi_reset_n(axi_reset_n)
  );

  always @(posedge clk) begin
    reset_n <= slice_reset_n;
  end

  // one record input serves both copies, since its pop can differ only after their outputs have
  wire        head_valid;
  wire [63:0] head_record;
  wire        rec_credit;
  wire        head_marker;
  wire        accept_design;
  wire        accept_mutant;
  wire        marker_pop_design;
  wire        marker_pop_mutant;

  nx_record_input u_record_input (
    .clk(clk), .rst_n(reset_n), .scan_en(scan_en), .rec_valid(rec_valid), .rec_data(rec_data),
    .rec_credit(rec_credit), .head_valid(head_valid), .head_record(head_record),
    .pop(accept_design | marker_pop_design)
  );

  assign head_marker = head_record[43:32] == 12'd0;

  // design: buckets, dispatcher and drain monitor
  wire [63:0]      record_design;
  wire [7:0]       ready_design;
  wire [321:0]     probe_design;
  wire [7:0]       select_design;
  wire [LANES-1:0] load_design;
  wire             dispatch_busy_design;
  wire             bar_done_design;

  nx_bucket_sorter_design u_sorter_design (
    .probe(probe_design), .clk(clk), .rst_n(reset_n), .write_valid(head_valid & !head_marker),
    .write_record(head_record), .write_accept(accept_design), .read_select(select_design),
    .read_record(record_design), .bucket_ready(ready_design)
  );

  nx_dispatcher u_dispatcher_design (
    .clk(clk), .rst_n(reset_n), .bucket_ready(ready_design), .lane_held(lane_held),
    .lane_next_free(lane_next_free), .lane_idle(lane_idle), .read_select(select_design),
    .lane_load(load_design), .busy(dispatch_busy_design)
  );

  nx_drain_monitor u_drain_design (
    .clk(clk), .rst_n(reset_n), .marker_waiting(head_valid & head_marker),
    .busy((ready_design != 8'd0) | dispatch_busy_design | lanes_busy), .marker_pop(marker_pop_design),
    .bar_done(bar_done_design)
  );

  // mutant
  wire [63:0]      record_mutant;
  wire [7:0]       ready_mutant;
  wire [321:0]     probe_mutant;
  wire [7:0]       select_mutant;
  wire [LANES-1:0] load_mutant;
  wire             dispatch_busy_mutant;
  wire             bar_done_mutant;

  nx_bucket_sorter_mutant u_sorter_mutant (
    .probe(probe_mutant), .clk(clk), .rst_n(reset_n), .write_valid(head_valid & !head_marker),
    .write_record(head_record), .write_accept(accept_mutant), .read_select(select_mutant),
    .read_record(record_mutant), .bucket_ready(ready_mutant)
  );

  nx_dispatcher u_dispatcher_mutant (
    .clk(clk), .rst_n(reset_n), .bucket_ready(ready_mutant), .lane_held(lane_held),
    .lane_next_free(lane_next_free), .lane_idle(lane_idle), .read_select(select_mutant),
    .lane_load(load_mutant), .busy(dispatch_busy_mutant)
  );

  nx_drain_monitor u_drain_mutant (
    .clk(clk), .rst_n(reset_n), .marker_waiting(head_valid & head_marker),
    .busy((ready_mutant != 8'd0) | dispatch_busy_mutant | lanes_busy), .marker_pop(marker_pop_mutant),
    .bar_done(bar_done_mutant)
  );

  // what leaves the cut: bank writes, pops, lane loads with the word each lane takes, and bar_done
  wire [319:0] writes_design = probe_design[319:0];
  wire [319:0] writes_mutant = probe_mutant[319:0];
  wire [65:0]  taken_design = load_design != 0 ? {probe_design[321:320], record_design} : 66'd0;
  wire [65:0]  taken_mutant = load_mutant != 0 ? {probe_mutant[321:320], record_mutant} : 66'd0;

  always @($global_clock) begin
    assert ({writes_design, accept_design, marker_pop_design, load_design, taken_design, bar_done_design}
            == {writes_mutant, accept_mutant, marker_pop_mutant, load_mutant, taken_mutant, bar_done_mutant});
  end

endmodule
