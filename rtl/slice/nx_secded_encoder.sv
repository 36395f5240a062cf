module nx_secded_encoder (
  input  logic [55:0] data,
  output logic [7:0]  check
);

  // codeword position of data bit, skipping the powers of two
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

  function automatic logic [55:0] coverage_of(input logic [2:0] bit_index);
    for (int index = 0; index < 56; index++) begin
      coverage_of[index] = position_of(index)[bit_index];
    end
  endfunction

  logic [6:0] hamming;

  for (genvar i = 0; i < 7; i++) begin : g_check
    assign hamming[i] = ^(data & coverage_of(3'(i)));
  end

  // overall parity over data and the seven hamming bits
  assign check = {^data ^ ^hamming, hamming};

endmodule
