module nx_allocator
  import nx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [PRODUCERS-1:0][SLICES-1:0]    head_request,
  input  logic [SLICES-1:0]                   marker_request,
  input  logic [SLICES-1:0]                   rec_credit,
  output logic [SLICES-1:0][PRODUCERS-1:0]    grant,
  output logic [PRODUCERS-1:0]                granted,
  output logic [SLICES-1:0]                   send,
  output logic [SLICES-1:0]                   marker_sent
);

  logic [SLICES-1:0]                 has_credit;
  logic [SLICES-1:0][PRODUCERS-1:0]  request;

  for (genvar s = 0; s < SLICES; s++) begin : g_link
    for (genvar p = 0; p < PRODUCERS; p++) begin : g_port
      assign request[s][p] = head_request[p][s] & has_credit[s];
    end

    nx_round_robin #(
      .N(PRODUCERS)
    ) u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[s]),
      .advance(1'b1),
      .grant(grant[s])
    );

    nx_link_credit u_credit (
      .clk(clk),
      .rst_n(rst_n),
      .rec_credit(rec_credit[s]),
      .send(send[s]),
      .has_credit(has_credit[s])
    );

    // no grant can meet a barrier marker, because the barrier asks only when every port is closed and empty
    assign marker_sent[s] = marker_request[s] & has_credit[s];
    assign send[s] = (|grant[s]) | marker_sent[s];
  end

  always_comb begin
    granted = '0;
    for (int s = 0; s < SLICES; s++) begin
      granted = granted | grant[s];
    end
  end

endmodule
