// ==========================================================================
// rs_clock_gate.v -- integrated clock gate with test enable
// ==========================================================================

module rs_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  // enable latch, transparent while the clock is low
  reg enable_latched;

  always @(*) begin
    if (!clk) begin
      enable_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
