// ==========================================================================
// rs_gf8_square.v -- GF(2^8) squaring, polynomial 0x11D
// ==========================================================================

module rs_gf8_square (
  input  wire [7:0] a,
  output wire [7:0] q
);

  // squaring is linear: even terms folded by x^8 = x^4 + x^3 + x^2 + 1
  assign q[0] = a[0] ^ a[4] ^ a[6] ^ a[7];
  assign q[1] = a[7];
  assign q[2] = a[1] ^ a[4] ^ a[5] ^ a[6];
  assign q[3] = a[4] ^ a[6];
  assign q[4] = a[2] ^ a[4] ^ a[5] ^ a[7];
  assign q[5] = a[5];
  assign q[6] = a[3] ^ a[5] ^ a[6];
  assign q[7] = a[6];

endmodule
