// the whole slice as it stands, with the signals that the scatter proof watches taken by their
// hierarchical names; the slice's own outputs are left open, so that only the logic these signals
// depend on stays in the proof
module scatter_cut
  import nx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        rec_valid,
  input  logic [RECORD_WIDTH-1:0]     rec_data,
  input  logic                        reg_valid,
  input  logic                        reg_write,
  input  logic [2:0]                  reg_address,
  input  logic [31:0]                 reg_write_data,
  input  logic [PORTS-1:0]            clu_credit,
  input  logic [63:0]                 trace_in,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic                        checking,
  output logic [LANES-1:0]            beat_valid,
  output logic [LANES*PORTS-1:0]      beat_port,
  output logic                        kept,
  output logic [4:0]                  holds
);

  logic                        rec_credit;
  logic                        bar_done;
  logic                        reg_ready;
  logic [31:0]                 reg_read_data;
  logic [2*PORTS-1:0]          clu_valid;
  logic [PORTS*BEAT_WIDTH-1:0] clu_data;
  logic [63:0]                 trace_out;
  logic [1:0]                  scan_out;

  nx_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit),
    .bar_done(bar_done),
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

  assign beat_valid = u_slice.beat_valid;
  assign beat_port = u_slice.beat_port;

  // the state is free at power-up, so the checks start at the first clock edge that samples the pin
  // register's reset low; a later reset is one more input. selected is the cluster read from the
  // buckets in the cycle before, once checking
  logic             checking_seen = 1'b0;
  logic [PORTS-1:0] selected = '0;

  always_ff @(posedge clk) begin
    if (!u_slice.reset_n) begin
      checking_seen <= 1'b1;
    end
    selected <= checking_seen ? u_slice.read_select : '0;
  end

  assign checking = checking_seen;

  // the invariants that make the claim of scatter_miter.sv inductive, each one of the slice from the
  // first reset on (kept from power-up on); the proof asserts them together with the claim, so each
  // one is proved and none is an assumption
  logic [PORTS-1:0][6:0]  fill;
  logic [PORTS-1:0][5:0]  head;
  logic [PORTS-1:0][5:0]  tail;
  logic [3:0][6:0]        kept_row;
  logic [3:0][2:0]        kept_cluster;
  logic [3:0]             written;
  logic [3:0][2:0]        last_cluster;
  logic [LANES-1:0]       active;
  logic [LANES-1:0]       next_valid;
  logic [LANES-1:0][PORTS-1:0] current_port;
  logic [LANES-1:0][2:0]  next_port;
  logic [LANES-1:0][LANES-1:0] current_bank;
  logic [LANES-1:0]       tag_valid;
  logic [LANES-1:0][PORTS-1:0] tag_port;

  for (genvar c = 0; c < PORTS; c++) begin : g_cluster
    assign fill[c] = u_slice.u_bucket_sorter.fill[c];
    assign head[c] = u_slice.u_bucket_sorter.head[c];
    assign tail[c] = u_slice.u_bucket_sorter.tail[c];
  end

  for (genvar k = 0; k < 4; k++) begin : g_bucket_bank
    assign kept_row[k] = u_slice.u_bucket_sorter.g_bank[k].u_bank.kept_row;
    assign kept_cluster[k] = u_slice.u_bucket_sorter.g_bank[k].u_bank.kept_cluster;
    assign written[k] = u_slice.u_bucket_sorter.g_bank[k].u_bank.written;
    assign last_cluster[k] = u_slice.u_bucket_sorter.g_bank[k].u_bank.last_cluster;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign active[l] = u_slice.g_lane[l].u_lane.active;
    assign next_valid[l] = u_slice.g_lane[l].u_lane.next_valid;
    assign current_port[l] = u_slice.g_lane[l].u_lane.current_port;
    assign next_port[l] = u_slice.g_lane[l].u_lane.next_record[60:58];
    assign current_bank[l] = u_slice.g_lane[l].u_lane.current_bank;
  end

  for (genvar b = 0; b < LANES; b++) begin : g_list_bank
    assign tag_valid[b] = u_slice.g_bank[b].u_list_read.tag_valid;
    assign tag_port[b] = u_slice.g_bank[b].u_list_read.tag_port;
  end

  function automatic logic many(input logic [PORTS-1:0] word);
    return (word & (word - 1'b1)) != '0;
  endfunction

  function automatic logic many_lanes(input logic [LANES-1:0] word);
    return (word & (word - 1'b1)) != '0;
  endfunction

  logic [PORTS-1:0] gathered;
  logic             overlap;

  // from power-up on: a bucket bank that has been written was written last with a cluster of its own
  always_comb begin
    kept = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (written[k] && last_cluster[k][2:1] != 2'(k)) begin
        kept = 1'b0;
      end
    end
  end

  always_comb begin
    holds = '1;

    // buckets: each fill is the distance from head to tail and at most 64; the kept row of each bank
    // holds its cluster while it lies between head and tail, and a bank that holds a record has been
    // written
    for (int c = 0; c < PORTS; c++) begin
      if (fill[c] > 7'd64 || fill[c][5:0] != 6'(tail[c] - head[c])) begin
        holds[0] = 1'b0;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (7'(6'(kept_row[k][5:0] - head[2 * k + kept_row[k][6]])) < fill[2 * k + kept_row[k][6]]
          && kept_cluster[k] != {2'(k), kept_row[k][6]}) begin
        holds[0] = 1'b0;
      end
      if ((fill[2 * k] != '0 || fill[2 * k + 1] != '0) && !written[k]) begin
        holds[0] = 1'b0;
      end
    end

    // a bucket read returns a record of the cluster it was made for
    if (selected != '0 && (PORTS'(1) << record_port(u_slice.bucket_record)) != selected) begin
      holds[1] = 1'b0;
    end

    // dispatch: one cluster and one lane at a time; a lane is loaded only while its next-record
    // register is empty, with the cluster read in the cycle before; a lane walks one bank at a time
    if (many(u_slice.u_dispatcher.loading_cluster) || many_lanes(u_slice.lane_load)
        || ((u_slice.u_dispatcher.loading_cluster != '0) != (u_slice.lane_load != '0))
        || (u_slice.u_dispatcher.loading_cluster != '0 && u_slice.u_dispatcher.loading_cluster != selected)
        || (u_slice.lane_load & next_valid) != '0) begin
      holds[2] = 1'b0;
    end
    for (int l = 0; l < LANES; l++) begin
      if (active[l] && many_lanes(current_bank[l])) begin
        holds[2] = 1'b0;
      end
    end

    // no cluster is in two places: the cluster being loaded, and each lane's current and next record
    gathered = u_slice.u_dispatcher.loading_cluster;
    overlap = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (active[l]) begin
        overlap = overlap | ((gathered & current_port[l]) != '0);
        gathered = gathered | current_port[l];
      end
      if (next_valid[l]) begin
        overlap = overlap | ((gathered & (PORTS'(1) << next_port[l])) != '0);
        gathered = gathered | (PORTS'(1) << next_port[l]);
      end
    end
    if (overlap) begin
      holds[3] = 1'b0;
    end

    // the list read pipeline: no port has two banks' words at the tag or at the macro output
    gathered = '0;
    overlap = 1'b0;
    for (int b = 0; b < LANES; b++) begin
      if (tag_valid[b]) begin
        overlap = overlap | ((gathered & tag_port[b]) != '0);
        gathered = gathered | tag_port[b];
      end
    end
    gathered = '0;
    for (int b = 0; b < LANES; b++) begin
      if (u_slice.read_valid[b]) begin
        overlap = overlap | ((gathered & u_slice.read_port[b]) != '0);
        gathered = gathered | u_slice.read_port[b];
      end
    end
    if (overlap) begin
      holds[4] = 1'b0;
    end
  end

endmodule
