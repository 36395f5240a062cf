module nx_scoreboard
  import nx_pkg::*;
  import nx_reference_pkg::*;
(
  input  logic          clk,
  input  logic          enable,
  input  int            cycle,
  input  logic          rst_n,
  input  logic [7:0]    prod_valid,
  input  logic [7:0]    prod_ready,
  input  logic [511:0]  prod_data,
  input  logic [127:0]  clu_valid,
  input  logic [5631:0] clu_data,
  input  logic          step_done,
  input  logic          step_skipped
);

  expected_beat_t expected [CLUSTERS][PRODUCERS][$];
  int active [CLUSTERS];

  int errors = 0;
  longint entries = 0;
  longint beats = 0;
  int accepted = 0;
  int delivered = 0;
  int pending = 0;

  // entries counted over the measured window
  int window_from = -1;
  int window_to = -1;
  longint window_entries = 0;

  // most entries that one slice delivered in one cycle
  int peak_entries = 0;
  int slice_entries [SLICES];

  // step state
  logic [7:0] markers = '0;
  int step_records = 0;
  int last_marker_cycle = 0;
  int steps = 0;
  int skipped_steps = 0;
  int skipped_since_read = 0;
  int barrier_latency = -1;
  bit last_skipped = 0;

  // latency of the most recent record to start, and its end
  int record_latency = -1;
  int last_beat_cycle = 0;
  int last_accept_cycle = 0;

  // core reset as seen from the ports
  logic rst_n_before = 1'b1;
  int fall_cycle = 0;
  int rise_cycle = 0;
  bit reset_pending = 0;
  bit in_reset = 0;
  int tolerated = 0;

  initial begin
    for (int c = 0; c < CLUSTERS; c++) begin
      active[c] = -1;
    end
  end

  function automatic void report_error(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void flush();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int p = 0; p < PRODUCERS; p++) begin
        expected[c][p].delete();
      end
      active[c] = -1;
    end
    pending = 0;
    markers = '0;
    step_records = 0;
  endfunction

  function automatic bit idle();
    return pending == 0;
  endfunction

  function automatic bit cluster_waiting(int c);
    for (int p = 0; p < PRODUCERS; p++) begin
      if (expected[c][p].size() > 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int take_skipped_count();
    int count = skipped_since_read;
    skipped_since_read = 0;
    return count;
  endfunction

  function automatic bit beat_matches(expected_beat_t beat, logic [1:0] valid, logic [87:0] data);
    if (valid !== beat.valid) begin
      return 0;
    end
    if (valid == 2'b01) begin
      return data[59:0] === beat.data[59:0];
    end
    return data === beat.data;
  endfunction

  function automatic string beat_text(logic [1:0] valid, logic [87:0] data);
    return $sformatf("valid %b value %h entries %h %h", valid, data[31:0], data[59:32], data[87:60]);
  endfunction

  function automatic void take_beat(int c, int p);
    expected_beat_t beat = expected[c][p].pop_front();
    if (beat.first) begin
      record_latency = cycle - beat.accepted;
    end
    if (beat.last) begin
      active[c] = -1;
      pending--;
      delivered++;
      last_beat_cycle = cycle;
    end else begin
      active[c] = p;
    end
  endfunction

  // one beat on cluster c
  function automatic void check_beat(int c, logic [1:0] valid, logic [87:0] data);
    int p = active[c];
    if (valid == 2'b10) begin
      report_error($sformatf("cluster %0d: entry 1 valid without entry 0", c));
    end
    if (p >= 0) begin
      if (!beat_matches(expected[c][p][0], valid, data)) begin
        report_error($sformatf("cluster %0d: beat of a record from producer %0d is %s, expected %s", c, p,
                               beat_text(valid, data), beat_text(expected[c][p][0].valid, expected[c][p][0].data)));
      end
      take_beat(c, p);
      return;
    end
    for (int q = 0; q < PRODUCERS; q++) begin
      if (expected[c][q].size() > 0 && beat_matches(expected[c][q][0], valid, data)) begin
        take_beat(c, q);
        return;
      end
    end
    if (reset_pending) begin
      tolerated++;
      return;
    end
    report_error($sformatf("cluster %0d: unexpected beat %s", c, beat_text(valid, data)));
    for (int q = 0; q < PRODUCERS; q++) begin
      if (expected[c][q].size() > 0) begin
        $display("  producer %0d next: %s", q, beat_text(expected[c][q][0].valid, expected[c][q][0].data));
      end
    end
  endfunction

  function automatic void accept(int p, logic [63:0] record);
    beat_queue_t beats;
    bit unwritten;
    int c = record[63:58];
    if (markers[p]) begin
      report_error($sformatf("producer %0d: handshake after its marker, before step_done", p));
    end
    if (record[43:32] == 0) begin
      markers[p] = 1'b1;
      last_marker_cycle = cycle;
      return;
    end
    accepted++;
    step_records++;
    last_accept_cycle = cycle;
    expand_record(record, cycle, beats, unwritten);
    if (unwritten) begin
      report_error($sformatf("producer %0d: record %h reads a list word the bench never wrote", p, record));
    end
    if (beats.size() == 0) begin
      delivered++;
      return;
    end
    pending++;
    foreach (beats[i]) begin
      expected[c][p].push_back(beats[i]);
    end
  endfunction

  always @(posedge clk) begin

    // core reset edges
    if (!rst_n && rst_n_before) begin
      fall_cycle = cycle;
      reset_pending = 1;
    end
    if (rst_n && !rst_n_before) begin
      rise_cycle = cycle;
    end
    rst_n_before = rst_n;
    if (reset_pending && cycle >= fall_cycle + RESET_REACH) begin
      flush();
      reset_pending = 0;
      in_reset = 1;
    end
    if (in_reset && rst_n && (|prod_ready) === 1'b1) begin
      in_reset = 0;
      if (enable && cycle < rise_cycle + RESET_STRETCH) begin
        report_error($sformatf("prod_ready rose %0d cycles after rst_n, inside the reset stretch", cycle - rise_cycle));
      end
    end

    if (enable) begin

      // nothing moves in reset
      if (in_reset && prod_ready !== 8'h00) begin
        report_error($sformatf("prod_ready %b while the core is in reset", prod_ready));
      end
      if (in_reset && clu_valid !== '0) begin
        report_error("cluster beat while the core is in reset");
      end
      if (in_reset && step_done !== 1'b0) begin
        report_error("step_done while the core is in reset");
      end

      // cluster beats
      for (int s = 0; s < SLICES; s++) begin
        slice_entries[s] = 0;
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if (clu_valid[2 * c +: 2] != 2'b00 && !in_reset) begin
          beats++;
          entries += clu_valid[2 * c +: 2] == 2'b11 ? 2 : 1;
          slice_entries[c / PORTS] += clu_valid[2 * c +: 2] == 2'b11 ? 2 : 1;
          if (cycle >= window_from && cycle < window_to) begin
            window_entries += clu_valid[2 * c +: 2] == 2'b11 ? 2 : 1;
          end
          check_beat(c, clu_valid[2 * c +: 2], clu_data[88 * c +: 88]);
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        if (slice_entries[s] > peak_entries) begin
          peak_entries = slice_entries[s];
        end
      end

      // ready must stay low after a marker
      for (int p = 0; p < PRODUCERS; p++) begin
        if (markers[p] && prod_ready[p]) begin
          report_error($sformatf("producer %0d: prod_ready high after its marker, before step_done", p));
        end
      end

      // producer handshakes
      for (int p = 0; p < PRODUCERS; p++) begin
        if (prod_valid[p] && prod_ready[p] && !in_reset) begin
          accept(p, prod_data[64 * p +: 64]);
        end
      end

      // step barrier
      if (step_done && !in_reset) begin
        if (markers != 8'hFF) begin
          report_error($sformatf("step_done with markers %b", markers));
        end
        if (pending != 0) begin
          report_error($sformatf("step_done with %0d records not fully delivered", pending));
        end
        if (step_skipped !== (step_records == 0)) begin
          report_error($sformatf("step_skipped %b in a step of %0d records", step_skipped, step_records));
        end
        barrier_latency = cycle - last_marker_cycle;
        last_skipped = step_skipped;
        steps++;
        if (step_records == 0) begin
          skipped_steps++;
          if (skipped_since_read < 255) begin
            skipped_since_read++;
          end
        end
        markers = '0;
        step_records = 0;
      end else if (step_skipped === 1'b1) begin
        report_error("step_skipped without step_done");
      end
    end
  end

endmodule
