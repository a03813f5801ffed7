// ==========================================================================
// rs_sram_128x64.v -- matrix bank wrapper, 128 x 64 single port
// ==========================================================================

module rs_sram_128x64 (
  input  wire        clk,
  input  wire        ce,
  input  wire        we,
  input  wire [6:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
