module nx_secded_syndrome (
  input  logic [63:0] word,
  output logic [6:0]  syndrome,
  output logic        parity
);

  logic [7:0] recomputed;

  nx_secded_encoder u_encoder (
    .data(word[55:0]),
    .check(recomputed)
  );

  assign syndrome = recomputed[6:0] ^ word[62:56];

  // parity of all 64 stored bits, sharing the encoder's trees
  assign parity = recomputed[7] ^ word[63] ^ ^syndrome;

endmodule
