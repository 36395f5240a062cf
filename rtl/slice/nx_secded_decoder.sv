module nx_secded_decoder (
  input  logic [55:0] stored,
  input  logic [6:0]  syndrome,
  input  logic        parity,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  function automatic logic [6:0] position_of(input int index);
    int found;
    found = 0;
    position_of = '0;
    for (int position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (found == index) begin
          position_of = 7'(position);
        end
        found++;
      end
    end
  endfunction

  logic [55:0] flip;
  logic        data_error;
  logic        check_error;
  logic        clean_syndrome;

  for (genvar j = 0; j < 56; j++) begin : g_flip
    assign flip[j] = syndrome == position_of(j);
  end

  assign data = stored ^ flip;

  // a zero or one-hot syndrome points at one of the eight check bits
  assign data_error = |flip;
  assign check_error = (syndrome & (syndrome - 7'd1)) == '0;
  assign clean_syndrome = syndrome == '0;
  assign corrected = parity & (check_error | data_error);
  assign uncorrectable = parity ? !(check_error | data_error) : !clean_syndrome;

endmodule
