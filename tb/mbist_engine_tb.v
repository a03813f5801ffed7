// ==========================================================================
// mbist_engine_tb.v -- MBIST over APB on the final netlists
// ==========================================================================

`timescale 1ns / 1ps

module mbist_engine_tb;

  localparam CORE_PERIOD   = 0.937;
  localparam APB_PERIOD    = 10.0;
  localparam CORE_RESET    = 52;
  localparam APB_RESET     = 9;
  localparam DONE_LIMIT    = 10000;
  localparam TIME_LIMIT    = 40000.0;

  // The APB clock is offset so that no edge of the two clocks coincides.
  localparam APB_PHASE     = 1.3;

  // March C- makes 10 accesses per word.
  localparam SLICE_ACCESSES  = 10 * 64;
  localparam MATRIX_ACCESSES = 10 * 128;

  localparam [11:0] STATUS       = 12'h008;
  localparam [11:0] EVENT        = 12'h00C;
  localparam [11:0] MBIST_CTRL   = 12'h030;
  localparam [11:0] MBIST_RESULT = 12'h034;

  localparam STATUS_MBIST_BUSY = 6;
  localparam STATUS_CORE_RESET = 7;
  localparam EVENT_MBIST_DONE  = 2;
  localparam EVENT_ERR_MBIST   = 13;

  reg          core_clk    = 1'b0;
  reg          apb_pclk    = 1'b0;
  reg          core_rst_n  = 1'b0;
  reg          apb_presetn = 1'b0;

  reg          apb_psel    = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite  = 1'b0;
  reg  [11:0]  apb_paddr   = 12'h0;
  reg  [31:0]  apb_pwdata  = 32'h0;
  reg  [3:0]   apb_pstrb   = 4'h0;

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
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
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

  // Both pins fall at time 0 and stay low for the specification's minimum.
  initial begin
    #(CORE_RESET * CORE_PERIOD) core_rst_n = 1'b1;
  end

  initial begin
    #(APB_PHASE + APB_RESET * APB_PERIOD) apb_presetn = 1'b1;
  end

  integer core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // --------------------------------------------------------------------------
  // SRAM models
  // --------------------------------------------------------------------------

  // Bits follow MBIST_RESULT: 4 s + b is bank b of slice s, 16 + r is
  // matrix bank r. The names are those of the final netlists, and the
  // space before each dot in SITE ends the escaped instance name.
`define SITE(memory) (memory .faulty | memory .coupled[0] | memory .coupled[1] | memory .coupled[2] | memory .coupled[3])

  wire [23:0] sram_enable;
  wire [23:0] sram_placed;

  assign sram_enable[0]  = dut.u_slice0.\u_bank0.u_macro .ce_in;
  assign sram_enable[1]  = dut.u_slice0.\u_bank1.u_macro .ce_in;
  assign sram_enable[2]  = dut.u_slice0.\u_bank2.u_macro .ce_in;
  assign sram_enable[3]  = dut.u_slice0.\u_bank3.u_macro .ce_in;
  assign sram_enable[4]  = dut.u_slice1.\u_bank0.u_macro .ce_in;
  assign sram_enable[5]  = dut.u_slice1.\u_bank1.u_macro .ce_in;
  assign sram_enable[6]  = dut.u_slice1.\u_bank2.u_macro .ce_in;
  assign sram_enable[7]  = dut.u_slice1.\u_bank3.u_macro .ce_in;
  assign sram_enable[8]  = dut.u_slice2.\u_bank0.u_macro .ce_in;
  assign sram_enable[9]  = dut.u_slice2.\u_bank1.u_macro .ce_in;
  assign sram_enable[10] = dut.u_slice2.\u_bank2.u_macro .ce_in;
  assign sram_enable[11] = dut.u_slice2.\u_bank3.u_macro .ce_in;
  assign sram_enable[12] = dut.u_slice3.\u_bank0.u_macro .ce_in;
  assign sram_enable[13] = dut.u_slice3.\u_bank1.u_macro .ce_in;
  assign sram_enable[14] = dut.u_slice3.\u_bank2.u_macro .ce_in;
  assign sram_enable[15] = dut.u_slice3.\u_bank3.u_macro .ce_in;
  assign sram_enable[16] = dut.\u_solver.u_bank0.u_sram.u_macro .ce_in;
  assign sram_enable[17] = dut.\u_solver.u_bank1.u_sram.u_macro .ce_in;
  assign sram_enable[18] = dut.\u_solver.u_bank2.u_sram.u_macro .ce_in;
  assign sram_enable[19] = dut.\u_solver.u_bank3.u_sram.u_macro .ce_in;
  assign sram_enable[20] = dut.\u_solver.u_bank4.u_sram.u_macro .ce_in;
  assign sram_enable[21] = dut.\u_solver.u_bank5.u_sram.u_macro .ce_in;
  assign sram_enable[22] = dut.\u_solver.u_bank6.u_sram.u_macro .ce_in;
  assign sram_enable[23] = dut.\u_solver.u_bank7.u_sram.u_macro .ce_in;

  assign sram_placed[0]  = `SITE(dut.u_slice0.\u_bank0.u_macro );
  assign sram_placed[1]  = `SITE(dut.u_slice0.\u_bank1.u_macro );
  assign sram_placed[2]  = `SITE(dut.u_slice0.\u_bank2.u_macro );
  assign sram_placed[3]  = `SITE(dut.u_slice0.\u_bank3.u_macro );
  assign sram_placed[4]  = `SITE(dut.u_slice1.\u_bank0.u_macro );
  assign sram_placed[5]  = `SITE(dut.u_slice1.\u_bank1.u_macro );
  assign sram_placed[6]  = `SITE(dut.u_slice1.\u_bank2.u_macro );
  assign sram_placed[7]  = `SITE(dut.u_slice1.\u_bank3.u_macro );
  assign sram_placed[8]  = `SITE(dut.u_slice2.\u_bank0.u_macro );
  assign sram_placed[9]  = `SITE(dut.u_slice2.\u_bank1.u_macro );
  assign sram_placed[10] = `SITE(dut.u_slice2.\u_bank2.u_macro );
  assign sram_placed[11] = `SITE(dut.u_slice2.\u_bank3.u_macro );
  assign sram_placed[12] = `SITE(dut.u_slice3.\u_bank0.u_macro );
  assign sram_placed[13] = `SITE(dut.u_slice3.\u_bank1.u_macro );
  assign sram_placed[14] = `SITE(dut.u_slice3.\u_bank2.u_macro );
  assign sram_placed[15] = `SITE(dut.u_slice3.\u_bank3.u_macro );
  assign sram_placed[16] = `SITE(dut.\u_solver.u_bank0.u_sram.u_macro );
  assign sram_placed[17] = `SITE(dut.\u_solver.u_bank1.u_sram.u_macro );
  assign sram_placed[18] = `SITE(dut.\u_solver.u_bank2.u_sram.u_macro );
  assign sram_placed[19] = `SITE(dut.\u_solver.u_bank3.u_sram.u_macro );
  assign sram_placed[20] = `SITE(dut.\u_solver.u_bank4.u_sram.u_macro );
  assign sram_placed[21] = `SITE(dut.\u_solver.u_bank5.u_sram.u_macro );
  assign sram_placed[22] = `SITE(dut.\u_solver.u_bank6.u_sram.u_macro );
  assign sram_placed[23] = `SITE(dut.\u_solver.u_bank7.u_sram.u_macro );

