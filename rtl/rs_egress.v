// ==========================================================================
// rs_egress.v -- drain buffer and stream output registers
// ==========================================================================

module rs_egress #(
  parameter ROWS = 4
) (
  input  wire              core_clk,
  input  wire              core_rst_n,
  input  wire              scan_en,

  // slice returns
  input  wire              slice_out_valid,
  input  wire [511:0]      slice_out_data,

  // drain flow
  input  wire              drain_issue,
  output reg               drain_credit,
  output wire              output_done,

  // labels of the pass outputs
  input  wire [9*ROWS-1:0] output_strips,
  input  wire [3*ROWS-1:0] output_indexes,
  input  wire [1:0]        output_last,

  // stream output
  output wire [511:0]      m_axis_tdata,
  output wire [15:0]       m_axis_tuser,
  output wire              m_axis_tvalid,
  input  wire              m_axis_tready,
  output wire              m_axis_tlast
);

  // A drain read returns to the pins seven cycles after it is issued (one
  // cycle to the slices, three in them, one entry, one output register),
  // and its credit comes back a cycle later. Six entries and the output
  // register hold every read in flight, so a stall never drops a word.
  localparam ENTRIES     = 6;
  localparam [2:0] CREDITS = 3'd7;

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  reg  [ENTRIES-1:0]   write_slot;
  reg  [ENTRIES-1:0]   read_slot;
  reg  [2:0]           stored;
  reg  [2:0]           outstanding;

  reg                  out_valid;
  reg  [511:0]         out_data;
  reg  [15:0]          out_user;
  reg                  out_last;
  reg                  out_final;
  reg  [5:0]           label_word;
  reg  [1:0]           label_output;

  wire                 out_transfer;
  wire                 out_load;

  // ------------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------------

  // The logic enters and leaves reset one cycle after the valid register,
  // so no word leaves while the logic behind the port is in reset.
  reg logic_rst_n;

  always @(posedge core_clk) begin
    logic_rst_n <= core_rst_n;
  end

  assign out_transfer = out_valid & m_axis_tready;
  assign out_load     = (stored != 3'd0) & (~out_valid | m_axis_tready);

  // ------------------------------------------------------------------------
  // Entries, written straight from the slices
  // ------------------------------------------------------------------------

  wire [512*ENTRIES-1:0] entry_masked;

  genvar e;
  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
      wire        entry_clk;
      reg [511:0] data;

      rs_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (slice_out_valid & write_slot[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= slice_out_data;
      end

      assign entry_masked[512*e +: 512] = data & {512{read_slot[e]}};
    end
  endgenerate

  reg [511:0] entry_selected;
  integer     slot;

  always @(*) begin
    entry_selected = 512'd0;
    for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
      entry_selected = entry_selected | entry_masked[512*slot +: 512];
    end
  end

  // ------------------------------------------------------------------------
  // Pointers and credits
  // ------------------------------------------------------------------------

  wire [2:0] outstanding_next;

  assign outstanding_next = outstanding + {2'd0, drain_issue} - {2'd0, out_transfer};

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      write_slot   <= {{(ENTRIES-1){1'b0}}, 1'b1};
      read_slot    <= {{(ENTRIES-1){1'b0}}, 1'b1};
      stored       <= 3'd0;
      outstanding  <= 3'd0;
      drain_credit <= 1'b1;
    end else begin
      if (slice_out_valid) begin
        write_slot <= {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]};
      end
      if (out_load) begin
        read_slot <= {read_slot[ENTRIES-2:0], read_slot[ENTRIES-1]};
      end
      stored       <= stored + {2'd0, slice_out_valid} - {2'd0, out_load};
      outstanding  <= outstanding_next;
      drain_credit <= (outstanding_next != CREDITS);
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------

  // The gate opens while a word is stored, and the register loads only on
  // out_load. m_axis_tready then reaches a multiplexer select, not the gate
  // enable, since a gate is clocked well ahead of its registers.
  wire out_clk;
  wire out_open;

  assign out_open = (stored != 3'd0);

  rs_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_open),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    if (out_load) begin
      out_data <= entry_selected;
    end
  end

  // labels follow the order of the drain: outputs 0 to q-1, words 0 to 63
  wire label_tile_end;
  wire label_pass_end;

  assign label_tile_end = (label_word == 6'd63);
  assign label_pass_end = label_tile_end & (label_output == output_last);

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      out_user     <= 16'd0;
      out_last     <= 1'b0;
      out_final    <= 1'b0;
      label_word   <= 6'd0;
      label_output <= 2'd0;
    end else begin
      if (out_load) begin
        out_user   <= {4'd0, output_indexes[3*label_output +: 3], output_strips[9*label_output +: 9]};
        out_last   <= label_tile_end;
        out_final  <= label_pass_end;
        label_word <= label_word + 6'd1;
        if (label_pass_end) begin
          label_output <= 2'd0;
        end else if (label_tile_end) begin
          label_output <= label_output + 2'd1;
        end
      end
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (m_axis_tready) begin
      out_valid <= 1'b0;
    end
  end

  // the next pass may take its first word in the following cycle
  assign output_done = out_transfer & out_final;

  assign m_axis_tdata  = out_data;
  assign m_axis_tuser  = out_user;
  assign m_axis_tvalid = out_valid;
  assign m_axis_tlast  = out_last;

endmodule
