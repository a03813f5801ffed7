// ==========================================================================
// rs_coef_buffer.v -- read-ahead coefficient store with tag search
// ==========================================================================

module rs_coef_buffer #(
  parameter ROWS    = 4,
  parameter ENTRIES = 40
) (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    scan_en,

  // fill
  input  wire                    clear,
  input  wire                    write_enable,
  input  wire [5:0]              write_entry,
  input  wire [8:0]              write_tag,
  input  wire [16*ROWS-1:0]      write_value,

  // search
  input  wire [8:0]              search_strip,
  output wire [ENTRIES-1:0]      search_hit,

  // read by hit vector
  input  wire [ENTRIES-1:0]      read_hit,
  output reg  [16*ROWS-1:0]      read_value
);

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  wire [16*ROWS*ENTRIES-1:0] entry_masked;

  genvar n;
  generate
    for (n = 0; n < ENTRIES; n = n + 1) begin : g_entry
      wire               entry_clk;
      wire               entry_write;
      reg                valid;
      reg  [8:0]         tag;
      reg  [16*ROWS-1:0] value;

      assign entry_write = write_enable & (write_entry == n);

      rs_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        tag   <= write_tag;
        value <= write_value;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else if (clear) begin
          valid <= 1'b0;
        end else if (entry_write) begin
          valid <= 1'b1;
        end
      end

      assign search_hit[n] = valid & (tag == search_strip);
      assign entry_masked[16*ROWS*n +: 16*ROWS] = value & {(16*ROWS){read_hit[n]}};
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Read, one hit at most
  // ------------------------------------------------------------------------

  integer slot;

  always @(*) begin
    read_value = {(16*ROWS){1'b0}};
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      read_value = read_value | entry_masked[16*ROWS*slot +: 16*ROWS];
    end
  end

endmodule
