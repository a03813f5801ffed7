// ==========================================================================
// rs_cdc_pulse.v -- pulses across clocks as toggles
// ==========================================================================

module rs_cdc_pulse #(
  parameter WIDTH = 1
) (
  input  wire             source_clk,
  input  wire             source_clear,
  input  wire [WIDTH-1:0] source_pulse,

  input  wire             destination_clk,
  input  wire             destination_link_down,
  output reg  [WIDTH-1:0] destination_pulse
);

  reg  [WIDTH-1:0] toggle;
  wire [WIDTH-1:0] toggle_sync;
  reg  [WIDTH-1:0] toggle_seen;

  // source toggles
  always @(posedge source_clk) begin
    if (source_clear) begin
      toggle <= {WIDTH{1'b0}};
    end else begin
      toggle <= toggle ^ source_pulse;
    end
  end

  rs_sync #(
    .WIDTH (WIDTH)
  ) u_toggle_sync (
    .clk   (destination_clk),
    .rst_n (1'b1),
    .d     (toggle),
    .q     (toggle_sync)
  );

  // edge detection
  always @(posedge destination_clk) begin
    if (destination_link_down) begin
      toggle_seen       <= {WIDTH{1'b0}};
      destination_pulse <= {WIDTH{1'b0}};
    end else begin
      toggle_seen       <= toggle_sync;
      destination_pulse <= toggle_sync ^ toggle_seen;
    end
  end

endmodule
