module nx_slice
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

  logic                                reset_n;

  logic                                head_valid;
  logic [RECORD_WIDTH-1:0]             head_record;
  logic                                head_marker;
  logic                                bucket_accept;
  logic                                marker_pop;
  logic [PORTS-1:0]                    read_select;
  logic [RECORD_WIDTH-1:0]             bucket_record;
  logic [PORTS-1:0]                    bucket_ready;
  logic [LANES-1:0]                    lane_load;
  logic                                dispatch_busy;

  logic [LANES-1:0]                    lane_request;
  logic [LANES-1:0][LANES-1:0]         lane_bank;
  logic [LANES-1:0]                    lane_idle;
  logic [LANES-1:0]                    lane_next_free;
  logic [LANES-1:0][PORTS-1:0]         lane_held;
  logic [LANES-1:0][PORTS-1:0]         lane_port;
  logic [LANES-1:0][VALUE_WIDTH-1:0]   lane_value;
  logic [LANES-1:0][ROW_WIDTH-1:0]     lane_row;
  logic [LANES-1:0]                    lane_single;
  logic [LANES-1:0]                    lane_grant;
  logic [LANES-1:0][LANES-1:0]         bank_grant;

  logic [PORTS-1:0]                    credit_returned;
  logic [PORTS-1:0]                    credit_reserve;
  logic [PORTS-1:0]                    credit_dropped;
  logic [PORTS-1:0]                    credit_available;
  logic [PORTS-1:0]                    credit_overflow;

  logic [LANES-1:0]                    list_request;
  logic                                list_write;
  logic [ROW_WIDTH-1:0]                list_row;
  logic [WORD_WIDTH-1:0]               list_word;

  logic [LANES-1:0]                    read_valid;
  logic [LANES-1:0]                    read_register;
  logic [LANES-1:0][WORD_WIDTH-1:0]    read_word;
  logic [LANES-1:0][6:0]               read_syndrome;
  logic [LANES-1:0]                    read_parity;
  logic [LANES-1:0][PORTS-1:0]         read_port;
  logic [LANES-1:0][VALUE_WIDTH-1:0]   read_value;
  logic [LANES-1:0]                    read_single;
  logic [LANES-1:0]                    read_busy;

  logic [LANES-1:0]                    beat_valid;
  logic [LANES-1:0]                    beat_pair;
  logic [LANES-1:0][PORTS-1:0]         beat_port;
  logic [LANES-1:0][BEAT_WIDTH-1:0]    beat_data;
  logic [LANES-1:0]                    corrected;
  logic [LANES-1:0]                    dropped;

  logic [PORTS-1:0]                    port_load;
  logic [PORTS-1:0][1:0]               port_valid;
  logic [PORTS-1:0][BEAT_WIDTH-1:0]    port_data;

  logic                                slice_busy;

  // reset register at the pin
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // record input
  nx_record_input u_record_input (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_credit(rec_credit),
    .head_valid(head_valid),
    .head_record(head_record),
    .pop(bucket_accept | marker_pop)
  );

  assign head_marker = record_is_marker(head_record);

  // buckets and dispatch
  nx_bucket_sorter u_bucket_sorter (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(head_valid & !head_marker),
    .write_record(head_record),
    .write_accept(bucket_accept),
    .read_select(read_select),
    .read_record(bucket_record),
    .bucket_ready(bucket_ready)
  );

  nx_dispatcher u_dispatcher (
    .clk(clk),
    .rst_n(reset_n),
    .bucket_ready(bucket_ready),
    .lane_held(lane_held),
    .lane_next_free(lane_next_free),
    .lane_idle(lane_idle),
    .read_select(read_select),
    .lane_load(lane_load),
    .busy(dispatch_busy)
  );

  // fan-out lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    nx_fanout_lane u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .load(lane_load[l]),
      .load_record(bucket_record),
      .credit_available(credit_available),
      .grant(lane_grant[l]),
      .request(lane_request[l]),
      .request_bank(lane_bank[l]),
      .idle(lane_idle[l]),
      .next_free(lane_next_free[l]),
      .held(lane_held[l]),
      .port(lane_port[l]),
      .value(lane_value[l]),
      .row(lane_row[l]),
      .single(lane_single[l])
    );
  end

  nx_bank_arbiter u_bank_arbiter (
    .clk(clk),
    .rst_n(reset_n),
    .lane_request(lane_request),
    .lane_bank(lane_bank),
    .register_request(list_request),
    .bank_grant(bank_grant),
    .lane_grant(lane_grant)
  );

  // credit counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_returned <= '0;
    end else begin
      credit_returned <= clu_credit;
    end
  end

  // a dropped word gives back the credit its grant reserved
  always_comb begin
    credit_reserve = '0;
    credit_dropped = '0;
    for (int l = 0; l < LANES; l++) begin
      credit_reserve = credit_reserve | (lane_grant[l] ? lane_port[l] : '0);
    end
    for (int b = 0; b < LANES; b++) begin
      credit_dropped = credit_dropped | (dropped[b] ? beat_port[b] : '0);
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_credit
    nx_credit_counter u_credit (
      .clk(clk),
      .rst_n(reset_n),
      .reserve(credit_reserve[p]),
      .returned(credit_returned[p]),
      .dropped(credit_dropped[p]),
      .available(credit_available[p]),
      .overflow(credit_overflow[p])
    );
  end

  // list banks, read and check
  for (genvar b = 0; b < LANES; b++) begin : g_bank
    logic [LANES-1:0] demand;
    logic [LANES-1:0] walking;
    logic             clock_enable;

    for (genvar l = 0; l < LANES; l++) begin : g_demand
      assign demand[l] = lane_request[l] & lane_bank[l][b];
      assign walking[l] = !lane_idle[l] & lane_bank[l][b];
    end

    // a grant needs an active lane on this bank, and a register access its list request, so
    // this enable from registers alone is high whenever the bank is selected
    assign clock_enable = list_request[b] | (walking != '0);

    nx_list_read u_list_read (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .clock_enable(clock_enable),
      .demand(demand),
      .grant(bank_grant[b]),
      .lane_row(lane_row),
      .lane_port(lane_port),
      .lane_value(lane_value),
      .lane_single(lane_single),
      .register_request(list_request[b]),
      .register_write(list_write),
      .register_row(list_row),
      .register_word(list_word),
      .read_valid(read_valid[b]),
      .read_register(read_register[b]),
      .read_word(read_word[b]),
      .read_syndrome(read_syndrome[b]),
      .read_parity(read_parity[b]),
      .read_port(read_port[b]),
      .read_value(read_value[b]),
      .read_single(read_single[b]),
      .busy(read_busy[b])
    );

    nx_list_check u_list_check (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .read_valid(read_valid[b]),
      .read_entries(read_word[b][2*ENTRY_WIDTH-1:0]),
      .read_syndrome(read_syndrome[b]),
      .read_parity(read_parity[b]),
      .read_port(read_port[b]),
      .read_value(read_value[b]),
      .read_single(read_single[b]),
      .beat_valid(beat_valid[b]),
      .beat_pair(beat_pair[b]),
      .beat_port(beat_port[b]),
      .beat_data(beat_data[b]),
      .corrected(corrected[b]),
      .dropped(dropped[b])
    );
  end

  // scatter and cluster ports
  nx_scatter u_scatter (
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_port(beat_port),
    .beat_data(beat_data),
    .port_load(port_load),
    .port_valid(port_valid),
    .port_data(port_data)
  );

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    nx_cluster_port u_port (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .load(port_load[p]),
      .valid(port_valid[p]),
      .data(port_data[p]),
      .clu_valid(clu_valid[2*p+1:2*p]),
      .clu_data(clu_data[BEAT_WIDTH*p+:BEAT_WIDTH])
    );
  end

  // registers
  nx_slice_registers u_registers (
    .clk(clk),
    .rst_n(reset_n),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_ready(reg_ready),
    .reg_read_data(reg_read_data),
    .list_request(list_request),
    .list_write(list_write),
    .list_row(list_row),
    .list_word(list_word),
    .raw_valid(read_register),
    .raw_word(read_word),
    .corrected(corrected),
    .dropped(dropped),
    .credit_overflow(credit_overflow)
  );

  // marker and drain
  assign slice_busy = (bucket_ready != '0) | dispatch_busy | (lane_idle != '1) | (read_busy != '0) | (beat_valid != '0);

  nx_drain_monitor u_drain_monitor (
    .clk(clk),
    .rst_n(reset_n),
    .marker_waiting(head_valid & head_marker),
    .busy(slice_busy),
    .marker_pop(marker_pop),
    .bar_done(bar_done)
  );

  // trace feedthrough
  nx_trace_pipe u_trace_pipe (
    .clk(clk),
    .trace_in(trace_in),
    .trace_out(trace_out)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
