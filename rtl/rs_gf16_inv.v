// ==========================================================================
// rs_gf16_inv.v -- GF((2^8)^2) inverse through the norm
// ==========================================================================

module rs_gf16_inv (
  input  wire [15:0] a,
  output wire [15:0] q
);

  // norm a0 (a0 + a1) + 0x20 a1^2 lies in GF(2^8)
  wire [7:0] high_square;
  wire [7:0] high_square_scaled;
  wire [7:0] low_cross;
  wire [7:0] norm;
  wire [7:0] norm_inverse;

  rs_gf8_mul u_square (
    .a (a[15:8]),
    .b (a[15:8]),
    .p (high_square)
  );

  rs_gf8_mul u_scale (
    .a (high_square),
    .b (8'h20),
    .p (high_square_scaled)
  );

  rs_gf8_mul u_cross (
    .a (a[7:0]),
    .b (a[7:0] ^ a[15:8]),
    .p (low_cross)
  );

  assign norm = low_cross ^ high_square_scaled;

  rs_gf8_inv u_norm_inverse (
    .a (norm),
    .q (norm_inverse)
  );

  // conjugate over the norm
  rs_gf8_mul u_high (
    .a (a[15:8]),
    .b (norm_inverse),
    .p (q[15:8])
  );

  rs_gf8_mul u_low (
    .a (a[7:0] ^ a[15:8]),
    .b (norm_inverse),
    .p (q[7:0])
  );

endmodule
