// ============================================================================
// secded_encoder.sv : (30,24) Hsiao check bits of a count
// ============================================================================

// Parity-check matrix H, data columns 23 to 0 and check bits 29 to 24. Every
// column has odd weight: twenty of weight 3, four of weight 5, and the unit
// columns of the check bits. Each check bit is the XOR sum of the data bits
// in its row, the algebraic normal form of "Boolean algebra, Boolean
// functions and circuits", section "It is not the field".
//
//   row  check  data bit 23 (left) to 0 (right)                 ones
//    0    24    1 1 1 . . . . . . . . . . . 1 1 1 1 1 1 1 1 1 1   13
//    1    25    1 1 . 1 . . . . 1 1 1 1 1 1 . . . . . . 1 1 1 1   13
//    2    26    1 . 1 1 . 1 1 1 . . . 1 1 1 . . . 1 1 1 . . . 1   13
//    3    27    . 1 1 1 1 . 1 1 . 1 1 . . 1 . 1 1 . . 1 . . 1 .   13
//    4    28    1 1 1 1 1 1 . 1 1 . 1 . 1 . 1 . 1 . 1 . . 1 . .   14
//    5    29    1 1 1 1 1 1 1 . 1 1 . 1 . . 1 1 . 1 . . 1 . . .   14
//
// Data bits 0 to 19 take the weight-3 columns in counting order of their row
// triples, and bits 20 to 23 the weight-5 columns without row 0, 1, 2 and 3.
// The weight-5 columns without row 4 or row 5 stay unused.

module secded_encoder (
  input  logic [23:0] data,
  output logic [5:0]  check
);

  // Row sums
  assign check[0] = data[0] ^ data[1] ^ data[2] ^ data[3] ^ data[4] ^ data[5] ^ data[6] ^ data[7] ^ data[8] ^ data[9] ^ data[21] ^ data[22] ^ data[23];
  assign check[1] = data[0] ^ data[1] ^ data[2] ^ data[3] ^ data[10] ^ data[11] ^ data[12] ^ data[13] ^ data[14] ^ data[15] ^ data[20] ^ data[22] ^ data[23];
  assign check[2] = data[0] ^ data[4] ^ data[5] ^ data[6] ^ data[10] ^ data[11] ^ data[12] ^ data[16] ^ data[17] ^ data[18] ^ data[20] ^ data[21] ^ data[23];
  assign check[3] = data[1] ^ data[4] ^ data[7] ^ data[8] ^ data[10] ^ data[13] ^ data[14] ^ data[16] ^ data[17] ^ data[19] ^ data[20] ^ data[21] ^ data[22];
  assign check[4] = data[2] ^ data[5] ^ data[7] ^ data[9] ^ data[11] ^ data[13] ^ data[15] ^ data[16] ^ data[18] ^ data[19] ^ data[20] ^ data[21] ^ data[22] ^ data[23];
  assign check[5] = data[3] ^ data[6] ^ data[8] ^ data[9] ^ data[12] ^ data[14] ^ data[15] ^ data[17] ^ data[18] ^ data[19] ^ data[20] ^ data[21] ^ data[22] ^ data[23];

endmodule
