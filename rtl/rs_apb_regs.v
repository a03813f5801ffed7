// ==========================================================================
// rs_apb_regs.v -- APB4 register file of the engine
// ==========================================================================

module rs_apb_regs #(
  parameter ROWS = 4
) (
  input  wire        apb_pclk,
  input  wire        rst_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  output reg  [31:0] apb_prdata,
  output wire        apb_pready,
  output reg         apb_pslverr,
  output reg         apb_irq,

  input  wire        core_reset,
  input  wire        queue_empty,
  input  wire        queue_full,
  output wire        push,
  output wire [95:0] push_data,

  input  wire        event_receive,
  input  wire [15:0] event_set,
  input  wire [2:0]  pass_increment,
  input  wire [2:0]  solve_increment,
  input  wire [23:0] mbist_result,
  input  wire        pass_active,
  input  wire        solve_active,
  input  wire        matrix_valid,
  input  wire        matrix_solved,
  input  wire        mbist_busy,

  output wire        solve_abort,
  output wire        mbist_start,

  output wire        bank_start,
  output wire        bank_write,
  output wire [2:0]  bank_select,
  output wire [6:0]  bank_address,
  output wire [63:0] bank_wdata,
  input  wire        bank_done,
  input  wire        bank_error,
  input  wire [63:0] bank_rdata
);

  // --------------------------------------------------------------------------
  // Address map (word index)
  // --------------------------------------------------------------------------

  localparam [9:0] ID            = 10'h000;
  localparam [9:0] CTRL          = 10'h001;
  localparam [9:0] STATUS        = 10'h002;
  localparam [9:0] EVENT         = 10'h003;
  localparam [9:0] IRQ_ENABLE    = 10'h004;
  localparam [9:0] PASS_COUNT    = 10'h005;
  localparam [9:0] SOLVE_COUNT   = 10'h006;
  localparam [9:0] DESC0         = 10'h008;
  localparam [9:0] DESC1         = 10'h009;
  localparam [9:0] DESC2         = 10'h00A;
  localparam [9:0] MBIST_CTRL    = 10'h00C;
  localparam [9:0] MBIST_RESULT  = 10'h00D;
  localparam [9:0] BANK_ADDR     = 10'h010;
  localparam [9:0] BANK_WDATA_LO = 10'h011;
  localparam [9:0] BANK_WDATA_HI = 10'h012;
  localparam [9:0] BANK_CMD      = 10'h013;
  localparam [9:0] BANK_RDATA_LO = 10'h014;
  localparam [9:0] BANK_RDATA_HI = 10'h015;

  localparam [31:0] ID_VALUE   = 32'h5253_0100 + ROWS;
  localparam [15:0] EVENT_MASK = 16'hFF07;

  wire [9:0]  word;
  wire [31:0] strobe_mask;
  reg         mapped;
  reg  [31:0] read_value;

  reg         response_ready;
  wire        evaluate;
  wire        transfer_end;
  wire        write_end;
  wire        push_request;
  wire        start_request;
  wire        bank_request;
  reg         bank_wait;
  reg         bank_read;
  reg         push_allowed;
  reg         push_dropped;
  reg         start_allowed;
  wire        queue_error;

  reg  [15:0] event_flags;
  wire [15:0] event_clear;
  wire [15:0] event_raise;
  wire [15:0] event_next;
  reg  [15:0] irq_enable;
  wire [15:0] irq_enable_next;
  reg  [15:0] pass_count;
  reg  [15:0] solve_count;
  reg  [31:0] desc0;
  reg  [31:0] desc1;
  reg  [31:0] desc2;
  wire [31:0] desc2_written;
  reg  [23:0] mbist_fail;
  reg         mbist_valid;
  reg         mbist_busy_seen;
  reg  [6:0]  address_word;
  reg  [2:0]  address_bank;
  reg  [31:0] wdata_low;
  reg  [31:0] wdata_high;
  reg  [31:0] rdata_low;
  reg  [31:0] rdata_high;

  assign word        = apb_paddr[11:2];
  assign strobe_mask = {{8{apb_pstrb[3]}}, {8{apb_pstrb[2]}}, {8{apb_pstrb[1]}}, {8{apb_pstrb[0]}}};

  // --------------------------------------------------------------------------
  // Read decode
  // --------------------------------------------------------------------------

  // Write-only registers read as 0 without an error.
  always @(*) begin
    mapped     = 1'b1;
    read_value = 32'd0;
    case (word)
      ID: begin
        read_value = ID_VALUE;
      end
      CTRL: begin
        read_value = 32'd0;
      end
      STATUS: begin
        read_value = {24'd0, core_reset, mbist_busy, matrix_solved, matrix_valid,
                      solve_active, pass_active, queue_full, queue_empty};
      end
      EVENT: begin
        read_value = {16'd0, event_flags};
      end
      IRQ_ENABLE: begin
        read_value = {16'd0, irq_enable};
      end
      PASS_COUNT: begin
        read_value = {16'd0, pass_count};
      end
      SOLVE_COUNT: begin
        read_value = {16'd0, solve_count};
      end
      DESC0: begin
        read_value = desc0;
      end
      DESC1: begin
        read_value = desc1;
      end
      DESC2: begin
        read_value = desc2;
      end
      MBIST_CTRL: begin
        read_value = 32'd0;
      end
      MBIST_RESULT: begin
        read_value = {mbist_valid, 7'd0, mbist_fail};
      end
      BANK_ADDR: begin
        read_value = {21'd0, address_bank, 1'b0, address_word};
      end
      BANK_WDATA_LO: begin
        read_value = wdata_low;
      end
      BANK_WDATA_HI: begin
        read_value = wdata_high;
      end
      BANK_CMD: begin
        read_value = 32'd0;
      end
      BANK_RDATA_LO: begin
        read_value = rdata_low;
      end
      BANK_RDATA_HI: begin
        read_value = rdata_high;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  // The response is decided at the end of the setup phase and registered,
  // so the access phase has no wait state. An access phase that finds no
  // response ready, such as the first one after reset, is decided in the
  // same way one cycle later. Ready is masked by the reset itself so that
  // no transfer completes in the cycle the reset arrives.
  assign apb_pready   = response_ready & rst_n;
  assign evaluate     = rst_n & apb_psel & !response_ready & !bank_wait;
  assign transfer_end = rst_n & apb_psel & apb_penable & apb_pready;
  assign write_end    = transfer_end & apb_pwrite;

  assign push_request  = evaluate & apb_pwrite & (word == DESC2);
  assign start_request = evaluate & apb_pwrite & (word == MBIST_CTRL) & apb_pwdata[0];
  assign bank_request  = evaluate & apb_pwrite & (word == BANK_CMD);
  assign bank_start    = bank_request & !core_reset;

  always @(posedge apb_pclk) begin
    if (!rst_n) begin
      response_ready <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= 32'd0;
      bank_wait      <= 1'b0;
      push_allowed   <= 1'b0;
      push_dropped   <= 1'b0;
      start_allowed  <= 1'b0;
    end else if (transfer_end) begin
      response_ready <= 1'b0;
      apb_pslverr    <= 1'b0;
      apb_prdata     <= 32'd0;
      push_allowed   <= 1'b0;
      push_dropped   <= 1'b0;
      start_allowed  <= 1'b0;
    end else if (bank_wait) begin
      if (bank_done) begin
        response_ready <= 1'b1;
        apb_pslverr    <= bank_error;
        bank_wait      <= 1'b0;
      end
    end else if (evaluate) begin
      response_ready <= !bank_start;
      apb_pslverr    <= !mapped | ((push_request | start_request | bank_request) & core_reset)
                        | (push_request & queue_full);
      apb_prdata     <= apb_pwrite ? 32'd0 : read_value;
      bank_wait      <= bank_start;
      push_allowed   <= push_request & !core_reset & !queue_full;
      push_dropped   <= push_request & !core_reset & queue_full;
      start_allowed  <= start_request & !core_reset;
    end
  end

  // --------------------------------------------------------------------------
  // Actions
  // --------------------------------------------------------------------------

  // Pulses to the core are not sent while the crossing is flushed, because
  // the toggle that carries them is being cleared.
  assign push        = transfer_end & push_allowed;
  assign push_data   = {desc2_written, desc1, desc0};
  assign queue_error = transfer_end & push_dropped;
  assign mbist_start = transfer_end & start_allowed & !core_reset;
  assign solve_abort = write_end & (word == CTRL) & apb_pwdata[0] & !core_reset;

  assign desc2_written = (desc2 & ~strobe_mask) | (apb_pwdata & strobe_mask);

  always @(posedge apb_pclk) begin
    if (!rst_n) begin
      desc0 <= 32'd0;
      desc1 <= 32'd0;
      desc2 <= 32'd0;
    end else if (write_end) begin
      if (word == DESC0) begin
        desc0 <= (desc0 & ~strobe_mask) | (apb_pwdata & strobe_mask);
      end
      if (word == DESC1) begin
        desc1 <= (desc1 & ~strobe_mask) | (apb_pwdata & strobe_mask);
      end
      if (word == DESC2) begin
        desc2 <= desc2_written;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events and interrupt
  // --------------------------------------------------------------------------

  assign event_clear = (write_end & (word == EVENT)) ? (apb_pwdata[15:0] & strobe_mask[15:0]) : 16'd0;
  assign event_raise = (event_receive ? event_set : 16'd0) | {3'd0, queue_error, 12'd0};
  assign event_next  = ((event_flags & ~event_clear) | event_raise) & EVENT_MASK;

  assign irq_enable_next = (write_end & (word == IRQ_ENABLE))
                           ? ((irq_enable & ~strobe_mask[15:0]) | (apb_pwdata[15:0] & strobe_mask[15:0])) & EVENT_MASK
                           : irq_enable;

  // The interrupt is registered from the next values, so it follows EVENT
  // and IRQ_ENABLE without a cycle of lag.
  always @(posedge apb_pclk) begin
    if (!rst_n) begin
      event_flags <= 16'd0;
      irq_enable  <= 16'd0;
      apb_irq     <= 1'b0;
    end else begin
      event_flags <= event_next;
      irq_enable  <= irq_enable_next;
      apb_irq     <= |(event_next & irq_enable_next);
    end
  end

  // counters, cleared while the core is in reset
  always @(posedge apb_pclk) begin
    if (!rst_n | core_reset) begin
      pass_count  <= 16'd0;
      solve_count <= 16'd0;
    end else if (event_receive) begin
      pass_count  <= pass_count + {13'd0, pass_increment};
      solve_count <= solve_count + {13'd0, solve_increment};
    end
  end

  // --------------------------------------------------------------------------
  // MBIST result
  // --------------------------------------------------------------------------

  // The valid bit drops when a new test is seen to start, not on the busy
  // level, which may cross later than the done event.
  always @(posedge apb_pclk) begin
    if (!rst_n) begin
      mbist_busy_seen <= 1'b0;
      mbist_fail      <= 24'd0;
      mbist_valid     <= 1'b0;
    end else begin
      mbist_busy_seen <= mbist_busy;
      if (event_receive & event_set[2]) begin
        mbist_fail  <= mbist_result;
        mbist_valid <= 1'b1;
      end else if (mbist_busy & !mbist_busy_seen) begin
        mbist_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank access
  // --------------------------------------------------------------------------

  always @(posedge apb_pclk) begin
    if (!rst_n) begin
      address_word <= 7'd0;
      address_bank <= 3'd0;
      wdata_low    <= 32'd0;
      wdata_high   <= 32'd0;
    end else if (write_end) begin
      if ((word == BANK_ADDR) & apb_pstrb[0]) begin
        address_word <= apb_pwdata[6:0];
      end
      if ((word == BANK_ADDR) & apb_pstrb[1]) begin
        address_bank <= apb_pwdata[10:8];
      end
      if (word == BANK_WDATA_LO) begin
        wdata_low <= (wdata_low & ~strobe_mask) | (apb_pwdata & strobe_mask);
      end
      if (word == BANK_WDATA_HI) begin
        wdata_high <= (wdata_high & ~strobe_mask) | (apb_pwdata & strobe_mask);
      end
    end
  end

  assign bank_write   = apb_pwdata[0];
  assign bank_select  = address_bank;
  assign bank_address = address_word;
  assign bank_wdata   = {wdata_high, wdata_low};

  always @(posedge apb_pclk) begin
    if (bank_start) begin
      bank_read <= !apb_pwdata[0];
    end
  end

  always @(posedge apb_pclk) begin
    if (!rst_n) begin
      rdata_low  <= 32'd0;
      rdata_high <= 32'd0;
    end else if (bank_wait & bank_done & bank_read & !bank_error) begin
      rdata_low  <= bank_rdata[31:0];
      rdata_high <= bank_rdata[63:32];
    end
  end

endmodule
