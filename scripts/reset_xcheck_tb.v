// ==========================================================================
// reset_xcheck_tb.v -- control outputs known after the minimum resets
// ==========================================================================

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam CORE_PERIOD  = 0.937;
  localparam APB_PERIOD   = 10.0;
  localparam CORE_WINDOW  = 256;
  localparam APB_WINDOW   = 32;

  // The APB clock is offset so that no edge of the two clocks coincides.
  localparam APB_PHASE    = 1.3;

  reg          core_clk    = 1'b0;
  reg          apb_pclk    = 1'b0;
  reg          core_rst_n  = 1'b0;
  reg          apb_presetn = 1'b0;

  wire         s_axis_tready;
  wire [511:0] m_axis_tdata;
  wire [15:0]  m_axis_tuser;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire [9:0]   scan_out;

  rs_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (512'b0),
    .s_axis_tuser  (16'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (m_axis_tlast),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'b0),
    .apb_pwdata    (32'b0),
    .apb_pstrb     (4'b0),
    .apb_pprot     (3'b0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_PERIOD / 2) apb_pclk = !apb_pclk;
  end

  integer core_reset_cycles;
  integer apb_reset_cycles;

  initial begin
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = 52;
    end
    if (!$value$plusargs("apb_reset_cycles=%d", apb_reset_cycles)) begin
      apb_reset_cycles = 9;
    end
    $display("core_rst_n low for %0d core_clk cycles, apb_presetn low for %0d apb_pclk cycles",
             core_reset_cycles, apb_reset_cycles);
  end

  // Both pins fall at time 0 and rise on a falling edge of their own clock.
  initial begin
    #(core_reset_cycles * CORE_PERIOD) core_rst_n = 1'b1;
  end

  initial begin
    #(APB_PHASE + apb_reset_cycles * APB_PERIOD) apb_presetn = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  wire [2:0] core_controls = {m_axis_tlast, m_axis_tvalid, s_axis_tready};
  wire [2:0] apb_controls  = {apb_irq, apb_pslverr, apb_pready};

  integer core_unknown [0:2];
  integer apb_unknown  [0:2];
  integer core_checked = 0;
  integer apb_checked  = 0;
  integer core_index;
  integer apb_index;

  initial begin
    for (core_index = 0; core_index < 3; core_index = core_index + 1) begin
      core_unknown[core_index] = 0;
      apb_unknown[core_index]  = 0;
    end
  end

  // Outputs are sampled in the middle of each cycle, from the rise of the
  // domain's reset pin on.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && core_checked < CORE_WINDOW) begin
      core_checked = core_checked + 1;
      for (core_index = 0; core_index < 3; core_index = core_index + 1) begin
        if (core_controls[core_index] !== 1'b0 && core_controls[core_index] !== 1'b1) begin
          core_unknown[core_index] = core_unknown[core_index] + 1;
        end
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_presetn === 1'b1 && apb_checked < APB_WINDOW) begin
      apb_checked = apb_checked + 1;
      for (apb_index = 0; apb_index < 3; apb_index = apb_index + 1) begin
        if (apb_controls[apb_index] !== 1'b0 && apb_controls[apb_index] !== 1'b1) begin
          apb_unknown[apb_index] = apb_unknown[apb_index] + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  function integer unknown_bits(input [511:0] value, input integer width);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
          unknown_bits = unknown_bits + 1;
        end
      end
    end
  endfunction

  integer failures = 0;

  task report(input [8*16-1:0] name, input [8*8-1:0] clock, input integer checked, input integer unknown);
    begin
      $display("%0s  %0s  cycles %0d  unknown %0d  %0s", name, clock, checked, unknown,
               (checked > 0 && unknown == 0) ? "PASS" : "FAIL");
      if (checked == 0 || unknown != 0) begin
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    wait (core_checked == CORE_WINDOW && apb_checked == APB_WINDOW);
    report("s_axis_tready", "core_clk", core_checked, core_unknown[0]);
    report("m_axis_tvalid", "core_clk", core_checked, core_unknown[1]);
    report("m_axis_tlast",  "core_clk", core_checked, core_unknown[2]);
    report("apb_pready",    "apb_pclk", apb_checked,  apb_unknown[0]);
    report("apb_pslverr",   "apb_pclk", apb_checked,  apb_unknown[1]);
    report("apb_irq",       "apb_pclk", apb_checked,  apb_unknown[2]);

    // Data outputs are not judged while their valid is low.
    $display("note: unknown bits at the end: m_axis_tdata %0d, m_axis_tuser %0d, apb_prdata %0d, scan_out %0d",
             unknown_bits(m_axis_tdata, 512), unknown_bits(m_axis_tuser, 16),
             unknown_bits(apb_prdata, 32), unknown_bits(scan_out, 10));

    if (failures == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $display("RESET XCHECK FAIL: %0d of 6 control outputs unknown after reset", failures);
    end
    $finish;
  end

endmodule
