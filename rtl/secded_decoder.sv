// ============================================================================
// secded_decoder.sv : (30,24) Hsiao correction of a count
// ============================================================================

module secded_decoder (
  input  logic [29:0] codeword,
  output logic [23:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Data columns of H, bit r is row r
  localparam logic [5:0] COLUMN [24] = '{
    6'b000111, 6'b001011, 6'b010011, 6'b100011, 6'b001101, 6'b010101,
    6'b100101, 6'b011001, 6'b101001, 6'b110001, 6'b001110, 6'b010110,
    6'b100110, 6'b011010, 6'b101010, 6'b110010, 6'b011100, 6'b101100,
    6'b110100, 6'b111000, 6'b111110, 6'b111101, 6'b111011, 6'b110111
  };

  logic [5:0]  expected;
  logic [5:0]  syndrome;
  logic [23:0] flip;
  logic        unused_column;

  // Syndrome
  secded_encoder u_encoder (
    .data  (codeword[23:0]),
    .check (expected)
  );

  assign syndrome = codeword[29:24] ^ expected;

  // Correction
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      flip[bit_index] = (syndrome == COLUMN[bit_index]);
    end
  end

  assign data = codeword[23:0] ^ flip;

  // Classification
  // An odd syndrome matches a column except the two unused weight-5 columns.
  assign unused_column = (syndrome == 6'b101111) | (syndrome == 6'b011111);
  assign uncorrectable = (|syndrome) & (~(^syndrome) | unused_column);
  assign corrected     = (|syndrome) & ~uncorrectable;

endmodule
