// the slice's scatter against its mutant, on the whole slice (scatter_cut.sv) with the memory macros
// replaced by models (scatter_models.sv)
module scatter_miter #(
  parameter LANES = 5,
  parameter PORTS = 8,
  parameter BEAT_WIDTH = 88
) (
  input                          rst_n,
  input                          rec_valid,
  input  [63:0]                  rec_data,
  input                          reg_valid,
  input                          reg_write,
  input  [2:0]                   reg_address,
  input  [31:0]                  reg_write_data,
  input  [PORTS-1:0]             clu_credit,
  input  [63:0]                  trace_in,
  input                          scan_en,
  input  [1:0]                   scan_in,
  input  [LANES-1:0]             pair,
  input  [LANES*BEAT_WIDTH-1:0]  data
);

  // one solver step is half a clk period
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // the whole slice, with its rst_n and every other input free
  wire                     checking;
  wire [LANES-1:0]         beat_valid;
  wire [LANES*PORTS-1:0]   beat_port;
  wire                     kept;
  wire [4:0]               holds;

  scatter_cut u_cut (
    .clk(clk), .rst_n(rst_n), .rec_valid(rec_valid), .rec_data(rec_data), .reg_valid(reg_valid),
    .reg_write(reg_write), .reg_address(reg_address), .reg_write_data(reg_write_data),
    .clu_credit(clu_credit), .trace_in(trace_in), .scan_en(scan_en), .scan_in(scan_in),
    .checking(checking), .beat_valid(beat_valid), .beat_port(beat_port), .kept(kept), .holds(holds)
  );

  // the design's scatter and its mutant, which clears bit 20 of the word gathered for port 4 before
  // the OR of bank `stage`, any one stage of the five; both take the slice's beat_valid and beat_port.
  // beat_data and beat_pair are free inputs here: they steer no beat_valid or beat_port, and equal
  // outputs for every word at these inputs include equal outputs for the slice's own words
  (* anyconst *) wire [2:0] stage;

  wire [PORTS-1:0]            load_design;
  wire [2*PORTS-1:0]          valid_design;
  wire [PORTS*BEAT_WIDTH-1:0] data_design;
  wire [PORTS-1:0]            load_mutant;
  wire [2*PORTS-1:0]          valid_mutant;
  wire [PORTS*BEAT_WIDTH-1:0] data_mutant;

  nx_scatter u_design (
    .beat_valid(beat_valid), .beat_pair(pair), .beat_port(beat_port), .beat_data(data),
    .port_load(load_design), .port_valid(valid_design), .port_data(data_design)
  );

  nx_scatter_mutant u_mutant (
    .stage(stage), .beat_valid(beat_valid), .beat_pair(pair), .beat_port(beat_port), .beat_data(data),
    .port_load(load_mutant), .port_valid(valid_mutant), .port_data(data_mutant)
  );

  // ports for which two banks carry a word
  reg [PORTS-1:0] shared;
  reg [PORTS-1:0] carried;
  integer p;
  integer b;

  always @* begin
    shared = {PORTS{1'b0}};
    for (p = 0; p < PORTS; p = p + 1) begin
      carried[p] = 1'b0;
      for (b = 0; b < LANES; b = b + 1) begin
        if (beat_valid[b] && beat_port[PORTS * b + p]) begin
          shared[p] = shared[p] | carried[p];
          carried[p] = 1'b1;
        end
      end
    end
  end

  // one assertion, so that the solver proves the whole invariant at once: kept from power-up on, and
  // from the first reset on the steps in holds, at most one bank with a word for each port, and so
  // the mutant's scatter outputs equal to the design's
  always @($global_clock) begin
    // the scan shift enable is held at 0 in functional mode
    assume (!scan_en);
    assert (kept && (!checking || (&holds && shared == {PORTS{1'b0}}
            && {load_design, valid_design, data_design} == {load_mutant, valid_mutant, data_mutant})));
  end

endmodule
