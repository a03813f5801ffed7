// ==========================================================================
// rs_slice_location.v -- bank pair holding each accumulator word
// ==========================================================================

module rs_slice_location (
  input  wire       clk,
  input  wire       rst_n,
  input  wire [5:0] lookup_address,
  output wire       lookup_pair,
  input  wire       write_enable,
  input  wire [5:0] write_address,
  input  wire       write_pair
);

  // 0 is pair A, 1 is pair B
  reg [63:0] pair_of_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      pair_of_word <= 64'd0;
    end else if (write_enable) begin
      pair_of_word[write_address] <= write_pair;
    end
  end

  assign lookup_pair = pair_of_word[lookup_address];

endmodule
