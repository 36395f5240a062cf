module nx_dispatch_check
  import nx_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic [PORTS-1:0]            bucket_ready,
  input logic [LANES-1:0][PORTS-1:0] lane_held,
  input logic [LANES-1:0]            lane_next_free,
  input logic [LANES-1:0]            lane_idle,
  input logic [PORTS-1:0]            read_select,
  input logic [LANES-1:0]            lane_load
);

  localparam int PRINTED_ERRORS = 5;

  string path;
  int cycle = 0;
  longint checks = 0;
  longint choices = 0;
  int errors = 0;

  int next_cluster = 0;
  logic [PORTS-1:0] on_way = '0;
  logic [LANES-1:0] expected_load = '0;
  bit started = 0;

  initial begin
    path = $sformatf("%m");
  end

  function automatic string set_text(logic [31:0] members, int size);
    string text = "";
    for (int i = 0; i < size; i++) begin
      if (members[i]) begin
        text = {text, $sformatf(" %0d", i)};
      end
    end
    return (text == "") ? " none" : text;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINTED_ERRORS) begin
      $display("ERROR %s at clk edge %0d: %s", path, cycle, message);
    end
  endfunction

  // round-robin order restarts at cluster 0 with every reset
  always @(posedge clk) begin
    logic [PORTS-1:0] held;
    logic [PORTS-1:0] eligible;
    logic [LANES-1:0] open_lane;
    logic [LANES-1:0] idle_lane;
    logic [LANES-1:0] chosen_lane;
    logic [PORTS-1:0] expected_read;
    int cluster;

    cycle++;
    if (rst_n !== 1'b1) begin
      next_cluster = 0;
      on_way = '0;
      expected_load = '0;
      started = 1;
    end else if (started) begin
      checks++;
      if ($isunknown({bucket_ready, lane_held, lane_next_free, lane_idle})) begin
        fail($sformatf("unknown input: bucket_ready %b, lane_next_free %b, lane_idle %b", bucket_ready,
                       lane_next_free, lane_idle));
      end

      held = on_way;
      for (int l = 0; l < LANES; l++) begin
        held |= lane_held[l];
      end
      eligible = bucket_ready & ~held;
      open_lane = lane_next_free & ~expected_load;
      idle_lane = open_lane & lane_idle;

      // an idle open lane first, else any open lane, the lowest number in each group
      chosen_lane = '0;
      for (int l = LANES - 1; l >= 0; l--) begin
        if (open_lane[l]) begin
          chosen_lane = LANES'(1) << l;
        end
      end
      for (int l = LANES - 1; l >= 0; l--) begin
        if (idle_lane[l]) begin
          chosen_lane = LANES'(1) << l;
        end
      end

      expected_read = '0;
      cluster = -1;
      if (open_lane != '0) begin
        for (int i = 0; i < PORTS; i++) begin
          if (cluster < 0 && eligible[(next_cluster + i) % PORTS]) begin
            cluster = (next_cluster + i) % PORTS;
          end
        end
      end
      if (cluster >= 0) begin
        expected_read = PORTS'(1) << cluster;
      end
      if (open_lane != '0 && $countones(eligible) > 1) begin
        choices++;
      end

      if (read_select !== expected_read) begin
        fail($sformatf("eligible clusters%s, open lanes%s, order from cluster %0d: read%s, expected%s",
                       set_text(eligible, PORTS), set_text(open_lane, LANES), next_cluster,
                       set_text(read_select, PORTS), set_text(expected_read, PORTS)));
      end
      if (lane_load !== expected_load) begin
        fail($sformatf("lane loads%s, expected%s from the read at the edge before", set_text(lane_load, LANES),
                       set_text(expected_load, LANES)));
      end

      // a cycle without a read keeps the order
      if (cluster >= 0) begin
        next_cluster = (cluster + 1) % PORTS;
      end
      on_way = expected_read;
      expected_load = (cluster >= 0) ? chosen_lane : '0;
    end
  end

  final begin
    $display("dispatch check %s: %0d cycles, %0d choices, %0d errors", path, checks, choices, errors);
    if (errors > 0) begin
      $error("dispatch check %s: %0d errors", path, errors);
    end
  end

endmodule

bind nx_dispatcher nx_dispatch_check u_dispatch_check (.*);
