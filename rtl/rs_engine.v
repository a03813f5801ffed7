// ==========================================================================
// rs_engine.v -- GF(2^16) Reed-Solomon erasure engine, top level
// ==========================================================================

module rs_engine #(
  parameter ROWS = 4
) (
  input  wire         core_clk,
  input  wire         core_rst_n,

  // stream input
  input  wire [511:0] s_axis_tdata,
  input  wire [15:0]  s_axis_tuser,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,
  input  wire         s_axis_tlast,

  // stream output
  output wire [511:0] m_axis_tdata,
  output wire [15:0]  m_axis_tuser,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,
  output wire         m_axis_tlast,

  // APB
  input  wire         apb_pclk,
  input  wire         apb_presetn,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  input  wire [3:0]   apb_pstrb,
  input  wire [2:0]   apb_pprot,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  output wire         apb_irq,

  // test
  input  wire         scan_en,
  input  wire [9:0]   scan_in,
  output wire [9:0]   scan_out
);

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  wire              core_reset_n;

  // ingress and sequencer
  wire              head_valid;
  wire              head_first;
  wire              head_matrix;
  wire [6:0]        head_position;
  wire [8:0]        head_strip;
  wire              head_pop;
  wire              head_accumulate;
  wire              head_load;
  wire              head_first_tile;
  wire              pass_start;
  wire [9:0]        pass_tiles;
  wire              pass_finish;
  wire              stream_stop;
  wire              frame_error;

  // slice ports, after the repeater stage
  wire              slice_in_valid;
  wire [511:0]      slice_in_data;
  wire [5:0]        slice_coef_addr;
  wire              slice_coef_first;
  wire              slice_coef_drain;
  wire [1:0]        slice_coef_drain_row;
  wire [16*ROWS-1:0] slice_coef_value;
  wire [3:0]        slice_out_valid;
  wire [511:0]      slice_out_data;
  wire [3:0]        slice_bist_busy;
  wire [15:0]       slice_bist_fail;

  // drain
  wire              drain_issue;
  wire [1:0]        drain_row;
  wire [5:0]        drain_word;
  wire              drain_credit;
  wire              output_done;
  wire [9*ROWS-1:0] output_strips;
  wire [3*ROWS-1:0] output_indexes;
  wire [1:0]        output_last;

  // coefficients
  wire              tile_fetch;
  wire              tile_bank_ok;
  wire              buffer_enable;
  wire [3*ROWS-1:0] row_select;
  wire [ROWS-1:0]   row_enable;
  wire              fill_start;
  wire [8:0]        fill_span;
  wire              fill_exclude;
  wire              fill_busy;
  wire              column_miss;
  wire              coef_read;
  wire [8:0]        coef_column;
  wire [127:0]      coef_symbols;

  // solver
  wire              load_valid;
  wire [6:0]        load_address;
  wire [511:0]      load_data;
  wire              solve_start;
  wire [3:0]        solve_count;
  wire [71:0]       solve_erased;
  wire              solver_abort;
  wire              solve_done;
  wire              solve_failed;
  wire [23:0]       pivot_map;
  wire              apb_request;
  wire              apb_grant;
  wire [63:0]       apb_rdata;
  wire              bist_start;
  wire              solver_bist_busy;
  wire [7:0]        solver_bist_fail;

  // host port
  wire              desc_valid;
  wire [95:0]       desc_data;
  wire              desc_pop;
  wire              queue_empty;
  wire [15:0]       event_pulse;
  wire              status_pass_active;
  wire              status_solve_active;
  wire              status_matrix_valid;
  wire              status_matrix_solved;
  wire              status_mbist_busy;
  wire              solve_abort;
  wire              mbist_start;
  wire              bank_request;
  wire              bank_write;
  wire [2:0]        bank_select;
  wire [6:0]        bank_address;
  wire [63:0]       bank_wdata;
  wire              bank_done;
  wire              bank_refused;

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  rs_reset_sync u_core_reset (
    .clk       (core_clk),
    .pin_rst_n (core_rst_n),
    .rst_n     (core_reset_n)
  );

  // ------------------------------------------------------------------------
  // Stream input
  // ------------------------------------------------------------------------

  rs_ingress u_ingress (
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .scan_en              (scan_en),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .s_axis_tlast         (s_axis_tlast),
    .head_valid           (head_valid),
    .head_first           (head_first),
    .head_matrix          (head_matrix),
    .head_position        (head_position),
    .head_strip           (head_strip),
    .head_pop             (head_pop),
    .head_accumulate      (head_accumulate),
    .head_load            (head_load),
    .head_first_tile      (head_first_tile),
    .pass_start           (pass_start),
    .pass_tiles           (pass_tiles),
    .pass_finish          (pass_finish),
    .stream_stop          (stream_stop),
    .frame_error          (frame_error),
    .load_valid           (load_valid),
    .load_address         (load_address),
    .load_data            (load_data),
    .drain_issue          (drain_issue),
    .drain_row            (drain_row),
    .drain_word           (drain_word),
    .slice_in_valid       (slice_in_valid),
    .slice_in_data        (slice_in_data),
    .slice_coef_addr      (slice_coef_addr),
    .slice_coef_first     (slice_coef_first),
    .slice_coef_drain     (slice_coef_drain),
    .slice_coef_drain_row (slice_coef_drain_row)
  );

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  rs_sequencer #(
    .ROWS (ROWS)
  ) u_sequencer (
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .desc_valid           (desc_valid),
    .desc_data            (desc_data),
    .desc_pop             (desc_pop),
    .queue_empty          (queue_empty),
    .head_valid           (head_valid),
    .head_first           (head_first),
    .head_matrix          (head_matrix),
    .head_position        (head_position[5:0]),
    .head_pop             (head_pop),
    .head_accumulate      (head_accumulate),
    .head_load            (head_load),
    .head_first_tile      (head_first_tile),
    .pass_start           (pass_start),
    .pass_tiles           (pass_tiles),
    .pass_finish          (pass_finish),
    .stream_stop          (stream_stop),
    .frame_error          (frame_error),
    .load_valid           (load_valid),
    .load_address         (load_address),
    .tile_fetch           (tile_fetch),
    .tile_bank_ok         (tile_bank_ok),
    .buffer_enable        (buffer_enable),
    .row_select           (row_select),
    .row_enable           (row_enable),
    .fill_start           (fill_start),
    .fill_span            (fill_span),
    .fill_exclude         (fill_exclude),
    .fill_busy            (fill_busy),
    .column_miss          (column_miss),
    .drain_issue          (drain_issue),
    .drain_row            (drain_row),
    .drain_word           (drain_word),
    .drain_credit         (drain_credit),
    .output_done          (output_done),
    .output_strips        (output_strips),
    .output_indexes       (output_indexes),
    .output_last          (output_last),
    .solve_start          (solve_start),
    .solve_count          (solve_count),
    .solve_erased         (solve_erased),
    .solver_abort         (solver_abort),
    .solve_done           (solve_done),
    .solve_failed         (solve_failed),
    .pivot_map            (pivot_map),
    .apb_request          (apb_request),
    .apb_grant            (apb_grant),
    .bist_start           (bist_start),
    .bist_busy            ({solver_bist_busy, slice_bist_busy}),
    .event_pulse          (event_pulse),
    .status_pass_active   (status_pass_active),
    .status_solve_active  (status_solve_active),
    .status_matrix_valid  (status_matrix_valid),
    .status_matrix_solved (status_matrix_solved),
    .status_mbist_busy    (status_mbist_busy),
    .solve_abort          (solve_abort),
    .mbist_start          (mbist_start),
    .bank_request         (bank_request),
    .bank_write           (bank_write),
    .bank_done            (bank_done),
    .bank_refused         (bank_refused)
  );

  // ------------------------------------------------------------------------
  // Coefficient broadcast
  // ------------------------------------------------------------------------

  rs_coef_broadcast #(
    .ROWS (ROWS)
  ) u_coef (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .scan_en       (scan_en),
    .tile_fetch    (tile_fetch),
    .tile_strip    (head_strip),
    .tile_bank_ok  (tile_bank_ok),
    .buffer_enable (buffer_enable),
    .column_miss   (column_miss),
    .row_select    (row_select),
    .row_enable    (row_enable),
    .fill_start    (fill_start),
    .fill_span     (fill_span),
    .fill_exclude  (fill_exclude),
    .erased_count  (solve_count),
    .erased_strips (solve_erased),
    .fill_busy     (fill_busy),
    .coef_read     (coef_read),
    .coef_column   (coef_column),
    .coef_symbols  (coef_symbols),
    .coef_value    (slice_coef_value)
  );

  // ------------------------------------------------------------------------
  // Column slices
  // ------------------------------------------------------------------------

  rs_slice u_slice0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .in_valid       (slice_in_valid),
    .in_data        (slice_in_data[127:0]),
    .coef_addr      (slice_coef_addr),
    .coef_first     (slice_coef_first),
    .coef_value     (slice_coef_value),
    .coef_drain     (slice_coef_drain),
    .coef_drain_row (slice_coef_drain_row),
    .out_valid      (slice_out_valid[0]),
    .out_data       (slice_out_data[127:0]),
    .bist_start     (bist_start),
    .bist_busy      (slice_bist_busy[0]),
    .bist_fail      (slice_bist_fail[3:0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       ()
  );

  rs_slice u_slice1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .in_valid       (slice_in_valid),
    .in_data        (slice_in_data[255:128]),
    .coef_addr      (slice_coef_addr),
    .coef_first     (slice_coef_first),
    .coef_value     (slice_coef_value),
    .coef_drain     (slice_coef_drain),
    .coef_drain_row (slice_coef_drain_row),
    .out_valid      (slice_out_valid[1]),
    .out_data       (slice_out_data[255:128]),
    .bist_start     (bist_start),
    .bist_busy      (slice_bist_busy[1]),
    .bist_fail      (slice_bist_fail[7:4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       ()
  );

  rs_slice u_slice2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .in_valid       (slice_in_valid),
    .in_data        (slice_in_data[383:256]),
    .coef_addr      (slice_coef_addr),
    .coef_first     (slice_coef_first),
    .coef_value     (slice_coef_value),
    .coef_drain     (slice_coef_drain),
    .coef_drain_row (slice_coef_drain_row),
    .out_valid      (slice_out_valid[2]),
    .out_data       (slice_out_data[383:256]),
    .bist_start     (bist_start),
    .bist_busy      (slice_bist_busy[2]),
    .bist_fail      (slice_bist_fail[11:8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       ()
  );

  rs_slice u_slice3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .in_valid       (slice_in_valid),
    .in_data        (slice_in_data[511:384]),
    .coef_addr      (slice_coef_addr),
    .coef_first     (slice_coef_first),
    .coef_value     (slice_coef_value),
    .coef_drain     (slice_coef_drain),
    .coef_drain_row (slice_coef_drain_row),
    .out_valid      (slice_out_valid[3]),
    .out_data       (slice_out_data[511:384]),
    .bist_start     (bist_start),
    .bist_busy      (slice_bist_busy[3]),
    .bist_fail      (slice_bist_fail[15:12]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       ()
  );

  // ------------------------------------------------------------------------
  // Stream output
  // ------------------------------------------------------------------------

  // the slices drain in lockstep, so slice 0 marks every returned word
  rs_egress #(
    .ROWS (ROWS)
  ) u_egress (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .slice_out_valid (slice_out_valid[0]),
    .slice_out_data  (slice_out_data),
    .drain_issue     (drain_issue),
    .drain_credit    (drain_credit),
    .output_done     (output_done),
    .output_strips   (output_strips),
    .output_indexes  (output_indexes),
    .output_last     (output_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tlast    (m_axis_tlast)
  );

  // ------------------------------------------------------------------------
  // Matrix solver
  // ------------------------------------------------------------------------

  rs_solver u_solver (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .coef_read    (coef_read),
    .coef_column  (coef_column),
    .coef_symbols (coef_symbols),
    .load_valid   (load_valid),
    .load_address (load_address),
    .load_data    (load_data),
    .solve_start  (solve_start),
    .solve_count  (solve_count),
    .solve_erased (solve_erased),
    .solve_abort  (solver_abort),
    .solve_busy   (),
    .solve_done   (solve_done),
    .solve_failed (solve_failed),
    .pivot_map    (pivot_map),
    .apb_request  (apb_request),
    .apb_write    (bank_write),
    .apb_bank     (bank_select),
    .apb_address  (bank_address),
    .apb_wdata    (bank_wdata),
    .apb_grant    (apb_grant),
    .apb_rdata    (apb_rdata),
    .bist_start   (bist_start),
    .bist_busy    (solver_bist_busy),
    .bist_fail    (solver_bist_fail),
    .scan_en      (scan_en)
  );

  // ------------------------------------------------------------------------
  // Host port
  // ------------------------------------------------------------------------

  rs_host_port #(
    .ROWS (ROWS)
  ) u_host (
    .apb_pclk             (apb_pclk),
    .apb_presetn          (apb_presetn),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_pprot            (apb_pprot),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .core_clk             (core_clk),
    .core_rst_n           (core_reset_n),
    .desc_valid           (desc_valid),
    .desc_data            (desc_data),
    .desc_pop             (desc_pop),
    .queue_empty          (queue_empty),
    .event_pulse          (event_pulse),
    .status_pass_active   (status_pass_active),
    .status_solve_active  (status_solve_active),
    .status_matrix_valid  (status_matrix_valid),
    .status_matrix_solved (status_matrix_solved),
    .status_mbist_busy    (status_mbist_busy),
    .solve_abort          (solve_abort),
    .mbist_start          (mbist_start),
    .mbist_result         ({solver_bist_fail, slice_bist_fail}),
    .bank_request         (bank_request),
    .bank_write           (bank_write),
    .bank_select          (bank_select),
    .bank_address         (bank_address),
    .bank_wdata           (bank_wdata),
    .bank_done            (bank_done),
    .bank_refused         (bank_refused),
    .bank_rdata           (apb_rdata),
    .scan_en              (scan_en)
  );

  // chains are stitched by the flow
  assign scan_out = 10'd0;

endmodule
