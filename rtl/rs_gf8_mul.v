// ==========================================================================
// rs_gf8_mul.v -- GF(2^8) multiplier, polynomial 0x11D
// ==========================================================================

module rs_gf8_mul (
  input  wire [7:0] a,
  input  wire [7:0] b,
  output wire [7:0] p
);

  // partial products
  wire [14:0] full;

  genvar i;
  genvar j;
  generate
    for (i = 0; i < 15; i = i + 1) begin : g_term
      wire [7:0] row;
      for (j = 0; j < 8; j = j + 1) begin : g_bit
        if (i - j >= 0 && i - j < 8) begin : g_and
          assign row[j] = a[j] & b[i - j];
        end else begin : g_zero
          assign row[j] = 1'b0;
        end
      end
      assign full[i] = ^row;
    end
  endgenerate

  // reduction by x^8 = x^4 + x^3 + x^2 + 1
  wire [7:0] fold;

  assign fold[0] = full[0] ^ full[8] ^ full[12] ^ full[13] ^ full[14];
  assign fold[1] = full[1] ^ full[9] ^ full[13] ^ full[14];
  assign fold[2] = full[2] ^ full[8] ^ full[10] ^ full[12] ^ full[13];
  assign fold[3] = full[3] ^ full[8] ^ full[9] ^ full[11] ^ full[12];
  assign fold[4] = full[4] ^ full[8] ^ full[9] ^ full[10] ^ full[14];
  assign fold[5] = full[5] ^ full[9] ^ full[10] ^ full[11];
  assign fold[6] = full[6] ^ full[10] ^ full[11] ^ full[12];
  assign fold[7] = full[7] ^ full[11] ^ full[12] ^ full[13];

  assign p = fold;

endmodule
