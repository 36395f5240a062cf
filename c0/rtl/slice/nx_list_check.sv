module nx_list_check
  import nx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     read_valid,
  input  logic [2*ENTRY_WIDTH-1:0] read_entries,
  input  logic [6:0]               read_syndrome,
  input  logic                     read_parity,
  input  logic [PORTS-1:0]         read_port,
  input  logic [VALUE_WIDTH-1:0]   read_value,
  input  logic                     read_single,
  output logic                     beat_valid,
  output logic                     beat_pair,
  output logic [PORTS-1:0]         beat_port,
  output logic [BEAT_WIDTH-1:0]    beat_data,
  output logic                     corrected,
  output logic                     dropped
);

  logic [2*ENTRY_WIDTH-1:0] entries;
  logic                     single_error;
  logic                     double_error;
  logic                     beat_clock;

  nx_secded_decoder u_decoder (
    .stored(read_entries),
    .syndrome(read_syndrome),
    .parity(read_parity),
    .data(entries),
    .corrected(single_error),
    .uncorrectable(double_error)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      corrected <= 1'b0;
      dropped <= 1'b0;
    end else begin
      beat_valid <= read_valid & !double_error;
      corrected <= read_valid & single_error;
      dropped <= read_valid & double_error;
    end
  end

  // beat_port also names the port of a dropped word
  nx_clock_gate u_beat_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_pair <= !read_single;
    beat_port <= read_port;
    beat_data <= {entries, read_value};
  end

endmodule
