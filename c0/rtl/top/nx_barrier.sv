module nx_barrier
  import nx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [PRODUCERS-1:0] marker_consumed,
  input  logic [PRODUCERS-1:0] record_accepted,
  input  logic [SLICES-1:0]    marker_sent,
  input  logic [SLICES-1:0]    bar_done,
  output logic [SLICES-1:0]    marker_request,
  output logic                 record_seen,
  output logic                 waiting,
  output logic                 step_done,
  output logic                 step_skipped
);

  logic [PRODUCERS-1:0] consumed;
  logic [PRODUCERS-1:0] consumed_next;
  logic [SLICES-1:0]    drain_report;
  logic [SLICES-1:0]    drained;
  logic [SLICES-1:0]    drained_next;
  logic [SLICES-1:0]    marker_pending;
  logic                 closing;
  logic                 skip;
  logic                 finish;

  // register the drain reports at the spine, because they cross up to four slice widths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_report <= '0;
    end else begin
      drain_report <= bar_done;
    end
  end

  assign consumed_next = consumed | marker_consumed;
  assign drained_next = drained | drain_report;
  assign closing = (&consumed_next) & ~waiting;
  assign skip = closing & ~record_seen;
  assign finish = waiting & (&drained_next);

  // send the markers in the cycle the step closes. a link without a credit keeps its marker pending.
  assign marker_request = marker_pending | {SLICES{closing & record_seen}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consumed <= '0;
      record_seen <= 1'b0;
      waiting <= 1'b0;
      marker_pending <= '0;
      drained <= '0;
      step_done <= 1'b0;
      step_skipped <= 1'b0;
    end else begin
      step_done <= skip | finish;
      step_skipped <= skip;
      if (skip | finish) begin
        consumed <= '0;
        record_seen <= 1'b0;
        waiting <= 1'b0;
        drained <= '0;
      end else begin
        consumed <= consumed_next;
        record_seen <= record_seen | (|record_accepted);
        drained <= drained_next;
        if (closing) begin
          waiting <= 1'b1;
        end
      end
      marker_pending <= marker_request & ~marker_sent;
    end
  end

endmodule
