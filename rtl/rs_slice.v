// ==========================================================================
// rs_slice.v -- column slice, 8 lanes of GF(2^16) accumulation
// ==========================================================================

module rs_slice #(
  parameter ROWS = 4
) (
  input  wire               core_clk,
  input  wire               core_rst_n,
  input  wire               in_valid,
  input  wire [127:0]       in_data,
  input  wire [5:0]         coef_addr,
  input  wire               coef_first,
  input  wire [16*ROWS-1:0] coef_value,
  input  wire               coef_drain,
  input  wire [1:0]         coef_drain_row,
  output wire               out_valid,
  output wire [127:0]       out_data,
  input  wire               bist_start,
  output wire               bist_busy,
  output wire [3:0]         bist_fail,
  input  wire               scan_en,
  input  wire [1:0]         scan_in,
  output wire [1:0]         scan_out
);

  // rows 0 and 1 sit in the lower bank of a pair, rows 2 and 3 in the upper
  localparam WIDTH       = 128 * ROWS;
  localparam UPPER_WIDTH = WIDTH - 256;

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  wire [255:0]       bank0_rdata;
  wire [255:0]       bank1_rdata;
  wire [255:0]       bank2_rdata;
  wire [255:0]       bank3_rdata;
  wire [255:0]       lower_wdata;
  wire [255:0]       upper_wdata;

  wire               bist_ce;
  wire               bist_we;
  wire [5:0]         bist_address;
  wire [255:0]       bist_wdata;
  wire [1023:0]      bist_rdata;

  reg  [127:0]       word_data;
  reg  [16*ROWS-1:0] word_coef;
  reg                s1_valid;
  reg                s1_drain;
  reg                s1_read;
  reg                s1_pair;
  reg  [5:0]         s1_address;
  reg  [1:0]         s1_row;

  reg  [WIDTH-1:0]   product;
  reg  [WIDTH-1:0]   read_a;
  reg  [WIDTH-1:0]   read_b;
  reg                read_a_taken;
  reg                read_b_taken;
  reg                s2_valid;
  reg                s2_drain;
  reg                s2_read;
  reg                s2_pair;
  reg  [5:0]         s2_address;
  reg  [1:0]         s2_row;

  reg  [WIDTH-1:0]   write_data;
  reg                write_valid;
  reg                write_held;
  reg  [5:0]         write_address;
  reg  [127:0]       drain_data;
  reg                drain_valid;

  // ------------------------------------------------------------------------
  // S0 read and S3 write requests
  // ------------------------------------------------------------------------

  wire accumulate;
  wire read_request;
  wire read_lower;
  wire read_upper;
  wire read_pair;
  wire write_pair;

  assign accumulate   = in_valid & ~coef_first;
  assign read_request = accumulate | coef_drain;
  assign read_lower   = accumulate | (coef_drain & ~coef_drain_row[1]);
  assign read_upper   = accumulate | (coef_drain & coef_drain_row[1]);

  rs_slice_location u_location (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .lookup_address (coef_addr),
    .lookup_pair    (read_pair),
    .write_enable   (write_valid),
    .write_address  (write_address),
    .write_pair     (write_pair)
  );

  // The S3 write takes the pair that the S0 read leaves free, which keeps
  // one access per bank while the tail of a tile meets the next tile.
  assign write_pair = read_request ? ~read_pair : ~write_held;

  wire       pair_a_write;
  wire       pair_b_write;
  wire [5:0] pair_a_address;
  wire [5:0] pair_b_address;

  assign pair_a_write   = write_valid & ~write_pair;
  assign pair_b_write   = write_valid & write_pair;
  assign pair_a_address = pair_a_write ? write_address : coef_addr;
  assign pair_b_address = pair_b_write ? write_address : coef_addr;

  // ------------------------------------------------------------------------
  // Bank ports and memory test
  // ------------------------------------------------------------------------

  wire       bank0_ce;
  wire       bank1_ce;
  wire       bank2_ce;
  wire       bank3_ce;
  wire       bank0_we;
  wire       bank1_we;
  wire       bank2_we;
  wire       bank3_we;
  wire [5:0] bank0_address;
  wire [5:0] bank1_address;
  wire [5:0] bank2_address;
  wire [5:0] bank3_address;

  // the datapath is idle during the test, so enables simply merge
  assign bank0_ce = (read_lower & ~read_pair) | pair_a_write | bist_ce;
  assign bank1_ce = (read_upper & ~read_pair) | pair_a_write | bist_ce;
  assign bank2_ce = (read_lower & read_pair) | pair_b_write | bist_ce;
  assign bank3_ce = (read_upper & read_pair) | pair_b_write | bist_ce;
  assign bank0_we = pair_a_write | bist_we;
  assign bank1_we = pair_a_write | bist_we;
  assign bank2_we = pair_b_write | bist_we;
  assign bank3_we = pair_b_write | bist_we;

  assign bank0_address = bist_ce ? bist_address : pair_a_address;
  assign bank1_address = bist_ce ? bist_address : pair_a_address;
  assign bank2_address = bist_ce ? bist_address : pair_b_address;
  assign bank3_address = bist_ce ? bist_address : pair_b_address;

  assign lower_wdata = bist_ce ? bist_wdata : write_data[255:0];

  rs_sram_64x256 u_bank0 (
    .clk   (core_clk),
    .ce    (bank0_ce),
    .we    (bank0_we),
    .addr  (bank0_address),
    .wdata (lower_wdata),
    .rdata (bank0_rdata)
  );

  rs_sram_64x256 u_bank1 (
    .clk   (core_clk),
    .ce    (bank1_ce),
    .we    (bank1_we),
    .addr  (bank1_address),
    .wdata (upper_wdata),
    .rdata (bank1_rdata)
  );

  rs_sram_64x256 u_bank2 (
    .clk   (core_clk),
    .ce    (bank2_ce),
    .we    (bank2_we),
    .addr  (bank2_address),
    .wdata (lower_wdata),
    .rdata (bank2_rdata)
  );

  rs_sram_64x256 u_bank3 (
    .clk   (core_clk),
    .ce    (bank3_ce),
    .we    (bank3_we),
    .addr  (bank3_address),
    .wdata (upper_wdata),
    .rdata (bank3_rdata)
  );

  // With three rows the upper half of banks 1 and 3 holds nothing, so it is
  // written with zero and the test checks the lower half twice instead.
  generate
    if (ROWS == 4) begin : g_full
      assign upper_wdata = bist_ce ? bist_wdata : write_data[511:256];
      assign bist_rdata  = {read_b, read_a};
    end else begin : g_partial
      assign upper_wdata[255:128] = 128'd0;
      assign upper_wdata[127:0]   = bist_ce ? bist_wdata[127:0] : write_data[WIDTH-1:256];
      assign bist_rdata           = {read_b[WIDTH-1:256], read_b, read_a[WIDTH-1:256], read_a};
    end
  endgenerate

  rs_mbist #(
    .BANKS      (4),
    .ADDR_WIDTH (6),
    .DATA_WIDTH (256)
  ) u_mbist (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .busy       (bist_busy),
    .fail       (bist_fail),
    .sram_ce    (bist_ce),
    .sram_we    (bist_we),
    .sram_addr  (bist_address),
    .sram_wdata (bist_wdata),
    .sram_rdata (bist_rdata)
  );

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  wire word_clk;
  wire product_clk;
  wire read_a_clk;
  wire read_b_clk;
  wire write_clk;
  wire drain_clk;

  rs_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  rs_clock_gate u_product_gate (
    .clk         (core_clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  rs_clock_gate u_read_a_gate (
    .clk         (core_clk),
    .enable      (read_a_taken),
    .test_enable (scan_en),
    .gated_clk   (read_a_clk)
  );

  rs_clock_gate u_read_b_gate (
    .clk         (core_clk),
    .enable      (read_b_taken),
    .test_enable (scan_en),
    .gated_clk   (read_b_clk)
  );

  rs_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  rs_clock_gate u_drain_gate (
    .clk         (core_clk),
    .enable      (s2_drain),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  // ------------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------------

  always @(posedge word_clk) begin
    word_data <= in_data;
    word_coef <= coef_value;
  end

  always @(posedge core_clk) begin
    s1_read    <= read_request;
    s1_pair    <= read_pair;
    s1_address <= coef_addr;
    s1_row     <= coef_drain_row;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1_valid     <= 1'b0;
      s1_drain     <= 1'b0;
      read_a_taken <= 1'b0;
      read_b_taken <= 1'b0;
    end else begin
      s1_valid     <= in_valid;
      s1_drain     <= coef_drain;
      read_a_taken <= (bank0_ce | bank1_ce) & ~bank0_we;
      read_b_taken <= (bank2_ce | bank3_ce) & ~bank2_we;
    end
  end

  // ------------------------------------------------------------------------
  // S1: multiply and read data
  // ------------------------------------------------------------------------

  // lane l of row r at [128 r + 16 l +: 16]
  wire [WIDTH-1:0] product_next;

  genvar row;
  genvar lane;
  generate
    for (row = 0; row < ROWS; row = row + 1) begin : g_row
      for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        rs_gf16_mul u_multiply (
          .a (word_data[16*lane +: 16]),
          .b (word_coef[16*row +: 16]),
          .p (product_next[128*row + 16*lane +: 16])
        );
      end
    end
  endgenerate

  always @(posedge product_clk) begin
    product <= product_next;
  end

  always @(posedge read_a_clk) begin
    read_a[255:0]       <= bank0_rdata;
    read_a[WIDTH-1:256] <= bank1_rdata[UPPER_WIDTH-1:0];
  end

  always @(posedge read_b_clk) begin
    read_b[255:0]       <= bank2_rdata;
    read_b[WIDTH-1:256] <= bank3_rdata[UPPER_WIDTH-1:0];
  end

  always @(posedge core_clk) begin
    s2_read    <= s1_read;
    s2_pair    <= s1_pair;
    s2_address <= s1_address;
    s2_row     <= s1_row;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
      s2_drain <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_drain <= s1_drain;
    end
  end

  // ------------------------------------------------------------------------
  // S2: accumulate and drain select
  // ------------------------------------------------------------------------

  wire [WIDTH-1:0] select_a;
  wire [WIDTH-1:0] select_b;
  wire [WIDTH-1:0] partial_sum;
  wire [WIDTH-1:0] accumulated;

  // a first-tile word adds to nothing
  assign select_a    = {WIDTH{s2_read & ~s2_pair}};
  assign select_b    = {WIDTH{s2_read & s2_pair}};
  assign partial_sum = (read_a & select_a) | (read_b & select_b);
  assign accumulated = product ^ partial_sum;

  reg [127:0] drain_next;
  integer     drain_row;

  always @(*) begin
    drain_next = partial_sum[127:0];
    for (drain_row = 1; drain_row < ROWS; drain_row = drain_row + 1) begin
      if (s2_row == drain_row[1:0]) begin
        drain_next = partial_sum[128*drain_row +: 128];
      end
    end
  end

  always @(posedge write_clk) begin
    write_data    <= accumulated;
    write_held    <= s2_pair;
    write_address <= s2_address;
  end

  always @(posedge drain_clk) begin
    drain_data <= drain_next;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      write_valid <= s2_valid;
      drain_valid <= s2_drain;
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign out_valid = drain_valid;
  assign out_data  = drain_data;

  // chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
