module nx_cluster_model
  import nx_pkg::*;
  import nx_reference_pkg::*;
(
  input  logic         clk,
  input  logic         enable,
  input  int           cycle,
  input  logic [127:0] clu_valid,
  output logic [63:0]  clu_credit
);

  int delay_low = 4;
  int delay_high = 4;
  int slow_percent = 0;
  int slow_low = 0;
  int slow_high = 0;
  bit hold = 0;
  logic [63:0] held_ports = '0;

  int due [CLUSTERS][$];
  int outstanding [CLUSTERS];
  int late [CLUSTERS];
  logic [63:0] late_pulse = '0;
  int most_outstanding = 0;

  initial begin
    clu_credit = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      outstanding[c] = 0;
      late[c] = 0;
    end
  end

  function automatic void set_delay(int low, int high, int percent = 0, int long_low = 0, int long_high = 0);
    delay_low = low;
    delay_high = high;
    slow_percent = percent;
    slow_low = long_low;
    slow_high = long_high;
  endfunction

  function automatic void set_hold(bit value);
    hold = value;
  endfunction

  function automatic void set_held_ports(logic [63:0] ports);
    held_ports = ports;
  endfunction

  // the clusters are reset with the core, so credits for beats sent before the
  // reset are either dropped or, with keep_late, returned later on purpose
  function automatic void core_reset(bit keep_late);
    late_pulse = clu_credit;
    for (int c = 0; c < CLUSTERS; c++) begin
      late[c] = keep_late ? due[c].size() : 0;
      due[c].delete();
      outstanding[c] = 0;
    end
  endfunction

  // one credit more than the beats taken, on each port given
  function automatic void return_extra(logic [63:0] ports);
    for (int c = 0; c < CLUSTERS; c++) begin
      late[c] += ports[c];
    end
  endfunction

  function automatic int late_ports();
    int total = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      total += late[c] > 0;
    end
    return total;
  endfunction

  function automatic int outstanding_total();
    int total = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      total += outstanding[c];
    end
    return total;
  endfunction

  function automatic int pick_delay();
    if (slow_percent > 0 && random_below(100) < slow_percent) begin
      return random_range(slow_low, slow_high);
    end
    return random_range(delay_low, delay_high);
  endfunction

  // beats in, credits out
  always @(posedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (enable && clu_valid[2 * c +: 2] != 2'b00) begin
        outstanding[c]++;
        if (outstanding[c] > most_outstanding) begin
          most_outstanding = outstanding[c];
        end
        assert (outstanding[c] <= CLUSTER_CREDITS)
        else $error("cycle %0d: cluster %0d overrun, %0d beats unreturned", cycle, c, outstanding[c]);
        due[c].push_back(cycle + pick_delay());
      end
      if (clu_credit[c] && !late_pulse[c]) begin
        outstanding[c]--;
      end
    end

    for (int c = 0; c < CLUSTERS; c++) begin
      clu_credit[c] <= 1'b0;
      late_pulse[c] <= 1'b0;
      if (hold || held_ports[c]) begin
        continue;
      end
      if (late[c] > 0) begin
        late[c]--;
        clu_credit[c] <= 1'b1;
        late_pulse[c] <= 1'b1;
      end else if (due[c].size() > 0 && due[c][0] <= cycle + 1) begin
        void'(due[c].pop_front());
        clu_credit[c] <= 1'b1;
      end
    end
  end

endmodule
