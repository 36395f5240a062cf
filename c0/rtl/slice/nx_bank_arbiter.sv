module nx_bank_arbiter
  import nx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            lane_request,
  input  logic [LANES-1:0][LANES-1:0] lane_bank,
  input  logic [LANES-1:0]            register_request,
  output logic [LANES-1:0][LANES-1:0] bank_grant,
  output logic [LANES-1:0]            lane_grant
);

  logic [LANES-1:0] lost;
  logic [LANES-1:0] lost_once;
  logic [LANES-1:0] lost_twice;

  // loss history, cleared by a grant or by a cycle without a request
  assign lost = lane_request & ~lane_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_once <= '0;
      lost_twice <= '0;
    end else begin
      lost_once <= lost;
      lost_twice <= lost & lost_once;
    end
  end

  // lane_bank is indexed [lane][bank], bank_grant [bank][lane]
  for (genvar b = 0; b < LANES; b++) begin : g_bank
    logic [LANES-1:0] request;
    logic [LANES-1:0] favored;
    logic [LANES-1:0] contender;

    // a register access holds the bank for its cycle
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign request[l] = lane_request[l] & lane_bank[l][b] & !register_request[b];
    end

    // lanes that lost twice running go first, in round-robin order among them
    assign favored = request & lost_twice;
    assign contender = favored != '0 ? favored : request;

    nx_round_robin #(
      .N(LANES)
    ) u_round_robin (
      .clk(clk),
      .rst_n(rst_n),
      .request(contender),
      .advance(1'b1),
      .grant(bank_grant[b])
    );
  end

  always_comb begin
    lane_grant = '0;
    for (int b = 0; b < LANES; b++) begin
      lane_grant = lane_grant | bank_grant[b];
    end
  end

endmodule
