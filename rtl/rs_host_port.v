// ==========================================================================
// rs_host_port.v -- APB domain and its crossings to core_clk
// ==========================================================================

module rs_host_port #(
  parameter ROWS = 4
) (
  input  wire        apb_pclk,
  input  wire        apb_presetn,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  input  wire [2:0]  apb_pprot,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output wire        apb_irq,

  input  wire        core_clk,
  input  wire        core_rst_n,
  output wire        desc_valid,
  output wire [95:0] desc_data,
  input  wire        desc_pop,
  output wire        queue_empty,
  input  wire [15:0] event_pulse,
  input  wire        status_pass_active,
  input  wire        status_solve_active,
  input  wire        status_matrix_valid,
  input  wire        status_matrix_solved,
  input  wire        status_mbist_busy,
  output wire        solve_abort,
  output wire        mbist_start,
  input  wire [23:0] mbist_result,
  output wire        bank_request,
  output wire        bank_write,
  output wire [2:0]  bank_select,
  output wire [6:0]  bank_address,
  output wire [63:0] bank_wdata,
  input  wire        bank_done,
  input  wire        bank_refused,
  input  wire [63:0] bank_rdata,

  input  wire        scan_en
);

  wire        apb_rst_n;
  wire        apb_link_down;
  wire        apb_clear;
  wire        core_link_down;
  wire        core_clear;

  wire        push;
  wire [95:0] push_data;
  wire        write_full;
  wire        write_empty;

  wire        event_receive;
  wire [15:0] event_set;
  wire [2:0]  pass_increment;
  wire [2:0]  solve_increment;
  wire [23:0] mbist_fail;
  wire [4:0]  status_sync;

  wire        abort_request;
  wire        mbist_request;

  wire        apb_bank_start;
  wire        apb_bank_write;
  wire [2:0]  apb_bank_select;
  wire [6:0]  apb_bank_address;
  wire [63:0] apb_bank_wdata;
  wire        apb_bank_done;
  wire        apb_bank_error;
  wire [63:0] apb_bank_rdata;

  // --------------------------------------------------------------------------
  // APB reset
  // --------------------------------------------------------------------------

  rs_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .pin_rst_n (apb_presetn),
    .rst_n     (apb_rst_n)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  rs_apb_regs #(
    .ROWS (ROWS)
  ) u_regs (
    .apb_pclk        (apb_pclk),
    .rst_n           (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .core_reset      (apb_link_down),
    .queue_empty     (write_empty),
    .queue_full      (write_full),
    .push            (push),
    .push_data       (push_data),
    .event_receive   (event_receive),
    .event_set       (event_set),
    .pass_increment  (pass_increment),
    .solve_increment (solve_increment),
    .mbist_result    (mbist_fail),
    .pass_active     (status_sync[0]),
    .solve_active    (status_sync[1]),
    .matrix_valid    (status_sync[2]),
    .matrix_solved   (status_sync[3]),
    .mbist_busy      (status_sync[4]),
    .solve_abort     (abort_request),
    .mbist_start     (mbist_request),
    .bank_start      (apb_bank_start),
    .bank_write      (apb_bank_write),
    .bank_select     (apb_bank_select),
    .bank_address    (apb_bank_address),
    .bank_wdata      (apb_bank_wdata),
    .bank_done       (apb_bank_done),
    .bank_error      (apb_bank_error),
    .bank_rdata      (apb_bank_rdata)
  );

  // --------------------------------------------------------------------------
  // Descriptor queue and flush handshake
  // --------------------------------------------------------------------------

  rs_desc_fifo u_queue (
    .apb_clk        (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .push           (push),
    .push_data      (push_data),
    .write_full     (write_full),
    .write_empty    (write_empty),
    .apb_link_down  (apb_link_down),
    .apb_clear      (apb_clear),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_pop       (desc_pop),
    .queue_empty    (queue_empty),
    .core_link_down (core_link_down),
    .core_clear     (core_clear)
  );

  // --------------------------------------------------------------------------
  // Core to APB
  // --------------------------------------------------------------------------

  rs_cdc_event u_event (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_link_down   (core_link_down),
    .core_clear       (core_clear),
    .scan_en          (scan_en),
    .event_pulse      (event_pulse),
    .mbist_result     (mbist_result),
    .apb_clk          (apb_pclk),
    .apb_link_down    (apb_link_down),
    .apb_clear        (apb_clear),
    .apb_receive      (event_receive),
    .apb_event        (event_set),
    .apb_pass_count   (pass_increment),
    .apb_solve_count  (solve_increment),
    .apb_mbist_result (mbist_fail)
  );

  rs_sync #(
    .WIDTH (5)
  ) u_status_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     ({status_mbist_busy, status_matrix_solved, status_matrix_valid,
             status_solve_active, status_pass_active}),
    .q     (status_sync)
  );

  // --------------------------------------------------------------------------
  // APB to core
  // --------------------------------------------------------------------------

  rs_cdc_pulse #(
    .WIDTH (2)
  ) u_action (
    .source_clk            (apb_pclk),
    .source_clear          (apb_clear),
    .source_pulse          ({mbist_request, abort_request}),
    .destination_clk       (core_clk),
    .destination_link_down (core_link_down),
    .destination_pulse     ({mbist_start, solve_abort})
  );

  rs_cdc_bank u_bank (
    .apb_clk        (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_link_down  (apb_link_down),
    .apb_clear      (apb_clear),
    .apb_start      (apb_bank_start),
    .apb_write      (apb_bank_write),
    .apb_select     (apb_bank_select),
    .apb_address    (apb_bank_address),
    .apb_wdata      (apb_bank_wdata),
    .apb_done       (apb_bank_done),
    .apb_error      (apb_bank_error),
    .apb_rdata      (apb_bank_rdata),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_link_down (core_link_down),
    .core_clear     (core_clear),
    .scan_en        (scan_en),
    .bank_request   (bank_request),
    .bank_write     (bank_write),
    .bank_select    (bank_select),
    .bank_address   (bank_address),
    .bank_wdata     (bank_wdata),
    .bank_done      (bank_done),
    .bank_refused   (bank_refused),
    .bank_rdata     (bank_rdata)
  );

endmodule
