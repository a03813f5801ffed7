// ==========================================================================
// rs_cdc_event.v -- core events and MBIST result to apb_pclk
// ==========================================================================

module rs_cdc_event (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        core_link_down,
  input  wire        core_clear,
  input  wire        scan_en,
  input  wire [15:0] event_pulse,
  input  wire [23:0] mbist_result,

  input  wire        apb_clk,
  input  wire        apb_link_down,
  input  wire        apb_clear,
  output wire        apb_receive,
  output wire [15:0] apb_event,
  output wire [2:0]  apb_pass_count,
  output wire [2:0]  apb_solve_count,
  output wire [23:0] apb_mbist_result
);

  // sticky flags as bits, pass_done and solve_done as counts
  localparam [15:0] FLAG_MASK = 16'hEF04;

  reg  [15:0] pending_flags;
  reg  [2:0]  pending_pass;
  reg  [2:0]  pending_solve;
  wire [15:0] flags_base;
  wire [2:0]  pass_base;
  wire [2:0]  solve_base;
  wire        pending_any;
  wire        send;
  reg         request;
  wire        acknowledge_sync;
  wire        bundle_clk;
  reg  [15:0] bundle_flags;
  reg  [2:0]  bundle_pass;
  reg  [2:0]  bundle_solve;
  wire        result_clk;
  reg  [23:0] result_hold;

  wire        request_sync;
  reg         request_seen;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  rs_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request_seen),
    .q     (acknowledge_sync)
  );

  // A bundle is sent when the previous one has been acknowledged, and
  // events that arrive meanwhile are merged into the next one.
  assign pending_any = (|pending_flags) | (|pending_pass) | (|pending_solve);
  assign send        = !core_link_down & pending_any & (request == acknowledge_sync);

  assign flags_base = send ? 16'd0 : pending_flags;
  assign pass_base  = send ? 3'd0 : pending_pass;
  assign solve_base = send ? 3'd0 : pending_solve;

  // Events are lost while either domain flushes the crossing.
  always @(posedge core_clk) begin
    if (core_link_down) begin
      pending_flags <= 16'd0;
      pending_pass  <= 3'd0;
      pending_solve <= 3'd0;
    end else begin
      pending_flags <= flags_base | (event_pulse & FLAG_MASK);
      pending_pass  <= (pass_base == 3'd7) ? 3'd7 : pass_base + {2'd0, event_pulse[0]};
      pending_solve <= (solve_base == 3'd7) ? 3'd7 : solve_base + {2'd0, event_pulse[1]};
    end
  end

  always @(posedge core_clk) begin
    if (core_clear) begin
      request <= 1'b0;
    end else if (send) begin
      request <= !request;
    end
  end

  rs_clock_gate u_bundle_gate (
    .clk         (core_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always @(posedge bundle_clk) begin
    bundle_flags <= pending_flags;
    bundle_pass  <= pending_pass;
    bundle_solve <= pending_solve;
  end

  // Hold the MBIST result from its done pulse, because a new test may be
  // accepted before the event bundle has crossed.
  rs_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (event_pulse[2] & core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always @(posedge result_clk) begin
    result_hold <= mbist_result;
  end

  // --------------------------------------------------------------------------
  // APB side
  // --------------------------------------------------------------------------

  rs_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (apb_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign apb_receive = !apb_link_down & (request_sync != request_seen);

  always @(posedge apb_clk) begin
    if (apb_clear) begin
      request_seen <= 1'b0;
    end else if (apb_receive) begin
      request_seen <= request_sync;
    end
  end

  assign apb_event        = bundle_flags | {14'd0, bundle_solve != 3'd0, bundle_pass != 3'd0};
  assign apb_pass_count   = bundle_pass;
  assign apb_solve_count  = bundle_solve;
  assign apb_mbist_result = result_hold;

endmodule
