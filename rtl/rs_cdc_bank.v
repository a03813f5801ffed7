// ==========================================================================
// rs_cdc_bank.v -- APB matrix bank access handshake to core_clk
// ==========================================================================

module rs_cdc_bank (
  input  wire        apb_clk,
  input  wire        apb_rst_n,
  input  wire        apb_link_down,
  input  wire        apb_clear,
  input  wire        apb_start,
  input  wire        apb_write,
  input  wire [2:0]  apb_select,
  input  wire [6:0]  apb_address,
  input  wire [63:0] apb_wdata,
  output wire        apb_done,
  output wire        apb_error,
  output wire [63:0] apb_rdata,

  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        core_link_down,
  input  wire        core_clear,
  input  wire        scan_en,
  output wire        bank_request,
  output reg         bank_write,
  output reg  [2:0]  bank_select,
  output reg  [6:0]  bank_address,
  output reg  [63:0] bank_wdata,
  input  wire        bank_done,
  input  wire        bank_refused,
  input  wire [63:0] bank_rdata
);

  localparam [1:0] IDLE = 2'b00;
  localparam [1:0] BUSY = 2'b01;
  localparam [1:0] HELD = 2'b10;

  reg         waiting;
  reg         command_write;
  reg         request;
  wire        acknowledge_sync;
  wire        answered;

  wire        request_sync;
  reg  [1:0]  state;
  reg         abandoned;
  reg         acknowledge;
  wire        start;
  wire        finish;
  wire        command_clk;
  wire        answer_clk;
  reg         answer_refused;
  reg  [63:0] answer_rdata;

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  rs_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign answered  = request & acknowledge_sync;
  assign apb_done  = waiting & (apb_link_down | answered);
  assign apb_error = apb_link_down | answer_refused;
  assign apb_rdata = answer_rdata;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      waiting <= 1'b0;
    end else if (apb_start) begin
      waiting <= 1'b1;
    end else if (apb_done) begin
      waiting <= 1'b0;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_start) begin
      command_write <= apb_write;
    end
  end

  // A new request waits until the acknowledge of the previous one is gone.
  always @(posedge apb_clk) begin
    if (apb_clear) begin
      request <= 1'b0;
    end else if (!apb_link_down) begin
      if (answered) begin
        request <= 1'b0;
      end else if (waiting & !acknowledge_sync) begin
        request <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  rs_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign start        = (state == IDLE) & !core_link_down & request_sync;
  assign finish       = (state == BUSY) & bank_done;
  assign bank_request = state[0];

  // An access once started is always finished, because the bank port holds
  // its request until done. One that the flush overtook gets no acknowledge.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= BUSY;
          end
        end
        BUSY: begin
          if (bank_done) begin
            state <= (abandoned | core_link_down) ? IDLE : HELD;
          end
        end
        HELD: begin
          if (core_link_down | !request_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge core_clk) begin
    if (start) begin
      abandoned <= 1'b0;
    end else if (core_link_down) begin
      abandoned <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (core_clear) begin
      acknowledge <= 1'b0;
    end else if (!core_link_down) begin
      if (finish & !abandoned) begin
        acknowledge <= 1'b1;
      end else if ((state == HELD) & !request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // command and answer bundles
  rs_clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always @(posedge command_clk) begin
    bank_write   <= command_write;
    bank_select  <= apb_select;
    bank_address <= apb_address;
    bank_wdata   <= apb_wdata;
  end

  rs_clock_gate u_answer_gate (
    .clk         (core_clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always @(posedge answer_clk) begin
    answer_refused <= bank_refused;
    answer_rdata   <= bank_rdata;
  end

endmodule
