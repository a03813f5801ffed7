// ==========================================================================
// rs_gf8_inv.v -- GF(2^8) inverse as a^254
// ==========================================================================

module rs_gf8_inv (
  input  wire [7:0] a,
  output wire [7:0] q
);

  // addition chain 2, 3, 12, 15, 240, 252, 254
  wire [7:0] pow2;
  wire [7:0] pow3;
  wire [7:0] pow6;
  wire [7:0] pow12;
  wire [7:0] pow15;
  wire [7:0] pow30;
  wire [7:0] pow60;
  wire [7:0] pow120;
  wire [7:0] pow240;
  wire [7:0] pow252;

  rs_gf8_mul u_pow2   (.a (a),      .b (a),      .p (pow2));
  rs_gf8_mul u_pow3   (.a (pow2),   .b (a),      .p (pow3));
  rs_gf8_mul u_pow6   (.a (pow3),   .b (pow3),   .p (pow6));
  rs_gf8_mul u_pow12  (.a (pow6),   .b (pow6),   .p (pow12));
  rs_gf8_mul u_pow15  (.a (pow12),  .b (pow3),   .p (pow15));
  rs_gf8_mul u_pow30  (.a (pow15),  .b (pow15),  .p (pow30));
  rs_gf8_mul u_pow60  (.a (pow30),  .b (pow30),  .p (pow60));
  rs_gf8_mul u_pow120 (.a (pow60),  .b (pow60),  .p (pow120));
  rs_gf8_mul u_pow240 (.a (pow120), .b (pow120), .p (pow240));
  rs_gf8_mul u_pow252 (.a (pow240), .b (pow12),  .p (pow252));
  rs_gf8_mul u_pow254 (.a (pow252), .b (pow2),   .p (q));

endmodule
