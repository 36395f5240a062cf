module nx_secded_decoder
  import nx_pkg::*;
(
  input  logic [55:0] stored,
  input  logic [6:0]  syndrome,
  input  logic        parity,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [55:0] flip;
  logic        data_error;
  logic        check_error;
  logic        clean_syndrome;

  for (genvar j = 0; j < 56; j++) begin : g_flip
    localparam logic [6:0] POSITION = secded_position(j);
    assign flip[j] = syndrome == POSITION;
  end

  assign data = stored ^ flip;

  // a zero or one-hot syndrome points at one of the eight check bits
  assign data_error = |flip;
  assign check_error = (syndrome & (syndrome - 7'd1)) == '0;
  assign clean_syndrome = syndrome == '0;
  assign corrected = parity & (check_error | data_error);
  assign uncorrectable = parity ? !(check_error | data_error) : !clean_syndrome;

endmodule
