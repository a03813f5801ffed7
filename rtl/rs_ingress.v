// ==========================================================================
// rs_ingress.v -- stream input registers, framing and slice feed
// ==========================================================================

module rs_ingress (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  // stream input
  input  wire [511:0] s_axis_tdata,
  input  wire [15:0]  s_axis_tuser,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,
  input  wire         s_axis_tlast,

  // head word
  output wire         head_valid,
  output wire         head_first,
  output wire         head_matrix,
  output wire [6:0]   head_position,
  output wire [8:0]   head_strip,
  input  wire         head_pop,
  input  wire         head_accumulate,
  input  wire         head_load,
  input  wire         head_first_tile,

  // stream control
  input  wire         pass_start,
  input  wire [9:0]   pass_tiles,
  input  wire         pass_finish,
  input  wire         stream_stop,
  output reg          frame_error,

  // matrix load port
  output wire         load_valid,
  output wire [6:0]   load_address,
  output wire [511:0] load_data,

  // drain reads
  input  wire         drain_issue,
  input  wire [1:0]   drain_row,
  input  wire [5:0]   drain_word,

  // slice ports
  output wire         slice_in_valid,
  output wire [511:0] slice_in_data,
  output wire [5:0]   slice_coef_addr,
  output wire         slice_coef_first,
  output wire         slice_coef_drain,
  output wire [1:0]   slice_coef_drain_row
);

  // word = {matrix, first, position, strip, data}
  localparam WORD_WIDTH = 530;

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  reg                   ready;
  reg  [6:0]            frame_position;
  reg                   frame_matrix;
  reg                   tile_begun;
  reg  [9:0]            tile_credit;
  reg                   pass_hold;

  reg                   a_valid;
  reg                   b_valid;
  reg  [WORD_WIDTH-1:0] a_word;
  reg  [WORD_WIDTH-1:0] b_word;

  reg                   r1_accumulate;
  reg                   r1_load;
  reg                   r1_first_tile;
  reg  [6:0]            r1_position;
  reg  [511:0]          r1_data;

  reg                   r2_valid;
  reg                   r2_first_tile;
  reg  [5:0]            r2_address;
  reg  [511:0]          r2_data;

  reg                   r3_valid;
  reg                   r3_first_tile;
  reg                   r3_drain;
  reg  [1:0]            r3_row;
  reg  [5:0]            r3_address;
  reg  [511:0]          r3_data;

  // ------------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------------

  // The logic enters and leaves reset one cycle after the ready register,
  // so the port never takes a word while the logic behind it is in reset.
  reg logic_rst_n;

  always @(posedge core_clk) begin
    logic_rst_n <= core_rst_n;
  end

  // ------------------------------------------------------------------------
  // Framing by count
  // ------------------------------------------------------------------------

  wire transfer;
  wire word_first;
  wire word_matrix;
  wire frame_end;
  wire last_expected;
  wire tile_begin;
  wire pass_last_word;

  assign transfer      = s_axis_tvalid & ready;
  assign word_first    = (frame_position == 7'd0);
  assign word_matrix   = word_first ? s_axis_tuser[9] : frame_matrix;
  assign last_expected = (frame_position[5:0] == 6'd63);
  assign frame_end     = last_expected & (frame_position[6] | ~word_matrix);

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      frame_position <= 7'd0;
      frame_matrix   <= 1'b0;
      frame_error    <= 1'b0;
    end else begin
      frame_error <= transfer & ((s_axis_tlast != last_expected) | (~word_first & (s_axis_tuser[9] != frame_matrix)));
      if (transfer) begin
        frame_matrix <= word_matrix;
        if (frame_end) begin
          frame_position <= 7'd0;
        end else begin
          frame_position <= frame_position + 7'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pass boundary at the pins
  // ------------------------------------------------------------------------

  // Tiles granted to the running pass less tiles begun at the pins. The
  // first tile may begin before its pass starts, which takes the count to
  // all ones for a while. A begun tile is counted a cycle late to keep the
  // adder off the pins, and the count is read only at word 63.
  assign tile_begin     = transfer & word_first & ~word_matrix;
  assign pass_last_word = transfer & ~frame_matrix & (frame_position == 7'd63) & (tile_credit == 10'd0);

  wire [9:0] credit_added;
  wire       pass_hold_next;

  assign credit_added   = pass_start ? pass_tiles : 10'd0;
  assign pass_hold_next = (pass_hold & ~pass_finish) | pass_last_word;

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      tile_begun  <= 1'b0;
      tile_credit <= 10'd0;
      pass_hold   <= 1'b0;
    end else begin
      tile_begun  <= tile_begin;
      tile_credit <= tile_credit + credit_added - {9'd0, tile_begun};
      pass_hold   <= pass_hold_next;
    end
  end

  // ------------------------------------------------------------------------
  // Pin registers and skid entry
  // ------------------------------------------------------------------------

  // A is the head. A new word goes to A when A is free, else to B. The
  // clock gates open on the free entry alone, without the input valid, so
  // that no port reaches a gate enable: a gate is clocked well ahead of its
  // registers. An entry loaded without a transfer stays invalid, and B is
  // full only while ready is low.
  wire                  a_free;
  wire                  a_load;
  wire                  b_load;
  wire                  a_valid_next;
  wire                  b_valid_next;
  wire [WORD_WIDTH-1:0] pin_word;

  assign a_free       = ~a_valid | head_pop;
  assign a_load       = a_free;
  assign b_load       = ~a_free & ~b_valid;
  assign a_valid_next = ~a_free | b_valid | transfer;
  assign b_valid_next = (b_valid & ~a_free) | (transfer & ~a_free);
  assign pin_word     = {word_matrix, word_first, frame_position, s_axis_tuser[8:0], s_axis_tdata};

  wire a_clk;
  wire b_clk;

  rs_clock_gate u_a_gate (
    .clk         (core_clk),
    .enable      (a_load),
    .test_enable (scan_en),
    .gated_clk   (a_clk)
  );

  rs_clock_gate u_b_gate (
    .clk         (core_clk),
    .enable      (b_load),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always @(posedge a_clk) begin
    a_word <= b_valid ? b_word : pin_word;
  end

  always @(posedge b_clk) begin
    b_word <= pin_word;
  end

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_valid <= a_valid_next;
      b_valid <= b_valid_next;
    end
  end

  // ready leaves room for the word that may arrive in the next cycle
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~(a_valid_next & b_valid_next) & ~pass_hold_next & ~stream_stop;
    end
  end

  assign s_axis_tready = ready;
  assign head_valid    = a_valid;
  assign head_matrix   = a_word[529];
  assign head_first    = a_word[528];
  assign head_position = a_word[527:521];
  assign head_strip    = a_word[520:512];

  // ------------------------------------------------------------------------
  // Delay line, as deep as the coefficient fetch
  // ------------------------------------------------------------------------

  wire r1_enable;
  wire r1_clk;
  wire r2_clk;
  wire r3_clk;

  assign r1_enable = head_pop & (head_accumulate | head_load);

  rs_clock_gate u_r1_gate (
    .clk         (core_clk),
    .enable      (r1_enable),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  rs_clock_gate u_r2_gate (
    .clk         (core_clk),
    .enable      (r1_accumulate),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  rs_clock_gate u_r3_gate (
    .clk         (core_clk),
    .enable      (r2_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always @(posedge r1_clk) begin
    r1_data <= a_word[511:0];
  end

  always @(posedge r2_clk) begin
    r2_data <= r1_data;
  end

  always @(posedge r3_clk) begin
    r3_data <= r2_data;
  end

  always @(posedge core_clk) begin
    r1_first_tile <= head_first_tile;
    r1_position   <= head_position;
    r2_first_tile <= r1_first_tile;
    r2_address    <= r1_position[5:0];
    r3_first_tile <= r2_first_tile;
    r3_row        <= drain_row;
    r3_address    <= drain_issue ? drain_word : r2_address;
  end

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      r1_accumulate <= 1'b0;
      r1_load       <= 1'b0;
      r2_valid      <= 1'b0;
      r3_valid      <= 1'b0;
      r3_drain      <= 1'b0;
    end else begin
      r1_accumulate <= head_pop & head_accumulate;
      r1_load       <= head_pop & head_load;
      r2_valid      <= r1_accumulate;
      r3_valid      <= r2_valid;
      r3_drain      <= drain_issue;
    end
  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign load_valid   = r1_load;
  assign load_address = r1_position;
  assign load_data    = r1_data;

  // R3 is the repeater stage at the slice ports
  assign slice_in_valid       = r3_valid;
  assign slice_in_data        = r3_data;
  assign slice_coef_addr      = r3_address;
  assign slice_coef_first     = r3_first_tile;
  assign slice_coef_drain     = r3_drain;
  assign slice_coef_drain_row = r3_row;

endmodule
