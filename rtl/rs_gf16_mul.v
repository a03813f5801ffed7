// ==========================================================================
// rs_gf16_mul.v -- GF((2^8)^2) multiplier, y^2 + y + 0x20
// ==========================================================================

module rs_gf16_mul (
  input  wire [15:0] a,
  input  wire [15:0] b,
  output wire [15:0] p
);

  // Karatsuba terms
  wire [7:0] high_product;
  wire [7:0] low_product;
  wire [7:0] mid_product;
  wire [7:0] high_scaled;

  rs_gf8_mul u_high (
    .a (a[15:8]),
    .b (b[15:8]),
    .p (high_product)
  );

  rs_gf8_mul u_low (
    .a (a[7:0]),
    .b (b[7:0]),
    .p (low_product)
  );

  rs_gf8_mul u_mid (
    .a (a[15:8] ^ a[7:0]),
    .b (b[15:8] ^ b[7:0]),
    .p (mid_product)
  );

  rs_gf8_mul u_scale (
    .a (high_product),
    .b (8'h20),
    .p (high_scaled)
  );

  // y^2 folds to y + 0x20
  assign p[15:8] = mid_product ^ low_product;
  assign p[7:0]  = low_product ^ high_scaled;

endmodule
