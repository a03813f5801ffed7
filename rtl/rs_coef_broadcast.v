// ==========================================================================
// rs_coef_broadcast.v -- tile coefficient fetch, read-ahead and broadcast
// ==========================================================================

module rs_coef_broadcast #(
  parameter ROWS = 4
) (
  input  wire               core_clk,
  input  wire               core_rst_n,
  input  wire               scan_en,

  // tile fetch
  input  wire               tile_fetch,
  input  wire [8:0]         tile_strip,
  input  wire               tile_bank_ok,
  input  wire               buffer_enable,
  output reg                column_miss,

  // row map of the pass
  input  wire [3*ROWS-1:0]  row_select,
  input  wire [ROWS-1:0]    row_enable,

  // read-ahead fill
  input  wire               fill_start,
  input  wire [8:0]         fill_span,
  input  wire               fill_exclude,
  input  wire [3:0]         erased_count,
  input  wire [71:0]        erased_strips,
  output wire               fill_busy,

  // matrix bank port
  output wire               coef_read,
  output wire [8:0]         coef_column,
  input  wire [127:0]       coef_symbols,

  // slices
  output wire [16*ROWS-1:0] coef_value
);

  localparam ENTRIES           = 40;
  localparam [5:0] LAST_ENTRY  = 6'd39;

  // ------------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------------

  // registered in step with the ingress and egress logic
  reg logic_rst_n;

  always @(posedge core_clk) begin
    logic_rst_n <= core_rst_n;
  end

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  reg                  fill_active;
  reg  [8:0]           fill_candidate;
  reg                  fill_skip;
  reg  [5:0]           fill_count;
  reg                  fill1_valid;
  reg                  fill2_valid;
  reg  [8:0]           fill1_tag;
  reg  [8:0]           fill2_tag;
  reg  [5:0]           fill1_entry;
  reg  [5:0]           fill2_entry;

  reg                  tile1_valid;
  reg                  tile1_bank_ok;
  reg                  tile1_buffer;
  reg  [ENTRIES-1:0]   tile1_hit;
  reg                  tile2_valid;
  reg                  tile2_bank_ok;
  reg                  tile2_hit;
  reg  [16*ROWS-1:0]   tile2_word;
  reg  [16*ROWS-1:0]   broadcast;

  wire [ENTRIES-1:0]   search_hit;
  wire [16*ROWS-1:0]   buffer_word;
  wire [16*ROWS-1:0]   row_word;

  // ------------------------------------------------------------------------
  // Bank reads: tiles first, the fill in the other cycles
  // ------------------------------------------------------------------------

  wire fill_read;
  wire fill_advance;
  wire fill_last;

  assign fill_advance = fill_active & ~tile_fetch;
  assign fill_read    = fill_advance & ~fill_skip;
  assign fill_last    = (fill_candidate == 9'd0) | (fill_read & (fill_count == LAST_ENTRY));

  assign coef_read   = (tile_fetch & tile_bank_ok) | fill_read;
  assign coef_column = tile_fetch ? tile_strip : fill_candidate;

  // ------------------------------------------------------------------------
  // Fill: the 40 highest strips from the span down, erased ones left out
  // ------------------------------------------------------------------------

  wire [8:0] candidate_next;
  reg        candidate_erased;
  integer    step;

  assign candidate_next = fill_start ? fill_span : fill_candidate - 9'd1;

  always @(*) begin
    candidate_erased = 1'b0;
    for (step = 0; step < 8; step = step + 1) begin
      if ((step < erased_count) && (erased_strips[9*step +: 9] == candidate_next)) begin
        candidate_erased = 1'b1;
      end
    end
  end

  always @(posedge core_clk) begin
    if (fill_start | fill_advance) begin
      fill_candidate <= candidate_next;
      fill_skip      <= fill_exclude & candidate_erased;
    end
    fill1_tag   <= fill_candidate;
    fill1_entry <= fill_count;
    fill2_tag   <= fill1_tag;
    fill2_entry <= fill1_entry;
  end

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      fill_active <= 1'b0;
      fill_count  <= 6'd0;
      fill1_valid <= 1'b0;
      fill2_valid <= 1'b0;
    end else begin
      fill1_valid <= fill_read;
      fill2_valid <= fill1_valid;
      if (fill_start) begin
        fill_active <= 1'b1;
        fill_count  <= 6'd0;
      end else if (fill_advance) begin
        fill_active <= ~fill_last;
        if (fill_read) begin
          fill_count <= fill_count + 6'd1;
        end
      end
    end
  end

  assign fill_busy = fill_active | fill1_valid | fill2_valid;

  // ------------------------------------------------------------------------
  // Row selection of the bank symbols
  // ------------------------------------------------------------------------

  genvar o;
  generate
    for (o = 0; o < ROWS; o = o + 1) begin : g_row
      wire [2:0] row;

      assign row = row_select[3*o +: 3];
      assign row_word[16*o +: 16] = row_enable[o] ? coef_symbols[16*row +: 16] : 16'd0;
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Buffer
  // ------------------------------------------------------------------------

  rs_coef_buffer #(
    .ROWS    (ROWS),
    .ENTRIES (ENTRIES)
  ) u_buffer (
    .clk          (core_clk),
    .rst_n        (logic_rst_n),
    .scan_en      (scan_en),
    .clear        (fill_start),
    .write_enable (fill2_valid),
    .write_entry  (fill2_entry),
    .write_tag    (fill2_tag),
    .write_value  (row_word),
    .search_strip (tile_strip),
    .search_hit   (search_hit),
    .read_hit     (tile1_hit),
    .read_value   (buffer_word)
  );

  // ------------------------------------------------------------------------
  // Tile pipeline: search, read, select
  // ------------------------------------------------------------------------

  wire hit_clk;
  wire word_clk;
  wire broadcast_clk;
  wire search_enable;
  wire read_enable;

  assign search_enable = tile_fetch & buffer_enable;
  assign read_enable   = tile1_valid & tile1_buffer;

  rs_clock_gate u_hit_gate (
    .clk         (core_clk),
    .enable      (search_enable),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  rs_clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  rs_clock_gate u_broadcast_gate (
    .clk         (core_clk),
    .enable      (tile2_valid),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always @(posedge hit_clk) begin
    tile1_hit <= search_hit;
  end

  always @(posedge word_clk) begin
    tile2_word <= buffer_word;
  end

  // a miss with the banks lent adds nothing to the outputs
  always @(posedge broadcast_clk) begin
    if (tile2_hit) begin
      broadcast <= tile2_word;
    end else if (tile2_bank_ok) begin
      broadcast <= row_word;
    end else begin
      broadcast <= {(16*ROWS){1'b0}};
    end
  end

  always @(posedge core_clk) begin
    tile1_bank_ok <= tile_bank_ok;
    tile1_buffer  <= buffer_enable;
    tile2_bank_ok <= tile1_bank_ok;
    tile2_hit     <= tile1_buffer & (|tile1_hit);
  end

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      tile1_valid <= 1'b0;
      tile2_valid <= 1'b0;
      column_miss <= 1'b0;
    end else begin
      tile1_valid <= tile_fetch;
      tile2_valid <= tile1_valid;
      column_miss <= tile2_valid & ~tile2_hit & ~tile2_bank_ok;
    end
  end

  assign coef_value = broadcast;

endmodule
