// ==========================================================================
// rs_matrix_bank.v -- matrix row bank with broadcast register and two MACs
// ==========================================================================

module rs_matrix_bank (
  input  wire        core_clk,
  input  wire        scan_en,
  input  wire        sram_ce,
  input  wire        sram_we,
  input  wire [6:0]  sram_address,
  input  wire        write_load,
  input  wire        write_host,
  input  wire [63:0] load_data,
  input  wire [63:0] host_data,
  output wire [63:0] read_data,
  input  wire [1:0]  column_select,
  output wire [15:0] column_symbol,
  input  wire        advance,
  input  wire        mac_low,
  input  wire [31:0] broadcast,
  input  wire        factor_load,
  input  wire        factor_pivot,
  input  wire        snoop,
  input  wire [1:0]  snoop_select,
  output wire [15:0] next_factor,
  output wire        next_nonzero
);

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  reg  read_issued;
  wire read_clk;
  wire mac_clk;
  wire low_clk;
  wire high_clk;
  wire factor_clk;
  wire snoop_clk;

  always @(posedge core_clk) begin
    read_issued <= sram_ce & ~sram_we;
  end

  rs_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  rs_clock_gate u_mac_gate (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (mac_clk)
  );

  rs_clock_gate u_low_gate (
    .clk         (core_clk),
    .enable      (advance & mac_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  rs_clock_gate u_high_gate (
    .clk         (core_clk),
    .enable      (advance & ~mac_low),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  rs_clock_gate u_factor_gate (
    .clk         (core_clk),
    .enable      (factor_load),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  rs_clock_gate u_snoop_gate (
    .clk         (core_clk),
    .enable      (snoop),
    .test_enable (scan_en),
    .gated_clk   (snoop_clk)
  );

  // ------------------------------------------------------------------------
  // SRAM and read register
  // ------------------------------------------------------------------------

  reg  [63:0] read_word;
  reg  [31:0] sum_low;
  reg  [31:0] sum_high;
  wire [63:0] row_word;
  wire [63:0] write_word;
  wire [63:0] macro_rdata;

  assign row_word   = {sum_high, sum_low};
  assign write_word = write_load ? load_data : (write_host ? host_data : row_word);

  rs_sram_128x64 u_sram (
    .clk   (core_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_address),
    .wdata (write_word),
    .rdata (macro_rdata)
  );

  always @(posedge read_clk) begin
    read_word <= macro_rdata;
  end

  assign read_data     = read_word;
  assign column_symbol = read_word[16*column_select +: 16];

  // ------------------------------------------------------------------------
  // Broadcast register
  // ------------------------------------------------------------------------

  // Loaded straight from the centre pivot register with no logic on the way.
  reg [31:0] broadcast_word;

  always @(posedge mac_clk) begin
    broadcast_word <= broadcast;
  end

  // ------------------------------------------------------------------------
  // Elimination factor
  // ------------------------------------------------------------------------

  reg  [15:0] factor;
  reg         mac_pivot;
  reg  [15:0] snooped_factor;
  reg         snooped_nonzero;
  wire [15:0] snoop_symbol;

  // the pivot bank multiplies by 1 and drops its own row
  always @(posedge factor_clk) begin
    factor    <= factor_pivot ? 16'h0001 : snooped_factor;
    mac_pivot <= factor_pivot;
  end

  assign snoop_symbol = row_word[16*snoop_select +: 16];

  always @(posedge snoop_clk) begin
    snooped_factor  <= snoop_symbol;
    snooped_nonzero <= |snoop_symbol;
  end

  assign next_factor  = snooped_factor;
  assign next_nonzero = snooped_nonzero;

  // ------------------------------------------------------------------------
  // Multiply-accumulate, two symbols per cycle
  // ------------------------------------------------------------------------

  // The addend is taken from the row one cycle ahead of its products,
  // symbols 0 and 1 in the read phase and 2 and 3 in the write phase. The
  // pivot bank adds zero.
  reg  [31:0] addend;
  wire        addend_pivot;
  wire [15:0] product_low;
  wire [15:0] product_high;
  wire [31:0] mac_result;

  assign addend_pivot = factor_load ? factor_pivot : mac_pivot;

  always @(posedge mac_clk) begin
    addend <= (mac_low ? read_word[63:32] : read_word[31:0]) & {32{~addend_pivot}};
  end

  rs_gf16_mul u_mac_low (
    .a (factor),
    .b (broadcast_word[15:0]),
    .p (product_low)
  );

  rs_gf16_mul u_mac_high (
    .a (factor),
    .b (broadcast_word[31:16]),
    .p (product_high)
  );

  assign mac_result = addend ^ {product_high, product_low};

  always @(posedge low_clk) begin
    sum_low <= mac_result;
  end

  always @(posedge high_clk) begin
    sum_high <= mac_result;
  end

endmodule
