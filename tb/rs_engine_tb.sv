// ==========================================================================
// rs_engine_tb.sv -- self-checking top-level testbench of rs_engine
// ==========================================================================

`timescale 1ns/1ps

module rs_engine_tb;

  import rs_tb_pkg::*;
  import rs_tb_env_pkg::*;

  // ========================================================================
  // Ports
  // ========================================================================

  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic [511:0] s_axis_tdata  = '0;
  logic [15:0]  s_axis_tuser  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  wire          s_axis_tready;
  wire  [511:0] m_axis_tdata;
  wire  [15:0]  m_axis_tuser;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  wire          m_axis_tlast;
  logic         apb_pclk      = 1'b0;
  logic         apb_presetn   = 1'b0;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [11:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [3:0]   apb_pstrb     = '0;
  logic [2:0]   apb_pprot     = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire          apb_irq;
  logic         scan_en       = 1'b0;
  logic [9:0]   scan_in       = '0;
  wire  [9:0]   scan_out;

  rs_engine dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ========================================================================
  // Environment
  // ========================================================================

  // Sequences, model and checks live in the environment object. The
  // processes below are the only code that touches the ports.
  rs_tb_env env;

  initial begin : main
    env = new();
    env.run();
  end

  // ========================================================================
  // Clocks
  // ========================================================================

  // the port levels go to the environment before the edge acts
  initial begin : core_clock
    wait (env != null);
    wait (env.clocks_on);
    forever begin
      core_clk = 1'b1;
      env.core_cycle++;
      sram_cycle = env.core_cycle;
      env.seen_m_tvalid = m_axis_tvalid;
      -> env.core_edge;
      #(real'(env.core_high_ps) / 1000.0);
      core_clk = 1'b0;
      #(real'(env.core_low_ps) / 1000.0);
    end
  end

  initial begin : apb_clock
    wait (env != null);
    wait (env.clocks_on);
    #(env.apb_start_ns());
    forever begin
      apb_pclk = 1'b1;
      env.apb_cycle++;
      env.apb_edge_time = $realtime;
      env.seen_apb_irq = apb_irq;
      -> env.apb_edge;
      #5.0;
      apb_pclk = 1'b0;
      #(env.apb_low_ns());
    end
  end

  // ========================================================================
  // Reset pins
  // ========================================================================

  initial begin : reset_pins
    wait (env != null);
    forever begin
      @(env.pins_changed);
      core_rst_n = env.core_rst_n_level;
      apb_presetn = env.apb_presetn_level;
    end
  end

  // ========================================================================
  // Stream input and output
  // ========================================================================

  always @(posedge core_clk) begin : stream_driver
    if (env != null) begin
      env.stream_step(s_axis_tready);
      s_axis_tvalid <= env.drive_valid;
      s_axis_tdata  <= env.drive_data;
      s_axis_tuser  <= env.drive_user;
      s_axis_tlast  <= env.drive_last;
    end
  end

  always @(posedge core_clk) begin : output_monitor
    if (env != null) begin
      env.output_step(core_rst_n, s_axis_tready, m_axis_tvalid, m_axis_tready, m_axis_tdata, m_axis_tuser,
                      m_axis_tlast);
      m_axis_tready <= env.next_ready;
    end
  end

  // ========================================================================
  // APB master
  // ========================================================================

  // A request made at an apb_pclk edge starts its setup phase at that edge.
  initial begin : apb_master
    int cycles;
    bit aborted;
    wait (env != null);
    forever begin
      wait (env.apb_go);
      if ($realtime != env.apb_edge_time) @(posedge apb_pclk);
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= env.apb_req_write;
      apb_paddr   <= env.apb_req_address;
      apb_pwdata  <= env.apb_req_write ? env.apb_req_wdata : env.rand32();
      apb_pstrb   <= env.apb_req_write ? env.apb_req_strobe : 4'h0;
      apb_pprot   <= 3'(env.rand32());
      env.apb_setup_time = $realtime;
      env.apb_setup_release_edges = env.apb_release_edges;
      env.apb_setup_count++;
      @(posedge apb_pclk);
      apb_penable <= 1'b1;
      cycles = 1;
      aborted = 1'b0;
      forever begin
        @(posedge apb_pclk);
        cycles++;
        // pready completes the transfer even after the reset pin falls,
        // since the reset reaches the logic two or three edges later
        if (apb_pready || cycles > 400) break;
        if (!apb_presetn) begin
          aborted = 1'b1;
          break;
        end
      end
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      env.apb_finish(apb_prdata, apb_pslverr, cycles, aborted);
    end
  end

  always @(posedge apb_pclk) begin : apb_reset_monitor
    if (env != null) env.apb_reset_step(apb_presetn, apb_pready);
  end

endmodule
