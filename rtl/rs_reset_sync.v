// ==========================================================================
// rs_reset_sync.v -- reset synchronizer for synchronous-reset flops
// ==========================================================================

module rs_reset_sync (
  input  wire clk,
  input  wire pin_rst_n,
  output wire rst_n
);

  // The pin is sampled like any other asynchronous input, because the kit
  // has no scan flop with an asynchronous reset. Assertion and release both
  // reach rst_n two or three rising edges after the pin changes.
  rs_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (pin_rst_n),
    .q     (rst_n)
  );

endmodule
