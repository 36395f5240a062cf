module nx_error_counter
  import nx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [LANES-1:0] event_mask,
  output logic [15:0]      count
);

  logic [2:0]  events;
  logic [16:0] sum;

  always_comb begin
    events = '0;
    for (int b = 0; b < LANES; b++) begin
      events = events + 3'(event_mask[b]);
    end
  end

  assign sum = 17'(count) + 17'(events);

  // events in the cycle of a clear are kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 16'(events);
    end else if (sum[16]) begin
      count <= '1;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
