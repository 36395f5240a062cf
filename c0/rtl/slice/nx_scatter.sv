module nx_scatter
  import nx_pkg::*;
(
  input  logic [LANES-1:0]                 beat_valid,
  input  logic [LANES-1:0]                 beat_pair,
  input  logic [LANES-1:0][PORTS-1:0]      beat_port,
  input  logic [LANES-1:0][BEAT_WIDTH-1:0] beat_data,
  output logic [PORTS-1:0]                 port_load,
  output logic [PORTS-1:0][1:0]            port_valid,
  output logic [PORTS-1:0][BEAT_WIDTH-1:0] port_data
);

  // at most one bank carries a word for a port in any cycle
  always_comb begin
    port_load = '0;
    port_valid = '0;
    port_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < LANES; b++) begin
        if (beat_valid[b] && beat_port[b][p]) begin
          port_load[p] = 1'b1;
          port_valid[p] = port_valid[p] | {beat_pair[b], 1'b1};
          port_data[p] = port_data[p] | beat_data[b];
        end
      end
    end
  end

endmodule
