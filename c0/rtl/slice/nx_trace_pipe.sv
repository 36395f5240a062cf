module nx_trace_pipe (
  input  logic        clk,
  input  logic [63:0] trace_in,
  output logic [63:0] trace_out
);

  logic [63:0] north_stage;
  logic [63:0] south_stage;

  always_ff @(posedge clk) begin
    north_stage <= trace_in;
    south_stage <= north_stage;
  end

  assign trace_out = south_stage;

endmodule
