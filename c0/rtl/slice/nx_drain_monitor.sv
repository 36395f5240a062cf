module nx_drain_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic marker_waiting,
  input  logic busy,
  output logic marker_pop,
  output logic bar_done
);

  logic pending;
  logic busy_seen;
  logic drained;

  // a second marker waits at the fifo head until the first has been answered
  assign marker_pop = marker_waiting & !pending;
  assign drained = pending & !busy_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      busy_seen <= 1'b1;
      bar_done <= 1'b0;
    end else begin
      if (marker_pop) begin
        pending <= 1'b1;
      end else if (drained) begin
        pending <= 1'b0;
      end
      busy_seen <= busy;
      bar_done <= drained;
    end
  end

endmodule
