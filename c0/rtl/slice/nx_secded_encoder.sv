module nx_secded_encoder
  import nx_pkg::*;
(
  input  logic [55:0] data,
  output logic [7:0]  check
);

  localparam logic [6:0][55:0] COVERAGE = secded_coverage();

  logic [6:0] hamming;

  for (genvar i = 0; i < 7; i++) begin : g_check
    assign hamming[i] = ^(data & COVERAGE[i]);
  end

  // overall parity over data and the seven hamming bits
  assign check = {^data ^ ^hamming, hamming};

endmodule
