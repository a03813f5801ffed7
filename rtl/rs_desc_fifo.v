// ==========================================================================
// rs_desc_fifo.v -- descriptor queue from apb_pclk to core_clk
// ==========================================================================

module rs_desc_fifo (
  input  wire        apb_clk,
  input  wire        apb_rst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        scan_en,

  input  wire        push,
  input  wire [95:0] push_data,
  output wire        write_full,
  output wire        write_empty,
  output wire        apb_link_down,
  output wire        apb_clear,

  output reg         desc_valid,
  output reg  [95:0] desc_data,
  input  wire        desc_pop,
  output wire        queue_empty,
  output wire        core_link_down,
  output wire        core_clear
);

  wire        apb_down;
  wire        apb_request;
  wire        apb_ack;
  wire        core_down;
  wire        core_request;
  wire        core_ack;

  reg  [2:0]  write_count;
  reg  [2:0]  write_gray;
  wire [2:0]  write_next;
  wire [2:0]  write_gray_sync;
  wire        push_accept;
  wire [3:0]  entry_write;
  wire [383:0] storage;

  reg  [2:0]  read_count;
  reg  [2:0]  read_gray;
  wire [2:0]  read_next;
  wire [2:0]  read_gray_sync;
  wire        pop_accept;
  wire        head_load;
  wire        head_clk;

  // --------------------------------------------------------------------------
  // Flush handshake
  // --------------------------------------------------------------------------

  rs_cdc_flush u_apb_flush (
    .clk          (apb_clk),
    .rst_n        (apb_rst_n),
    .peer_down    (core_down),
    .peer_request (core_request),
    .peer_ack     (core_ack),
    .down         (apb_down),
    .request      (apb_request),
    .ack          (apb_ack),
    .clear        (apb_clear),
    .link_down    (apb_link_down)
  );

  rs_cdc_flush u_core_flush (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .peer_down    (apb_down),
    .peer_request (apb_request),
    .peer_ack     (apb_ack),
    .down         (core_down),
    .request      (core_request),
    .ack          (core_ack),
    .clear        (core_clear),
    .link_down    (core_link_down)
  );

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  rs_sync #(
    .WIDTH (3)
  ) u_read_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // Four entries: the queue is full when the upper two Gray bits differ
  assign write_full  = apb_link_down | (write_gray == {~read_gray_sync[2:1], read_gray_sync[0]});
  assign write_empty = !apb_link_down & (write_gray == read_gray_sync);

  assign push_accept = push & !write_full;
  assign write_next  = write_count + 3'd1;

  always @(posedge apb_clk) begin
    if (apb_clear) begin
      write_count <= 3'd0;
      write_gray  <= 3'd0;
    end else if (push_accept) begin
      write_count <= write_next;
      write_gray  <= write_next ^ {1'b0, write_next[2:1]};
    end
  end

  // entry storage
  genvar entry;
  generate
    for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
      wire        entry_clk;
      reg  [95:0] word;

      assign entry_write[entry] = push_accept & !apb_clear & (write_count[1:0] == entry);

      rs_clock_gate u_gate (
        .clk         (apb_clk),
        .enable      (entry_write[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= push_data;
      end

      assign storage[96*entry +: 96] = word;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  rs_sync #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign queue_empty = !core_link_down & (read_gray == write_gray_sync);

  assign pop_accept = desc_pop & desc_valid & core_rst_n;
  assign read_next  = read_count + 3'd1;

  always @(posedge core_clk) begin
    if (core_clear) begin
      read_count <= 3'd0;
      read_gray  <= 3'd0;
    end else if (pop_accept) begin
      read_count <= read_next;
      read_gray  <= read_next ^ {1'b0, read_next[2:1]};
    end
  end

  // The head register is loaded from the entry at the read pointer only
  // after the synchronized write pointer has moved past it, and the read
  // pointer advances when the head is taken.
  assign head_load = !core_link_down & !desc_valid & (read_gray != write_gray_sync);

  always @(posedge core_clk) begin
    if (core_link_down) begin
      desc_valid <= 1'b0;
    end else if (pop_accept) begin
      desc_valid <= 1'b0;
    end else if (head_load) begin
      desc_valid <= 1'b1;
    end
  end

  rs_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always @(posedge head_clk) begin
    desc_data <= storage[96*read_count[1:0] +: 96];
  end

endmodule