`undef SITE

  // Accesses are counted from the release of the core reset on.
  integer accesses [0:23];
  integer first_access = -1;
  integer last_access  = -1;
  integer sram;

  initial begin
    for (sram = 0; sram < 24; sram = sram + 1) begin
      accesses[sram] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (sram = 0; sram < 24; sram = sram + 1) begin
        if (sram_enable[sram] === 1'b1) begin
          accesses[sram] = accesses[sram] + 1;
        end
      end
      if (|sram_enable === 1'b1) begin
        if (first_access < 0) begin
          first_access = core_cycle;
        end
        last_access = core_cycle;
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------

  reg [31:0] read_data;
  reg        read_error;

  // Inputs change on the falling edge. Ready, data and error are sampled a
  // quarter period ahead of the rising edge that ends the transfer.
  task apb_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      @(negedge apb_pclk);
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = write ? data : 32'h0;
      apb_pstrb   = write ? 4'hF : 4'h0;
      @(negedge apb_pclk);
      apb_penable = 1'b1;
      #(APB_PERIOD / 4);
      while (apb_pready !== 1'b1) begin
        @(negedge apb_pclk);
        #(APB_PERIOD / 4);
      end
      read_data  = apb_prdata;
      read_error = apb_pslverr;
      @(posedge apb_pclk);
      @(negedge apb_pclk);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Result names
  // --------------------------------------------------------------------------

  function string bank_names(input [23:0] mask);
    string  names;
    integer index;
    begin
      names = "";
      for (index = 0; index < 24; index = index + 1) begin
        if (mask[index] === 1'b1) begin
          if (names.len() > 0) begin
            names = {names, ","};
          end
          if (index < 16) begin
            names = {names, $sformatf("slice%0d.bank%0d", index / 4, index % 4)};
          end else begin
            names = {names, $sformatf("matrix%0d", index - 16)};
          end
        end
      end
      if (names.len() == 0) begin
        names = "none";
      end
      bank_names = names;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Test
  // --------------------------------------------------------------------------

  string         case_name;
  reg [23:0]     expected;
  reg [31:0]     result_before;
  reg [31:0]     result;
  reg [31:0]     status;
  reg [31:0]     events;
  integer        start_cycle;
  integer        done_cycle;
  integer        reads;
  integer        failures;
  integer        accesses_wanted;
  integer        fewest [0:1];
  integer        most [0:1];
  integer        kind;

  task fail(input string message);
    begin
      $display("MBIST ENGINE CASE FAIL: %0s", message);
      failures = failures + 1;
    end
  endtask

  initial begin
    failures = 0;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "unnamed";
    end
    if (!$value$plusargs("expect=%h", expected)) begin
      $display("MBIST ENGINE CASE FAIL: no +expect=MASK");
      $finish;
    end

    wait (core_rst_n === 1'b1 && apb_presetn === 1'b1);

    // core out of reset and its queue flushed
    reads = 0;
    status = 32'hFFFF_FFFF;
    while (status[STATUS_CORE_RESET] !== 1'b0 && reads < 50) begin
      apb_transfer(1'b0, STATUS, 32'h0);
      status = read_data;
      reads = reads + 1;
    end
    if (status[STATUS_CORE_RESET] !== 1'b0) begin
      fail($sformatf("STATUS.core_reset still 0x%08h after %0d reads", status, reads));
    end

    apb_transfer(1'b0, MBIST_RESULT, 32'h0);
    result_before = read_data;
    apb_transfer(1'b1, EVENT, 32'hFFFF_FFFF);

    // start
    apb_transfer(1'b1, MBIST_CTRL, 32'h1);
    start_cycle = core_cycle;
    if (read_error !== 1'b0) begin
      fail("MBIST_CTRL write ended with apb_pslverr");
    end

    // done event
    events = 32'h0;
    while (events[EVENT_MBIST_DONE] !== 1'b1 && core_cycle - start_cycle < DONE_LIMIT) begin
      apb_transfer(1'b0, EVENT, 32'h0);
      events = read_data;
    end
    done_cycle = core_cycle;
    if (events[EVENT_MBIST_DONE] !== 1'b1) begin
      fail($sformatf("no EVENT.mbist_done within %0d core cycles, EVENT 0x%08h", DONE_LIMIT, events));
    end
    if (events[EVENT_ERR_MBIST] !== 1'b0) begin
      fail($sformatf("EVENT.err_mbist set, EVENT 0x%08h", events));
    end

    apb_transfer(1'b0, STATUS, 32'h0);
    status = read_data;
    if (status[STATUS_MBIST_BUSY] !== 1'b0) begin
      fail($sformatf("STATUS.mbist_busy still set after the done event, STATUS 0x%08h", status));
    end

    apb_transfer(1'b0, MBIST_RESULT, 32'h0);
    result = read_data;
    if (read_error !== 1'b0) begin
      fail("MBIST_RESULT read ended with apb_pslverr");
    end

    // result, placement and accesses
    $display("case %0s  MBIST_RESULT 0x%08h before the test, 0x%08h after, expected 0x%08h", case_name,
             result_before, result, {8'h80, expected});

    if (sram_placed !== expected) begin
      fail($sformatf("faults placed in %0s, the expectation names %0s", bank_names(sram_placed), bank_names(expected)));
    end
    if (result[31] !== 1'b1 || result[30:24] !== 7'h0) begin
      fail($sformatf("MBIST_RESULT 0x%08h has no valid bit or stray upper bits", result));
    end
    if (^result[23:0] === 1'bx) begin
      fail($sformatf("MBIST_RESULT 0x%08h has unknown bits", result));
    end else if (result[23:0] !== expected) begin
      fail($sformatf("reported in %0s, expected in %0s", bank_names(result[23:0]), bank_names(expected)));
    end

    fewest[0] = accesses[0];
    most[0]   = accesses[0];
    fewest[1] = accesses[16];
    most[1]   = accesses[16];
    for (sram = 0; sram < 24; sram = sram + 1) begin
      kind = (sram < 16) ? 0 : 1;
      accesses_wanted = (sram < 16) ? SLICE_ACCESSES : MATRIX_ACCESSES;
      if (accesses[sram] < fewest[kind]) begin
        fewest[kind] = accesses[sram];
      end
      if (accesses[sram] > most[kind]) begin
        most[kind] = accesses[sram];
      end
      if (accesses[sram] != accesses_wanted) begin
        fail($sformatf("%0s accessed %0d times, March C- makes %0d", bank_names(24'h1 << sram), accesses[sram],
                       accesses_wanted));
      end
    end
    $display("case %0s  accesses per SRAM: slice banks %0d to %0d, matrix banks %0d to %0d, within %0d core cycles",
             case_name, fewest[0], most[0], fewest[1], most[1], last_access - first_access + 1);
    $display("case %0s  EVENT.mbist_done read %0d core cycles after the start write", case_name,
             done_cycle - start_cycle);
    $display("result reported %0s placed %0s expected %0s span %0d", bank_names(result[23:0]), bank_names(sram_placed),
             bank_names(expected), last_access - first_access + 1);

    if (failures == 0) begin
      $display("MBIST ENGINE CASE PASS");
    end else begin
      $display("MBIST ENGINE CASE FAIL: %0d checks failed", failures);
    end
    $finish;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    #(TIME_LIMIT);
    $display("MBIST ENGINE CASE FAIL: no verdict within %0.0f ns", TIME_LIMIT);
    $finish;
  end

endmodule
