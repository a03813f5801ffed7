// ==========================================================================
// rs_gf16_inv.v -- GF((2^8)^2) inverse, three-stage pipeline
// ==========================================================================

module rs_gf16_inv (
  input  wire        clk,
  input  wire [15:0] a,
  output wire [15:0] q
);

  // The inverse is the conjugate over the norm a0 (a0 + a1) + 0x20 a1^2,
  // whose GF(2^8) inverse is norm^254. Results follow the input by two
  // registers, so q is valid in the third cycle after a changes.

  // ------------------------------------------------------------------------
  // Stage 1: norm, norm^2, norm^3
  // ------------------------------------------------------------------------

  wire [7:0] high_square;
  wire [7:0] high_square_scaled;
  wire [7:0] low_cross;
  wire [7:0] norm;
  wire [7:0] norm_pow2;
  wire [7:0] norm_pow3;

  rs_gf8_square u_high_square (
    .a (a[15:8]),
    .q (high_square)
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

  rs_gf8_square u_pow2 (
    .a (norm),
    .q (norm_pow2)
  );

  rs_gf8_mul u_pow3 (
    .a (norm_pow2),
    .b (norm),
    .p (norm_pow3)
  );

  reg [15:0] stage1_symbol;
  reg [7:0]  stage1_pow2;
  reg [7:0]  stage1_pow3;

  always @(posedge clk) begin
    stage1_symbol <= a;
    stage1_pow2   <= norm_pow2;
    stage1_pow3   <= norm_pow3;
  end

  // ------------------------------------------------------------------------
  // Stage 2: norm^252 by the chain 6, 12, 15, 30, 60, 120, 240, 252
  // ------------------------------------------------------------------------

  wire [7:0] norm_pow6;
  wire [7:0] norm_pow12;
  wire [7:0] norm_pow15;
  wire [7:0] norm_pow30;
  wire [7:0] norm_pow60;
  wire [7:0] norm_pow120;
  wire [7:0] norm_pow240;
  wire [7:0] norm_pow252;

  rs_gf8_square u_pow6   (.a (stage1_pow3), .q (norm_pow6));
  rs_gf8_square u_pow12  (.a (norm_pow6),   .q (norm_pow12));
  rs_gf8_mul    u_pow15  (.a (norm_pow12),  .b (stage1_pow3), .p (norm_pow15));
  rs_gf8_square u_pow30  (.a (norm_pow15),  .q (norm_pow30));
  rs_gf8_square u_pow60  (.a (norm_pow30),  .q (norm_pow60));
  rs_gf8_square u_pow120 (.a (norm_pow60),  .q (norm_pow120));
  rs_gf8_square u_pow240 (.a (norm_pow120), .q (norm_pow240));
  rs_gf8_mul    u_pow252 (.a (norm_pow240), .b (norm_pow12),  .p (norm_pow252));

  reg [15:0] stage2_symbol;
  reg [7:0]  stage2_pow2;
  reg [7:0]  stage2_pow252;

  always @(posedge clk) begin
    stage2_symbol <= stage1_symbol;
    stage2_pow2   <= stage1_pow2;
    stage2_pow252 <= norm_pow252;
  end

  // ------------------------------------------------------------------------
  // Stage 3: norm^254 and the conjugate
  // ------------------------------------------------------------------------

  wire [7:0] norm_inverse;

  rs_gf8_mul u_pow254 (
    .a (stage2_pow252),
    .b (stage2_pow2),
    .p (norm_inverse)
  );

  rs_gf8_mul u_high (
    .a (stage2_symbol[15:8]),
    .b (norm_inverse),
    .p (q[15:8])
  );

  rs_gf8_mul u_low (
    .a (stage2_symbol[7:0] ^ stage2_symbol[15:8]),
    .b (norm_inverse),
    .p (q[7:0])
  );

endmodule
