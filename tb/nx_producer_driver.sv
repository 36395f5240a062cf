module nx_producer_driver (
  input  logic         clk,
  input  logic [7:0]   prod_ready,
  output logic [7:0]   prod_valid,
  output logic [511:0] prod_data
);

  logic [63:0] queue [8][$];

  initial begin
    prod_valid = '0;
    prod_data = '0;
  end

  function automatic void push(int port, logic [63:0] record);
    queue[port].push_back(record);
  endfunction

  function automatic int pending(int port);
    return queue[port].size();
  endfunction

  function automatic int pending_total();
    int total = 0;
    for (int p = 0; p < 8; p++) begin
      total += queue[p].size();
    end
    return total;
  endfunction

  function automatic void flush();
    for (int p = 0; p < 8; p++) begin
      queue[p].delete();
    end
  endfunction

  // pop on handshake, then present the next head
  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (prod_valid[p] && prod_ready[p] && queue[p].size() > 0) begin
        void'(queue[p].pop_front());
      end
      prod_valid[p] <= queue[p].size() > 0;
      prod_data[64 * p +: 64] <= (queue[p].size() > 0) ? queue[p][0] : 64'h0;
    end
  end

endmodule
