module nx_grant_check
  import nx_pkg::*;
  import nx_reference_pkg::*;
(
  input logic                        clk,
  input logic                        rst_n,
  input logic [LANES-1:0]            lane_request,
  input logic [LANES-1:0][LANES-1:0] lane_bank,
  input logic [LANES-1:0]            register_request,
  input logic [LANES-1:0][LANES-1:0] bank_grant,
  input logic [LANES-1:0]            lane_grant
);

  string path;
  int cycle = 0;
  int next_lane [LANES];
  int losses [LANES];
  logic [LANES-1:0] waiting [LANES];
  bit started = 0;

  initial begin
    path = $sformatf("%m");
    grant_arbiters++;
  end

  function automatic string lanes_text(logic [LANES-1:0] lanes);
    string text = "";
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        text = {text, $sformatf(" %0d", l)};
      end
    end
    return (text == "") ? " none" : text;
  endfunction

  function automatic void fail(string message);
    grant_errors++;
    if (grant_errors <= 20) begin
      $display("ERROR %s at clk edge %0d: %s", path, cycle, message);
    end
  endfunction

  // round-robin order restarts at lane 0 with every reset
  always @(posedge clk) begin
    logic [LANES-1:0] requests;
    logic [LANES-1:0] expected;
    logic [LANES-1:0] granted;
    logic [LANES-1:0] lost;

    cycle++;
    if (rst_n !== 1'b1) begin
      for (int b = 0; b < LANES; b++) begin
        next_lane[b] = 0;
        waiting[b] = '0;
      end
      for (int l = 0; l < LANES; l++) begin
        losses[l] = 0;
      end
      started = 0;
    end else begin
      granted = '0;
      lost = '0;
      for (int b = 0; b < LANES; b++) begin
        for (int l = 0; l < LANES; l++) begin
          requests[l] = lane_request[l] & lane_bank[l][b];
        end

        // a lane that lost its bank must ask for it again
        if (started && (waiting[b] & ~requests) != '0) begin
          fail($sformatf("bank %0d: lanes%s lost the bank and did not request it again",
                         b, lanes_text(waiting[b] & ~requests)));
        end

        expected = expected_bank_grant(requests, register_request[b], next_lane[b]);
        grant_checks++;
        if ($countones(requests) + register_request[b] > 1) begin
          grant_contended++;
        end
        if (bank_grant[b] !== expected) begin
          fail($sformatf("bank %0d: requests%s, register %b, round robin from lane %0d: granted%s, expected%s",
                         b, lanes_text(requests), register_request[b], next_lane[b], lanes_text(bank_grant[b]),
                         lanes_text(expected)));
        end
        for (int l = 0; l < LANES; l++) begin
          if (expected[l]) begin
            next_lane[b] = (l + 1) % LANES;
          end
        end
        granted |= expected;
        lost |= requests & ~expected;
        waiting[b] = requests & ~expected;
      end

      if (lane_grant !== granted) begin
        fail($sformatf("lane grants%s, expected%s", lanes_text(lane_grant), lanes_text(granted)));
      end

      // loss history of each lane
      for (int l = 0; l < LANES; l++) begin
        if (lost[l]) begin
          losses[l]++;
          if (losses[l] <= 3) begin
            grant_losses[losses[l] - 1]++;
          end
        end else begin
          losses[l] = 0;
        end
      end
      started = 1;
    end
  end

endmodule

bind nx_bank_arbiter nx_grant_check u_grant_check (.*);
