module nx_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] pointer;
  logic [2*N-1:0] masked;

  // lowest requester at or above the pointer, wrapping
  always_comb begin
    masked = {request, request & ~(pointer - 1'b1)};
    grant = '0;
    for (int i = 0; i < 2 * N; i++) begin
      if (masked[i] && grant == '0) begin
        grant = (N)'(1) << (i % N);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= (N)'(1);
    end else if (advance && grant != '0) begin
      pointer <= {grant[N-2:0], grant[N-1]};
    end
  end

endmodule
