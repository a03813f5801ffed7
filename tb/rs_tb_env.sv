// ==========================================================================
// rs_tb_env.sv -- drivers, monitors, scoreboard and tests of the testbench
// ==========================================================================

`timescale 1ns/1ps

package rs_tb_env_pkg;

  import rs_tb_pkg::*;

  class rs_tb_env;

    // ========================================================================
    // Run settings and verdict
    // ========================================================================

    string       test_name   = "encode";
    int unsigned seed        = 1;
    real         period_ns   = 0.937;
    int          period_ps   = 937;
    int          core_high_ps = 469;
    int          core_low_ps  = 468;
    int          rows        = 4;
    int          errors      = 0;
    int          messages    = 0;
    bit          finished    = 1'b0;

    // minimum reset lengths of the specification, in rising edges of each clock
    int core_reset_core_cycles = 52;
    int core_reset_apb_cycles  = 5;
    int apb_reset_core_cycles  = 97;
    int apb_reset_apb_cycles   = 9;

    // Assertion reaches the logic two or three edges after the pin falls,
    // so the ports must be closed from the fourth edge on.
    int reset_close_edges      = 3;

    function real now_ns();
      return $realtime;
    endfunction

    function void fail(string text);
      errors++;
      if (messages < 60) begin
        messages++;
        $display("[%0.3f ns] check failed: %s", now_ns(), text);
      end
    endfunction

    function void note(string text);
      $display("[%0.3f ns] %s", now_ns(), text);
    endfunction

    function void finish_run();
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d checks failed in run %s", errors, test_name);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    function void abort_run(string text);
      fail(text);
      note("run stopped");
      finish_run();
    endfunction

    // ========================================================================
    // Random numbers
    // ========================================================================

    bit [63:0] rng_state = 64'h0123_4567_89AB_CDEF;

    function int unsigned rand32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 7;
      rng_state ^= rng_state << 17;
      return rng_state[63:32];
    endfunction

    function int rand_range(int low, int high);
      if (high <= low) return low;
      return low + int'(rand32() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(rand32() % 100) < percent;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    longint  core_cycle     = 0;
    longint  apb_cycle      = 0;
    realtime apb_edge_time  = -1.0;
    bit      clocks_on      = 1'b0;
    bit [31:0] jitter_state = 32'h1234_5678;
    event    core_edge;
    event    apb_edge;

    // port levels before the last edge acted
    bit      seen_m_tvalid  = 1'b0;
    bit      seen_apb_irq   = 1'b0;

    // low phase of the next apb_pclk cycle: 5 ns and up to 3 ps more, so
    // that the phase drifts against core_clk
    function real apb_low_ns();
      jitter_state = jitter_state * 32'd1103515245 + 32'd12345;
      return real'(5000 + jitter_state[17:16]) / 1000.0;
    endfunction

    function real apb_start_ns();
      return real'(1000 + (seed * 7919) % 9000) / 1000.0;
    endfunction

    task wait_core(int cycles);
      repeat (cycles) @(core_edge);
    endtask

    task wait_apb(int cycles);
      repeat (cycles) @(apb_edge);
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // levels of core_rst_n and apb_presetn, applied by the testbench module
    bit   core_rst_n_level  = 1'b0;
    bit   apb_presetn_level = 1'b0;
    event pins_changed;
    int   core_reset_count  = 0;
    int   apb_reset_count   = 0;

    function void drive_core_reset(bit level);
      if (!level) core_reset_count++;
      core_rst_n_level = level;
      -> pins_changed;
    endfunction

    function void drive_apb_reset(bit level);
      if (!level) apb_reset_count++;
      apb_presetn_level = level;
      -> pins_changed;
    endfunction

    task hold_edges(int core_edges, int apb_edges);
      fork
        repeat (core_edges) @(core_edge);
        repeat (apb_edges) @(apb_edge);
      join
      #(real'(rand_range(20, 300)) / 1000.0);
    endtask

    // core reset at its minimum length, asserted now
    task pulse_core_reset(int extra_apb_edges = 0);
      drive_core_reset(1'b0);
      hold_edges(core_reset_core_cycles, core_reset_apb_cycles + extra_apb_edges);
      drive_core_reset(1'b1);
    endtask

    task pulse_apb_reset(int extra_apb_edges = 0);
      drive_apb_reset(1'b0);
      hold_edges(apb_reset_core_cycles, apb_reset_apb_cycles + extra_apb_edges);
      drive_apb_reset(1'b1);
    endtask

    task pulse_both_resets(int skew_ps, int extra_apb_edges = 0);
      int core_edges;
      int apb_edges;
      core_edges = (core_reset_core_cycles > apb_reset_core_cycles) ? core_reset_core_cycles : apb_reset_core_cycles;
      apb_edges = (core_reset_apb_cycles > apb_reset_apb_cycles) ? core_reset_apb_cycles : apb_reset_apb_cycles;
      if (skew_ps >= 0) begin
        drive_core_reset(1'b0);
        #(real'(skew_ps) / 1000.0);
        drive_apb_reset(1'b0);
      end else begin
        drive_apb_reset(1'b0);
        #(real'(-skew_ps) / 1000.0);
        drive_core_reset(1'b0);
      end
      hold_edges(core_edges, apb_edges + extra_apb_edges);
      if (rand32() % 2 == 0) begin
        drive_core_reset(1'b1);
        #(real'(rand_range(0, 2000)) / 1000.0);
        drive_apb_reset(1'b1);
      end else begin
        drive_apb_reset(1'b1);
        #(real'(rand_range(0, 2000)) / 1000.0);
        drive_core_reset(1'b1);
      end
    endtask

    // ========================================================================
    // Gates between the bench's processes
    // ========================================================================

    bit gate_opened [int];
    int gate_count = 0;

    function int new_gate();
      gate_count++;
      return gate_count;
    endfunction

    function bit gate_ok(int gate);
      return gate == 0 || gate_opened.exists(gate);
    endfunction

    function void open_gate(int gate);
      if (gate != 0) gate_opened[gate] = 1'b1;
    endfunction

    // ========================================================================
    // APB master
    // ========================================================================

    // transfers are served in the order requested
    int        apb_ticket_next   = 0;
    int        apb_ticket_served = 0;
    bit        apb_nowait_check = 1'b1;
    int        apb_release_edges = 1000;
    int        apb_setup_release_edges = 1000;
    int        apb_setup_count  = 0;
    realtime   apb_setup_time   = 0.0;
    bit [31:0] apb_rdata        = '0;
    bit        apb_slverr       = 1'b0;
    int        apb_cycles       = 0;
    bit        apb_aborted      = 1'b0;

    // request to the master process
    bit        apb_go           = 1'b0;
    bit        apb_req_write    = 1'b0;
    bit [11:0] apb_req_address  = '0;
    bit [31:0] apb_req_wdata    = '0;
    bit [3:0]  apb_req_strobe   = '0;

    // The testbench module drives the transfer and reports here.
    function void apb_finish(bit [31:0] rdata, bit slverr, int cycles, bit aborted);
      apb_rdata = rdata;
      apb_slverr = slverr;
      apb_cycles = cycles;
      apb_aborted = aborted;
      if (!aborted && cycles > 400) abort_run($sformatf("APB access to 0x%03h not completed after 400 cycles", apb_req_address));
      // The APB logic leaves reset two or three edges after apb_presetn
      // rises, so a transfer set up in that window may wait up to two
      // cycles (interface, resets); every other one has no wait state.
      if (!aborted && apb_nowait_check && apb_req_address != REG_BANK_CMD) begin
        if (apb_setup_release_edges <= 3) begin
          if (cycles > 4) begin
            fail($sformatf("APB access to 0x%03h right after the APB reset took %0d wait states, expected at most 2", apb_req_address, cycles - 2));
          end
        end else if (cycles != 2) begin
          fail($sformatf("APB access to 0x%03h took %0d wait states, expected none", apb_req_address, cycles - 2));
        end
      end
      apb_go = 1'b0;
    endfunction

    task apb_xfer(input bit write, input bit [11:0] address, input bit [31:0] wdata, input bit [3:0] strobe);
      int ticket;
      ticket = apb_ticket_next;
      apb_ticket_next++;
      wait (apb_ticket_served == ticket);
      apb_req_write = write;
      apb_req_address = address;
      apb_req_wdata = wdata;
      apb_req_strobe = strobe;
      apb_go = 1'b1;
      wait (!apb_go);
      apb_ticket_served++;
    endtask

    task apb_write(input bit [11:0] address, input bit [31:0] data, input bit expect_error = 1'b0);
      apb_xfer(1'b1, address, data, 4'hF);
      if (!apb_aborted && apb_slverr != expect_error) begin
        fail($sformatf("APB write to 0x%03h: pslverr %0d, expected %0d", address, apb_slverr, expect_error));
      end
    endtask

    task apb_read(input bit [11:0] address, output bit [31:0] data);
      apb_xfer(1'b0, address, 32'h0, 4'h0);
      data = apb_rdata;
      if (!apb_aborted && apb_slverr) fail($sformatf("APB read of 0x%03h: unexpected pslverr", address));
    endtask

    task apb_expect(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value, input string what);
      bit [31:0] data;
      apb_read(address, data);
      if ((data & mask) != (value & mask)) begin
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data,
                       value, mask));
      end
    endtask

    // ========================================================================
    // Events and counters
    // ========================================================================

    bit [31:0] events_seen     = '0;
    bit [31:0] events_expected = '0;
    bit [31:0] events_allowed  = '0;
    bit [31:0] events_one_of   = '0;
    int        passes_expected = 0;
    int        solves_expected = 0;

    task read_events(output bit [31:0] value);
      apb_read(REG_EVENT, value);
      events_seen |= value;
    endtask

    task clear_events(input bit [31:0] mask);
      apb_write(REG_EVENT, mask);
    endtask

    // the expected events must have been seen, and no other error
    task check_events(input string where);
      bit [31:0] value;
      bit [31:0] missing;
      bit [31:0] unexpected;
      read_events(value);
      missing = events_expected & ~events_seen;
      unexpected = events_seen & EVENT_ERRORS & ~events_expected & ~events_allowed & ~events_one_of;
      if (events_one_of != 0 && (events_seen & events_one_of) == 0) begin
        fail($sformatf("%s: none of the EVENT bits 0x%04h set", where, events_one_of));
      end
      if (missing != 0) fail($sformatf("%s: EVENT bits 0x%04h not set (EVENT 0x%04h)", where, missing, events_seen));
      if (unexpected != 0) fail($sformatf("%s: unexpected EVENT bits 0x%04h", where, unexpected));
      if (value != 0) clear_events(value);
      events_seen = '0;
      events_expected = '0;
      events_allowed = '0;
      events_one_of = '0;
    endtask

    // poll EVENT until one of the bits in mask is set; a nonzero exact is
    // the whole EVENT value expected then
    task wait_event(input bit [31:0] mask, input int max_apb_cycles, input string what, input bit [31:0] exact = 32'h0);
      bit [31:0] value;
      longint start;
      start = apb_cycle;
      forever begin
        read_events(value);
        if ((value & mask) != 0) begin
          if (exact != 0 && value != exact) fail($sformatf("%s: EVENT 0x%04h, expected 0x%04h", what, value, exact));
          clear_events(value & mask);
          break;
        end
        if (apb_cycle - start > max_apb_cycles) begin
          bit [31:0] status;
          apb_read(REG_STATUS, status);
          abort_run($sformatf("%s: EVENT 0x%04h never set (EVENT 0x%04h, STATUS 0x%02h)", what, mask, value, status[7:0]));
        end
      end
    endtask

    task check_counters(input string where);
      bit [31:0] value;
      apb_read(REG_PASS_COUNT, value);
      if (value[15:0] != 16'(passes_expected)) begin
        fail($sformatf("%s: PASS_COUNT %0d, expected %0d", where, value[15:0], passes_expected));
      end
      apb_read(REG_SOLVE_COUNT, value);
      if (value[15:0] != 16'(solves_expected)) begin
        fail($sformatf("%s: SOLVE_COUNT %0d, expected %0d", where, value[15:0], solves_expected));
      end
    endtask

    // ========================================================================
    // Descriptor pusher
    // ========================================================================


    descriptor_job_t descriptor_queue[$];
    bit  pusher_pause    = 1'b0;
    int  jobs_queued     = 0;

    task push_descriptor(input bit [95:0] value, input bit expect_error = 1'b0);
      apb_write(REG_DESC0, value[31:0]);
      apb_write(REG_DESC1, value[63:32]);
      apb_xfer(1'b1, REG_DESC2, value[95:64], 4'hF);
      if (!apb_aborted && apb_slverr != expect_error) begin
        fail($sformatf("push of descriptor %h: pslverr %0d, expected %0d", value, apb_slverr, expect_error));
      end
    endtask

    task descriptor_pusher();
      descriptor_job_t job;
      bit [31:0] status;
      forever begin
        @(apb_edge);
        if (finished || pusher_pause || descriptor_queue.size() == 0) continue;
        job = descriptor_queue[0];
        if (!gate_ok(job.wait_gate)) continue;
        if (job.expect_error == 2'd0) begin
          apb_read(REG_STATUS, status);
          if (status[ST_QUEUE_FULL]) begin
            wait_apb(6);
            continue;
          end
        end
        apb_write(REG_DESC0, job.value[31:0]);
        apb_write(REG_DESC1, job.value[63:32]);
        apb_xfer(1'b1, REG_DESC2, job.value[95:64], 4'hF);
        // a reset may have cut the push or flushed the queue meanwhile
        if (!apb_aborted && apb_presetn_level && job.expect_error != 2'd2 && apb_slverr != job.expect_error[0]) begin
          fail($sformatf("push of descriptor %h: pslverr %0d, expected %0d", job.value, apb_slverr, job.expect_error));
        end
        if (descriptor_queue.size() > 0 && descriptor_queue[0].id == job.id) void'(descriptor_queue.pop_front());
        if (!apb_aborted) open_gate(job.open_gate);
      end
    endtask

    function void queue_descriptor(bit [95:0] value, int wait_gate, int open_gate_id, int expect_error = 0);
      descriptor_job_t job;
      job.value = value;
      job.wait_gate = 32'(wait_gate);
      job.open_gate = 32'(open_gate_id);
      job.expect_error = 2'(expect_error);
      jobs_queued++;
      job.id = 32'(jobs_queued);
      descriptor_queue.push_back(job);
    endfunction

    // ========================================================================
    // Stream input driver
    // ========================================================================



    stream_word_t stream_queue[$];
    stream_word_t stream_current;
    bit           stream_loaded    = 1'b0;
    int           stream_gap       = 0;
    bit           stream_flush     = 1'b0;
    bit           stream_log_on    = 1'b0;
    longint       stream_log[$];

    // per pass and per matrix load
    longint pass_in_first  [MAX_TAGS];
    longint pass_in_last   [MAX_TAGS];
    int     pass_in_words  [MAX_TAGS];
    int     pass_words     [MAX_TAGS];
    int     pass_tiles     [MAX_TAGS];
    int     pass_matrix_inside [MAX_TAGS];
    longint pass_out_first [MAX_TAGS];
    longint pass_out_last  [MAX_TAGS];
    longint load_first     [MAX_TAGS];
    longint load_last      [MAX_TAGS];
    int     open_pass      = -1;

    function new();
      model = new();
      for (int i = 0; i < MAX_TAGS; i++) begin
        pass_in_first[i] = -1;
        pass_in_last[i] = -1;
        pass_in_words[i] = 0;
        pass_words[i] = 0;
        pass_tiles[i] = 0;
        pass_matrix_inside[i] = 0;
        pass_out_first[i] = -1;
        pass_out_last[i] = -1;
        load_first[i] = -1;
        load_last[i] = -1;
      end
    endfunction

    function void record_input(stream_word_t word);
      int tag;
      tag = int'(word.tag);
      if (stream_log_on) stream_log.push_back(core_cycle);
      if (word.kind == KIND_DATA) begin
        if (pass_in_first[tag] < 0) pass_in_first[tag] = core_cycle;
        pass_in_last[tag] = core_cycle;
        pass_in_words[tag]++;
        open_pass = (pass_in_words[tag] < pass_words[tag]) ? tag : -1;
      end else begin
        if (word.first) load_first[tag] = core_cycle;
        load_last[tag] = core_cycle;
        if (open_pass >= 0) pass_matrix_inside[open_pass]++;
      end
      open_gate(int'(word.open_gate));
    endfunction

    // what the stream driver presents in the next cycle
    bit         drive_valid = 1'b0;
    bit [511:0] drive_data  = '0;
    bit [15:0]  drive_user  = '0;
    bit         drive_last  = 1'b0;

    // one core_clk edge of the input stream; tready as sampled at the edge
    function void stream_step(bit tready);
      if (stream_flush) begin
        stream_queue.delete();
        stream_loaded = 1'b0;
        stream_gap = 0;
        open_pass = -1;
        drive_valid = 1'b0;
        stream_flush = 1'b0;
        return;
      end
      if (stream_loaded && drive_valid && tready) begin
        record_input(stream_current);
        stream_loaded = 1'b0;
      end
      if (!stream_loaded && stream_queue.size() > 0) begin
        stream_current = stream_queue.pop_front();
        stream_loaded = 1'b1;
        stream_gap = int'(stream_current.gap);
      end
      if (stream_loaded && gate_ok(int'(stream_current.wait_gate)) && stream_gap == 0) begin
        drive_valid = 1'b1;
        drive_data  = stream_current.data;
        drive_user  = stream_current.user;
        drive_last  = stream_current.last;
      end else begin
        if (stream_loaded && gate_ok(int'(stream_current.wait_gate)) && stream_gap > 0) stream_gap--;
        drive_valid = 1'b0;
      end
    endfunction

    function bit stream_idle();
      return stream_queue.size() == 0 && !stream_loaded;
    endfunction

    // ========================================================================
    // Stream output monitor and scoreboard
    // ========================================================================


    expect_word_t expect_queue[$];
    longint output_words     = 0;
    bit     monitor_on       = 1'b0;

    // m_axis_tready control
    int     ready_percent    = 100;
    int     ready_low_cycles = 0;
    bit     ready_hold_low   = 1'b0;

    bit         last_valid = 1'b0;
    bit         last_ready = 1'b0;
    bit [511:0] last_data  = '0;
    bit [15:0]  last_user  = '0;
    bit         last_tlast = 1'b0;
    int         last_reset_count = 0;
    longint     valid_rise_cycle = -1;
    int         core_edges_in_reset = 0;
    int         apb_edges_in_reset  = 0;

    function void check_output_word(bit [511:0] tdata, bit [15:0] tuser, bit tlast);
      expect_word_t expected;
      int tag;
      output_words++;
      if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected output word (tuser 0x%04h, no output expected)", tuser));
        return;
      end
      expected = expect_queue.pop_front();
      tag = int'(expected.tag);
      if (pass_out_first[tag] < 0) pass_out_first[tag] = core_cycle;
      pass_out_last[tag] = core_cycle;
      if (tuser != expected.user || tlast != expected.last) begin
        fail($sformatf("output of pass %0d: tuser 0x%04h tlast %0d, expected tuser 0x%04h tlast %0d", tag, tuser,
                       tlast, expected.user, expected.last));
      end
      if (tdata != expected.data) begin
        for (int i = 0; i < 32; i++) begin
          if (tdata[16 * i +: 16] != expected.data[16 * i +: 16]) begin
            fail($sformatf("output data mismatch in pass %0d (strip %0d, index %0d): symbol %0d is 0x%04h, expected 0x%04h",
                           tag, expected.user[8:0], expected.user[11:9], i, tdata[16 * i +: 16],
                           expected.data[16 * i +: 16]));
            break;
          end
        end
      end
    endfunction

    bit next_ready = 1'b0;

    // one core_clk edge of the output stream, with the levels sampled there
    function void output_step(bit rst_n, bit s_tready, bit tvalid, bit tready, bit [511:0] tdata, bit [15:0] tuser,
                              bit tlast);
      if (monitor_on) begin
        core_edges_in_reset = rst_n ? 0 : core_edges_in_reset + 1;
        if (core_edges_in_reset > reset_close_edges) begin
          if (s_tready) fail("s_axis_tready high while core_rst_n is asserted");
          if (tvalid) fail("m_axis_tvalid high while core_rst_n is asserted");
        end
        if (last_valid && !last_ready && rst_n && last_reset_count == core_reset_count) begin
          if (!tvalid) fail("m_axis_tvalid dropped before the word was taken");
          else if (tdata != last_data || tuser != last_user || tlast != last_tlast)
            fail("m_axis outputs changed while waiting for m_axis_tready");
        end
        if (tvalid && !last_valid) valid_rise_cycle = core_cycle;
        if (tvalid && tready && rst_n) check_output_word(tdata, tuser, tlast);
        last_valid = tvalid;
        last_ready = tready;
        last_data  = tdata;
        last_user  = tuser;
        last_tlast = tlast;
        last_reset_count = core_reset_count;
      end
      if (ready_hold_low) begin
        next_ready = 1'b0;
      end else if (ready_low_cycles > 0) begin
        ready_low_cycles--;
        next_ready = 1'b0;
      end else begin
        next_ready = chance(ready_percent);
      end
    endfunction

    // APB reset keeps apb_pready low
    function void apb_reset_step(bit presetn, bit pready);
      apb_edges_in_reset = presetn ? 0 : apb_edges_in_reset + 1;
      if (!presetn) begin
        apb_release_edges = 0;
      end else if (apb_release_edges < 1000) begin
        apb_release_edges++;
      end
      if (monitor_on && apb_edges_in_reset > reset_close_edges && pready) begin
        fail("apb_pready high while apb_presetn is asserted");
      end
    endfunction

    // ========================================================================
    // Engine model
    // ========================================================================

    rs_tb_model model;

    // ========================================================================
    // Passes
    // ========================================================================

    int        pass_count_tags = 0;
    int        load_count_tags = 0;
    int        cur_tag        = 0;
    int        cur_tiles      = 0;
    int        cur_added      = 0;
    int        cur_outputs    = 0;
    int        cur_first      = 0;
    bit        cur_decode     = 1'b0;
    bit        cur_discarded  = 1'b0;
    bit        cur_check_code = 1'b0;
    int        cur_gate       = 0;
    int        cur_out_strip  [8];
    int unsigned cur_seed     = 0;

    // input stream shaping
    int  gap_percent = 0;
    int  gap_max     = 0;
    bit  user_noise  = 1'b0;


    function bit [15:0] word_gap();
      if (gap_percent > 0 && chance(gap_percent)) return 16'(rand_range(1, gap_max));
      return 16'h0;
    endfunction

    function void queue_word(bit [511:0] data, bit [15:0] user, bit last, int gap, int wait_gate,
                                       int open_gate_id, bit [1:0] kind, bit first, int tag);
      stream_word_t word;
      word.data = data;
      word.user = user;
      word.last = last;
      word.gap = 16'(gap);
      word.wait_gate = 32'(wait_gate);
      word.open_gate = 32'(open_gate_id);
      word.kind = kind;
      word.first = first;
      word.tag = 16'(tag);
      stream_queue.push_back(word);
    endfunction

    // Open a pass; the descriptor is queued for the pusher, and the first
    // tile waits for the push.
    function void pass_open(int tiles, int outputs, int first, bit decode, bit release_window, int base,
                                      int span, int unsigned data_seed, int wait_gate = 0, bit check_code = 1'b0,
                                      int expect_push_error = 0);
      bit valid;
      bit has_matrix;
      pass_count_tags++;
      cur_tag = pass_count_tags;
      cur_tiles = tiles;
      cur_added = 0;
      cur_outputs = outputs;
      cur_first = first;
      cur_decode = decode;
      cur_seed = data_seed;
      cur_check_code = check_code;
      cur_gate = new_gate();
      pass_words[cur_tag] = tiles * 64;
      pass_tiles[cur_tag] = tiles;
      valid = outputs >= 1 && outputs <= rows && first + outputs <= 8 && (!decode || first + outputs <= model.erased_count);
      has_matrix = decode ? (model.state == STATE_SOLVED) : (model.state == STATE_RAW);
      cur_discarded = !valid || !has_matrix;
      // either error may be reported when both apply
      if (!valid && !has_matrix) begin
        events_one_of[EV_ERR_DESCRIPTOR] = 1'b1;
        events_one_of[EV_ERR_NOMATRIX] = 1'b1;
      end else if (!valid) begin
        events_expected[EV_ERR_DESCRIPTOR] = 1'b1;
      end else if (!has_matrix) begin
        events_expected[EV_ERR_NOMATRIX] = 1'b1;
      end
      if (!cur_discarded) begin
        for (int o = 0; o < outputs; o++) begin
          model.start_output(o, decode ? model.pivot_row[first + o] : first + o);
          cur_out_strip[o] = decode ? model.erased_strip[first + o] : base + first + o;
        end
      end
      queue_descriptor(pass_descriptor(tiles, outputs, first, decode, release_window, base, span), wait_gate, cur_gate,
                       expect_push_error);
    endfunction

    function void pass_tile(int strip, bit contributes = 1'b1, int frame = FRAME_OK, int frame_word = 0);
      int first_gap;
      model.fill_tile(cur_seed, strip);
      for (int w = 0; w < 64; w++) begin
        bit [15:0] user;
        bit last;
        user = 16'(strip);
        if (user_noise) begin
          user[15:10] = 6'(rand32());
          if (w != 0) user[8:0] = 9'(rand32());
        end
        last = (w == 63);
        if (frame == FRAME_EARLY_LAST && w == frame_word) last = 1'b1;
        if (frame == FRAME_NO_LAST && w == 63) last = 1'b0;
        if (frame == FRAME_FLAG_FLIP && w == frame_word) user[9] = 1'b1;
        first_gap = (cur_added == 0 && w == 0) ? 8 : int'(word_gap());
        queue_word(model.tile_words[w], user, last, first_gap, (cur_added == 0 && w == 0) ? cur_gate : 0, 0, KIND_DATA,
                   w == 0, cur_tag);
      end
      if (!cur_discarded && contributes) begin
        for (int o = 0; o < cur_outputs; o++) model.accumulate(o, strip);
      end
      cur_added++;
    endfunction

    function void pass_close();
      expect_word_t word;
      if (cur_added != cur_tiles) fail($sformatf("bench setup: pass %0d has %0d tiles, its descriptor %0d", cur_tag, cur_added,
                                                 cur_tiles));
      passes_expected++;
      events_expected[EV_PASS_DONE] = 1'b1;
      if (cur_discarded) return;
      for (int o = 0; o < cur_outputs; o++) begin
        if (cur_decode && cur_check_code) begin
          // the bench's own elimination must give back the erased strip
          int symbol;
          model.fill_tile(cur_seed, cur_out_strip[o]);
          symbol = model.differs_from_tile(o);
          if (symbol >= 0) begin
            fail($sformatf("bench model: decoded strip %0d differs from the original at symbol %0d", cur_out_strip[o],
                           symbol));
          end
        end
        for (int w = 0; w < 64; w++) begin
          word.data = model.output_word(o, w);
          word.user = {4'h0, 3'(cur_first + o), 9'(cur_out_strip[o])};
          word.last = (w == 63);
          word.tag = 16'(cur_tag);
          expect_queue.push_back(word);
        end
      end
    endfunction

    function void run_pass(int strips[$], int outputs, int first, bit decode, bit release_window, int base,
                                     int span, int unsigned data_seed, int wait_gate = 0, bit check_code = 1'b0);
      pass_open(strips.size(), outputs, first, decode, release_window, base, span, data_seed, wait_gate, check_code);
      foreach (strips[i]) pass_tile(strips[i]);
      pass_close();
    endfunction

    // Matrix load of the staged matrix. accepted = 0 expects it dropped.
    function int matrix_send(bit accepted = 1'b1, int wait_gate = 0, int frame = FRAME_OK,
                                       int frame_word = 0, int first_gate = 0, int last_gate = 0);
      load_count_tags++;
      for (int a = 0; a < 128; a++) begin
        bit [15:0] user;
        bit last;
        user = {6'h0, 1'b1, 9'h0};
        if (user_noise) begin
          user[15:10] = 6'(rand32());
          user[8:0] = 9'(rand32());
        end
        last = (a == 63 || a == 127);
        if (frame == FRAME_NO_LAST && a == 63) last = 1'b0;
        if (frame == FRAME_EARLY_LAST && a == frame_word) last = 1'b1;
        if (frame == FRAME_FLAG_FLIP && a == frame_word) user[9] = 1'b0;
        queue_word(model.load_word(a), user, last, (a == 0) ? 0 : int'(word_gap()), (a == 0) ? wait_gate : 0,
                   (a == 0) ? first_gate : ((a == 127) ? last_gate : 0), KIND_MATRIX, a == 0, load_count_tags);
      end
      if (accepted) begin
        model.take_staged();
      end else begin
        events_expected[EV_ERR_MATRIX] = 1'b1;
      end
      return load_count_tags;
    endfunction

    // Solve descriptor; the model solves now, so it must be queued in the
    // order in which the engine will run it.
    function bit solve_queue(int count, int erased[8], int wait_gate = 0, int open_gate_id = 0);
      bit ok;
      queue_descriptor(solve_descriptor(count, erased), wait_gate, open_gate_id);
      if (count < 1 || count > 8) begin
        events_expected[EV_ERR_DESCRIPTOR] = 1'b1;
        return 1'b0;
      end
      ok = model.eliminate(count, erased);
      if (ok) begin
        model.state = STATE_SOLVED;
        solves_expected++;
        events_expected[EV_SOLVE_DONE] = 1'b1;
      end else begin
        model.state = STATE_INVALID;
        events_expected[EV_ERR_SOLVE] = 1'b1;
      end
      return ok;
    endfunction

    // ========================================================================
    // Waiting for the engine
    // ========================================================================

    task wait_gate_open(int gate, int max_cycles, string what);
      longint start;
      start = core_cycle;
      while (!gate_ok(gate)) begin
        @(core_edge);
        if (core_cycle - start > max_cycles) abort_run($sformatf("%s did not happen within %0d cycles", what, max_cycles));
      end
    endtask

    // all queued input taken and all expected output seen
    task wait_drained(int max_cycles, string what);
      longint start;
      start = core_cycle;
      while (!(stream_idle() && descriptor_queue.size() == 0 && expect_queue.size() == 0)) begin
        @(core_edge);
        if (core_cycle - start > max_cycles) begin
          abort_run($sformatf("%s: not drained after %0d cycles (%0d input words and %0d output words waiting, %0d descriptors)",
                              what, max_cycles, stream_queue.size() + stream_loaded, expect_queue.size(),
                              descriptor_queue.size()));
        end
      end
    endtask

    // quiet engine: STATUS as the model says, counters and events checked
    task check_idle(string what, int max_cycles = 200000);
      bit [31:0] status;
      wait_drained(max_cycles, what);
      wait_core(40);
      wait_apb(6);
      apb_read(REG_STATUS, status);
      if (!status[ST_QUEUE_EMPTY] || status[ST_QUEUE_FULL] || status[ST_PASS_ACTIVE] || status[ST_SOLVE_ACTIVE] ||
          status[ST_MBIST_BUSY] || status[ST_CORE_RESET]) begin
        fail($sformatf("%s: STATUS 0x%02h when idle", what, status[7:0]));
      end
      if (status[ST_MATRIX_VALID] != (model.state == STATE_RAW || model.state == STATE_SOLVED) ||
          status[ST_MATRIX_SOLVED] != (model.state == STATE_SOLVED)) begin
        fail($sformatf("%s: STATUS matrix bits %0d%0d, model state %0d", what, status[ST_MATRIX_SOLVED],
                       status[ST_MATRIX_VALID], model.state));
      end
      check_counters(what);
      check_events(what);
    endtask

    task bank_read(input int bank, input int address, output bit [63:0] data, output int cycles,
                             output bit refused);
      bit [31:0] low;
      bit [31:0] high;
      apb_write(REG_BANK_ADDR, {21'h0, 3'(bank), 1'b0, 7'(address)});
      apb_xfer(1'b1, REG_BANK_CMD, 32'h0, 4'hF);
      cycles = apb_cycles;
      refused = apb_slverr;
      apb_read(REG_BANK_RDATA_LO, low);
      apb_read(REG_BANK_RDATA_HI, high);
      data = {high, low};
    endtask

    task bank_write(input int bank, input int address, input bit [63:0] data, output bit refused);
      apb_write(REG_BANK_ADDR, {21'h0, 3'(bank), 1'b0, 7'(address)});
      apb_write(REG_BANK_WDATA_LO, data[31:0]);
      apb_write(REG_BANK_WDATA_HI, data[63:32]);
      apb_xfer(1'b1, REG_BANK_CMD, 32'h1, 4'hF);
      refused = apb_slverr;
    endtask

    task check_bank(int bank, int address, string what);
      bit [63:0] data;
      int cycles;
      bit refused;
      bank_read(bank, address, data, cycles, refused);
      if (refused) fail($sformatf("%s: bank %0d read refused", what, bank));
      else if (data != model.bank_word(bank, address)) begin
        fail($sformatf("%s: bank %0d word %0d reads %h, expected %h", what, bank, address, data,
                       model.bank_word(bank, address)));
      end
    endtask

    // ========================================================================
    // Stripe construction
    // ========================================================================

    function void shuffle(ref int items[$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = rand_range(0, i);
        swap = items[i];
        items[i] = items[j];
        items[j] = swap;
      end
    endfunction

    function void range_list(output int items[$], input int low, input int high);
      items.delete();
      for (int i = low; i <= high; i++) items.push_back(i);
    endfunction

    // strips 0 .. total-1 without the erased ones
    function void survivors(output int items[$], input int total, input int erased[8], input int count);
      items.delete();
      for (int j = 0; j < total; j++) begin
        bit gone;
        gone = 1'b0;
        for (int t = 0; t < count; t++) if (erased[t] == j) gone = 1'b1;
        if (!gone) items.push_back(j);
      end
    endfunction

    // decode passes for every erased strip, at most rows outputs each
    function void decode_all(int strips[$], int count, int span, int unsigned data_seed, bit release_last,
                                       bit check_code, int wait_gate = 0);
      int first;
      first = 0;
      while (first < count) begin
        int outputs;
        outputs = (count - first > rows) ? rows : count - first;
        run_pass(strips, outputs, first, 1'b1, release_last && (first + outputs == count), 0, span, data_seed,
                 (first == 0) ? wait_gate : 0, check_code);
        first += outputs;
      end
    endfunction

    function void encode_all(int strips[$], int k, int m, int unsigned data_seed);
      int first;
      first = 0;
      while (first < m) begin
        int outputs;
        outputs = (m - first > rows) ? rows : m - first;
        run_pass(strips, outputs, first, 1'b0, 1'b0, k, k - 1, data_seed);
        first += outputs;
      end
    endfunction

    // load H for k+m and wait until it is in
    task load_and_wait(string what);
      int done_gate;
      done_gate = new_gate();
      void'(matrix_send(1'b1, 0, FRAME_OK, 0, 0, done_gate));
      wait_gate_open(done_gate, 20000, {what, " matrix load"});
    endtask

    // alone: nothing else has run since EVENT was last cleared
    task solve_and_wait(int count, int erased[8], string what, bit alone = 1'b0);
      bit ok;
      ok = solve_queue(count, erased);
      wait_event(32'h0000_0202, 3000, {what, " solve"}, alone ? (ok ? 32'h0000_0002 : 32'h0000_0200) : 32'h0);
    endtask

    function int first_window_boundary(int tiles);
      return (tiles <= 40) ? 1 : tiles - 39;
    endfunction

    // ========================================================================
    // Start of every run
    // ========================================================================

    task start_run();
      bit [31:0] id;
      string text;
      if ($value$plusargs("test=%s", text)) test_name = text;
      if ($value$plusargs("seed=%d", seed)) begin end
      if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
      if ($value$plusargs("core_reset_core_cycles=%d", core_reset_core_cycles)) begin end
      if ($value$plusargs("core_reset_apb_cycles=%d", core_reset_apb_cycles)) begin end
      if ($value$plusargs("apb_reset_core_cycles=%d", apb_reset_core_cycles)) begin end
      if ($value$plusargs("apb_reset_apb_cycles=%d", apb_reset_apb_cycles)) begin end
      if ($value$plusargs("reset_close_edges=%d", reset_close_edges)) begin end
      period_ps = int'(period_ns * 1000.0);
      core_high_ps = (period_ps + 1) / 2;
      core_low_ps = period_ps - core_high_ps;
      rng_state = mix64(64'(seed) ^ 64'h5A5A_0000_0000_0001);
      jitter_state = 32'(mix64(64'(seed) + 64'd77));
      note($sformatf("run %s, seed %0d, core_clk %0d ps, resets core %0d+%0d and apb %0d+%0d edges", test_name, seed,
                     period_ps, core_reset_core_cycles, core_reset_apb_cycles, apb_reset_core_cycles, apb_reset_apb_cycles));
      drive_core_reset(1'b0);
      drive_apb_reset(1'b0);
      clocks_on = 1'b1;
      hold_edges(core_reset_core_cycles + apb_reset_core_cycles, core_reset_apb_cycles + apb_reset_apb_cycles);
      drive_core_reset(1'b1);
      #(real'(rand_range(100, 5000)) / 1000.0);
      drive_apb_reset(1'b1);
      monitor_on = 1'b1;
      wait_apb(8);
      apb_read(REG_ID, id);
      if (id[31:8] != 24'h525301 || (id[7:0] != 8'd3 && id[7:0] != 8'd4)) begin
        fail($sformatf("ID reads 0x%08h, expected 0x52530103 or 0x52530104", id));
      end else begin
        rows = int'(id[7:0]);
      end
      wait_apb(4);
      apb_expect(REG_STATUS, 32'h0000_00FF, 32'h0000_0001, "STATUS after reset");
      apb_expect(REG_EVENT, 32'hFFFF_FFFF, 32'h0, "EVENT after reset");
      check_counters("after reset");
    endtask

    // ========================================================================
    // encode
    // ========================================================================

    task test_encode();
      int strips[$];
      int data_seed;
      int tag_a;
      int tag_b;
      int tag_c;
      int latency [3];
      longint period;

      user_noise = 1'b1;
      model.stage_cauchy(10, 4);
      load_and_wait("10+4");
      check_idle("10+4 load");
      check_bank(0, 0, "10+4 load");
      check_bank(3, 2, "10+4 load");

      // one 10+4 stripe, all four parity strips
      data_seed = rand32();
      range_list(strips, 0, 9);
      encode_all(strips, 10, 4, data_seed);
      check_idle("10+4 encode");

      // 1 to 4 outputs per pass, back to back, tiles in random order
      begin
        int plan [8][2] = '{'{1, 0}, '{2, 1}, '{3, 1}, '{4, 0}, '{1, 3}, '{2, 2}, '{2, 5}, '{3, 0}};
        for (int p = 0; p < 8; p++) begin
          if (plan[p][0] > rows) continue;
          shuffle(strips);
          run_pass(strips, plan[p][0], plan[p][1], 1'b0, 1'b0, 10, 9, rand32());
        end
      end
      check_idle("10+4 mixed outputs");

      // one-tile passes with 1 to 4 outputs
      for (int q = 1; q <= rows; q++) begin
        int one[$];
        one.push_back(rand_range(0, 9));
        run_pass(one, q, 4 - q, 1'b0, 1'b0, rand_range(0, 400), 9, rand32());
      end
      for (int q = rows; q >= 1; q--) begin
        int one[$];
        one.push_back(rand_range(0, 9));
        run_pass(one, q, 0, 1'b0, 1'b0, 10, 9, rand32());
      end
      check_idle("one-tile passes");

      // random coefficients over the whole matrix, any strip
      model.stage_random(rand32());
      load_and_wait("random");
      check_bank(7, 127, "random load");
      check_bank(5, 64, "random load");
      for (int p = 0; p < 6; p++) begin
        int count;
        int q;
        int first;
        int span;
        count = rand_range(1, 12);
        strips.delete();
        span = 0;
        while (strips.size() < count) begin
          int strip;
          bit repeated;
          strip = rand_range(0, 511);
          repeated = 1'b0;
          foreach (strips[i]) if (strips[i] == strip) repeated = 1'b1;
          if (!repeated) strips.push_back(strip);
          if (strip > span) span = strip;
        end
        q = rand_range(1, rows);
        first = rand_range(0, 8 - q);
        run_pass(strips, q, first, 1'b0, 1'b0, rand_range(0, 500 - first - q), span, rand32());
      end
      check_idle("random encode");

      // a release pass with no load after it reads from the window buffer
      range_list(strips, 0, 59);
      shuffle(strips);
      run_pass(strips, rows, 8 - rows, 1'b0, 1'b1, 100, 59, rand32());
      check_idle("release pass");

      // latency L of 64 k + 64 q + L, and back-to-back 4-output passes (R7)
      user_noise = 1'b0;
      model.stage_cauchy(10, 4);
      load_and_wait("10+4");
      range_list(strips, 0, 9);
      run_pass(strips, rows, 0, 1'b0, 1'b0, 10, 9, rand32());
      tag_a = cur_tag;
      check_idle("latency 10 tiles");
      strips.delete();
      strips.push_back(3);
      strips.push_back(7);
      strips.push_back(1);
      run_pass(strips, 2, 1, 1'b0, 1'b0, 10, 9, rand32());
      tag_b = cur_tag;
      check_idle("latency 3 tiles");
      strips.delete();
      strips.push_back(4);
      run_pass(strips, 1, 0, 1'b0, 1'b0, 10, 9, rand32());
      tag_c = cur_tag;
      check_idle("latency 1 tile");
      latency[0] = int'(pass_out_last[tag_a] - pass_in_first[tag_a] + 1) - 64 * 10 - 64 * rows;
      latency[1] = int'(pass_out_last[tag_b] - pass_in_first[tag_b] + 1) - 64 * 3 - 64 * 2;
      latency[2] = int'(pass_out_last[tag_c] - pass_in_first[tag_c] + 1) - 64 * 1 - 64 * 1;
      $display("FIGURE pass_latency %0d", latency[0]);
      if (latency[0] != latency[1] || latency[0] != latency[2]) begin
        fail($sformatf("pass duration is not 64 k + 64 q + L with one L: L = %0d, %0d, %0d for (k, q) = (10, %0d), (3, 2), (1, 1)",
                       latency[0], latency[1], latency[2], rows));
      end
      if (latency[0] < 0 || latency[0] > 24) fail($sformatf("pipeline latency L = %0d, more than 24", latency[0]));

      // R7: back-to-back 4-output passes of 10 tiles
      range_list(strips, 0, 9);
      for (int p = 0; p < 3; p++) run_pass(strips, rows, 0, 1'b0, 1'b0, 10, 9, rand32());
      check_idle("back-to-back passes");
      period = (pass_in_first[cur_tag] - pass_in_first[cur_tag - 2]) / 2;
      $display("FIGURE r7_pass_cycles %0d", period);
      note($sformatf("R7: back-to-back passes of 10 tiles and %0d outputs start every %0d cycles (64 k + 128 = %0d)", rows,
                     period, 64 * 10 + 128));
      // the next pass takes its first word in the cycle after the last output word
      for (int t = cur_tag - 1; t <= cur_tag; t++) begin
        if (pass_in_first[t] != pass_out_last[t - 1] + 1) begin
          fail($sformatf("R7: pass %0d takes its first word %0d cycles after the last output word of pass %0d, not 1",
                         t, pass_in_first[t] - pass_out_last[t - 1], t - 1));
        end
      end
    endtask

    // ========================================================================
    // decode
    // ========================================================================

    task decode_case(int k, int m, int count, int erased[8], string what, bit reload = 1'b1);
      int strips[$];
      if (reload) begin
        model.stage_cauchy(k, m);
        load_and_wait(what);
      end
      solve_and_wait(count, erased, what, 1'b1);
      note($sformatf("%s: pivots %0d %0d %0d %0d %0d %0d %0d %0d", what, model.pivot_row[0], model.pivot_row[1], model.pivot_row[2],
                     model.pivot_row[3], model.pivot_row[4], model.pivot_row[5], model.pivot_row[6], model.pivot_row[7]));
      survivors(strips, k + m, erased, count);
      shuffle(strips);
      decode_all(strips, count, k + m - 1, model.code_seed, 1'b0, 1'b1);
      check_idle(what, 400000);
    endtask

    task test_decode();
      int erased [8];
      int strips[$];

      // 10+4 code
      model.make_codeword(rand32(), 10, 4);
      erased = '{3, 0, 0, 0, 0, 0, 0, 0};
      decode_case(10, 4, 1, erased, "10+4 data strip 3");
      for (int b = 0; b < 4; b++) check_bank(b, 0, "solved 10+4");
      erased = '{0, 2, 5, 9, 0, 0, 0, 0};
      decode_case(10, 4, 4, erased, "10+4 data strips 0 2 5 9");

      // outputs from first = 2 of the same solve
      survivors(strips, 14, erased, 4);
      run_pass(strips, 2, 2, 1'b1, 1'b0, 0, 13, model.code_seed, 0, 1'b1);
      check_idle("10+4 decode first 2");

      // mixed data and parity, both orders
      erased = '{3, 12, 0, 0, 0, 0, 0, 0};
      decode_case(10, 4, 2, erased, "10+4 strips 3 and 12");
      if (model.pivot_row[1] != 2) fail("bench model: pivot of step 2 should be row 2");
      erased = '{12, 3, 0, 0, 0, 0, 0, 0};
      decode_case(10, 4, 2, erased, "10+4 strips 12 and 3");
      erased = '{13, 11, 3, 7, 0, 0, 0, 0};
      decode_case(10, 4, 4, erased, "10+4 strips 13 11 3 7");

      // 40+8: parity strip 46 is parity 6, pivot of step 2 is row 6
      model.make_codeword(rand32(), 40, 8);
      erased = '{3, 46, 0, 0, 0, 0, 0, 0};
      decode_case(40, 8, 2, erased, "40+8 strips 3 and 46");
      if (model.pivot_row[1] != 6) fail("bench model: pivot of step 2 should be row 6");
      check_bank(6, 0, "solved 40+8");
      check_bank(0, 11, "solved 40+8");

      // the solved matrix serves a second stripe with the same erasures
      model.make_codeword(rand32(), 40, 8);
      survivors(strips, 48, erased, 2);
      decode_all(strips, 2, 47, model.code_seed, 1'b0, 1'b1);
      check_idle("40+8 second stripe");
      erased = '{46, 3, 0, 0, 0, 0, 0, 0};
      decode_case(40, 8, 2, erased, "40+8 strips 46 and 3");

      // 504+8 with 8 mixed erasures
      model.make_codeword(rand32(), 504, 8);
      erased = '{7, 505, 130, 511, 503, 256, 508, 0};
      decode_case(504, 8, 8, erased, "504+8 eight erasures");
      for (int b = 0; b < 8; b++) check_bank(b, rand_range(0, 127), "solved 504+8");
    endtask

    // ========================================================================
    // workload: sustained 504+8 decode stripes, also the power virus
    // ========================================================================

    longint solve_end_cycle  [8];
    longint solve_zero_cycle [8];
    int     solve_load_tag   [8];
    int     solve_load_gate  [8];
    int     solve_push_gate  [8];

    // R2: solve time from the ports, from the first word of the load to the EVENT
    // read that first shows solve_done. The read lags the event by the status
    // crossing, so the figure is an upper bound.
    task time_solve(int stripe);
      bit [31:0] value;
      wait_gate_open(solve_push_gate[stripe], 400000, "solve push");
      wait_gate_open(solve_load_gate[stripe], 400000, "matrix load of the next stripe");
      pusher_pause = 1'b1;
      forever begin
        apb_read(REG_EVENT, value);
        if (value[EV_SOLVE_DONE]) begin
          solve_end_cycle[stripe] = core_cycle;
          events_seen |= value;
          apb_write(REG_EVENT, 32'h2);
          break;
        end
        solve_zero_cycle[stripe] = core_cycle;
        if (core_cycle - load_first[solve_load_tag[stripe]] > 20000) abort_run("8-erasure solve not done after 20000 cycles");
      end
      pusher_pause = 1'b0;
    endtask

    // R1: at most one access per bank and cycle cannot be seen at the ports.
    // It is covered by the back-to-back 504-tile passes below, each output word
    // checked, and by tile_cycles = 64. R3: each new pattern's load and solve
    // run in the previous stripe's window with no stall.
    task test_workload();
      int stripes;
      int erased [8];
      int strips[$];
      int pass_tags[$];
      int start_gate;
      int tile_index;
      longint first_in;
      longint last_out;
      longint tile_span;
      longint tile_count;
      longint worst_solve;
      longint virus_start;
      longint virus_end;
      longint streamed;
      real    tile_cycles;

      stripes = 3;
      if ($value$plusargs("stripes=%d", stripes)) begin end
      stream_log_on = 1'b1;

      // stripe 0: its load and solve come first
      model.stage_random(rand32());
      solve_load_gate[0] = new_gate();
      solve_load_tag[0] = matrix_send(1'b1, 0, FRAME_OK, 0, solve_load_gate[0], 0);
      for (int stripe = 0; stripe < stripes; stripe++) begin
        int unsigned data_seed;
        int count;
        // a new 8-erasure pattern
        count = 0;
        while (count < 8) begin
          int strip;
          bit repeated;
          strip = rand_range(0, 511);
          repeated = 1'b0;
          for (int t = 0; t < count; t++) if (erased[t] == strip) repeated = 1'b1;
          if (!repeated) begin
            erased[count] = strip;
            count++;
          end
        end
        solve_push_gate[stripe] = new_gate();
        if (!solve_queue(8, erased, 0, solve_push_gate[stripe])) abort_run("bench setup: random matrix is singular on the erased columns");
        survivors(strips, 512, erased, 8);
        data_seed = rand32();
        start_gate = 0;
        if (stripe == 0) begin
          start_gate = new_gate();
        end
        // first pass of the stripe
        run_pass(strips, rows, 0, 1'b1, 1'b0, 0, 511, data_seed, start_gate);
        pass_tags.push_back(cur_tag);
        // remaining passes; the last one releases the banks
        for (int first = rows; first < 8; first += rows) begin
          int outputs;
          bit last_pass;
          outputs = (8 - first > rows) ? rows : 8 - first;
          last_pass = (first + outputs == 8);
          pass_open(504, outputs, first, 1'b1, last_pass, 0, 511, data_seed);
          tile_index = 0;
          foreach (strips[i]) begin
            pass_tile(strips[i]);
            tile_index++;
            // next stripe's matrix at the first allowed boundary
            if (last_pass && stripe + 1 < stripes && tile_index == first_window_boundary(504)) begin
              model.stage_random(rand32());
              solve_load_gate[stripe + 1] = new_gate();
              solve_load_tag[stripe + 1] = matrix_send(1'b1, 0, FRAME_OK, 0, solve_load_gate[stripe + 1], 0);
            end
          end
          pass_close();
          pass_tags.push_back(cur_tag);
        end
        if (stripe == 0) begin
          // the first stripe waits for its solve
          time_solve(0);
          open_gate(start_gate);
        end
      end

      for (int stripe = 1; stripe < stripes; stripe++) time_solve(stripe);
      check_idle("workload", 1000000);

      // figures
      tile_span = 0;
      tile_count = 0;
      foreach (pass_tags[i]) begin
        int tag;
        tag = pass_tags[i];
        tile_span += pass_in_last[tag] - pass_in_first[tag] + 1 - pass_matrix_inside[tag];
        tile_count += pass_tiles[tag];
      end
      tile_cycles = real'(tile_span) / real'(tile_count);
      worst_solve = 0;
      for (int stripe = 0; stripe < stripes; stripe++) begin
        longint cycles;
        cycles = solve_end_cycle[stripe] - load_first[solve_load_tag[stripe]];
        note($sformatf("stripe %0d: 8-erasure solve done within %0d cycles of its first matrix word", stripe, cycles));
        if (cycles > worst_solve) worst_solve = cycles;
      end
      first_in = pass_in_first[pass_tags[0]];
      last_out = pass_out_last[pass_tags[pass_tags.size() - 1]];
      $display("FIGURE tile_cycles %0.3f", tile_cycles);
      $display("FIGURE solve_cycles %0d", worst_solve);
      $display("FIGURE words_per_cycle %0.4f", real'(stream_log.size()) / real'(last_out - first_in + 1));
      if (tile_cycles > 64.0) fail($sformatf("R1/R3: mean tile takes %0.3f cycles, more than 64", tile_cycles));
      if (worst_solve > 2500) fail($sformatf("R2: 8-erasure solve takes up to %0d cycles, more than 2500", worst_solve));

      // Power window: elimination of stripe 1 alongside the window tiles of
      // stripe 0. It starts 64 cycles after the last matrix word and ends
      // 1600 cycles later or at the last tile, whichever is first.
      if (stripes > 1) begin
        virus_start = load_last[solve_load_tag[1]] + 64;
        virus_end = virus_start + 1600;
        if (pass_in_last[pass_tags[1]] < virus_end) virus_end = pass_in_last[pass_tags[1]];
        streamed = 0;
        foreach (stream_log[i]) if (stream_log[i] >= virus_start && stream_log[i] <= virus_end) streamed++;
        if (streamed != virus_end - virus_start + 1) begin
          fail($sformatf("R3: input stalled inside the window while the solve ran (%0d words in %0d cycles)", streamed,
                         virus_end - virus_start + 1));
        end
        // the status crossing lags by up to four apb_pclk cycles (about 43 core cycles)
        if (solve_zero_cycle[1] - 48 < virus_end) begin
          fail($sformatf("power window: the solve may have ended before cycle %0d", virus_end));
        end
        check_sram_window(virus_start, virus_end);
        $display("FIGURE virus_start_ns %0d", longint'(real'(virus_start) * period_ns));
        $display("FIGURE virus_end_ns %0d", longint'(real'(virus_end) * period_ns));
      end
    endtask

    // ========================================================================
    // SRAM accesses in the power window
    // ========================================================================

    // a matrix bank reads and writes each of its 128 words once in an
    // elimination step of at most 262 cycles
    int matrix_step_accesses = 256;
    int matrix_step_cycles   = 262;

    // index just past the first key at or after from, or -1
    function int find_text(string text, string key, int from);
      for (int i = from; i >= 0 && i + key.len() <= text.len(); i++) begin
        if (text.substr(i, i + key.len() - 1) == key) return i + key.len();
      end
      return -1;
    endfunction

    function bit is_digit(string text, int index);
      return index >= 0 && index < text.len() && text.getc(index) >= "0" && text.getc(index) <= "9";
    endfunction

    // one-digit number right after key, from index from on, with next set past it
    function int digit_after(string text, string key, int from, output int next);
      int i;
      next = -1;
      i = find_text(text, key, from);
      while (i >= 0) begin
        if (is_digit(text, i) && !is_digit(text, i + 1)) begin
          next = i + 1;
          return int'(text.getc(i) - "0");
        end
        i = find_text(text, key, i);
      end
      return -1;
    endfunction

    // Netlists keep the instance names in flattened or escaped form, so a
    // model is placed by the slice and bank numbers in its name.
    // MBIST_RESULT order: bank b of slice s is 4 s + b, matrix bank r is 16 + r.
    function int sram_slot(string name, bit wide);
      int position;
      int slice;
      int bank;
      if (wide) begin
        slice = digit_after(name, "slice", 0, position);
        if (slice < 0 || slice > 3) return -1;
        bank = digit_after(name, "bank", position, position);
        if (bank < 0 || bank > 3) return -1;
        return 4 * slice + bank;
      end
      position = find_text(name, "solver", 0);
      if (position < 0) return -1;
      bank = digit_after(name, "bank", position, position);
      if (bank < 0 || bank > 7) return -1;
      return 16 + bank;
    endfunction

    function string sram_label(int slot);
      if (slot < 16) return $sformatf("u_slice%0d.u_bank%0d", slot / 4, slot % 4);
      return $sformatf("u_solver.u_bank%0d", slot - 16);
    endfunction

    function string sram_rtl_name(int slot);
      if (slot < 16) return $sformatf("rs_engine_tb.dut.%s.u_macro", sram_label(slot));
      return $sformatf("rs_engine_tb.dut.%s.u_sram.u_macro", sram_label(slot));
    endfunction

    // Chip-enable cycles of every SRAM from first to last. Accumulator banks
    // must be enabled in every cycle, matrix banks in at least
    // matrix_step_accesses of every matrix_step_cycles.
    function void check_sram_window(longint first, longint last);
      int     model_of [24];
      int     located;
      int     rtl_names;
      longint cycles;
      longint needed [24];
      longint count [24];

      foreach (model_of[slot]) model_of[slot] = -1;
      located = 0;
      rtl_names = 0;
      for (int index = 0; index < sram_models && index < SRAM_MODELS; index++) begin
        int slot;
        slot = sram_slot(sram_name[index], sram_wide[index]);
        if (slot < 0 || model_of[slot] >= 0) continue;
        model_of[slot] = index;
        located++;
        if (sram_name[index] == sram_rtl_name(slot)) rtl_names++;
      end

      if (sram_models == 0) begin
        fail("power window: the SRAM models report no chip enables (RS_TB_SRAM_TRACE undefined)");
        return;
      end
      if (located != 24 || sram_models != 24) begin
        fail($sformatf("power window: %0d SRAM models, %0d of 24 placed by name", sram_models, located));
        return;
      end
      if (sram_misaligned != 0) begin
        fail($sformatf("power window: SRAM enables sampled out of step with core_clk %0d times", sram_misaligned));
        return;
      end
      if (first < 1 || last >= SRAM_TRACE_CYCLES || last < first) begin
        fail($sformatf("power window: cycles %0d to %0d lie outside the SRAM trace", first, last));
        return;
      end

      cycles = last - first + 1;
      $display("SRAM chip-enable cycles in the power window, cycles %0d to %0d (%0d cycles)", first, last, cycles);
      if (rtl_names != 24) note("SRAM models placed by the slice and bank numbers in their netlist names");
      $display("  %-16s %8s %8s %8s", "SRAM", "enabled", "needed", "share");
      for (int slot = 0; slot < 24; slot++) begin
        count[slot] = 0;
        for (longint c = first; c <= last; c++) count[slot] += sram_active[model_of[slot]][c];
        needed[slot] = (slot < 16) ? cycles : (cycles * matrix_step_accesses) / matrix_step_cycles;
        $display("  %s %8d %8d %7.2f%%", sram_label(slot), count[slot], needed[slot],
                 100.0 * real'(count[slot]) / real'(cycles));
      end
      for (int slot = 0; slot < 24; slot++) begin
        if (count[slot] < needed[slot]) begin
          fail($sformatf("power window: %s enabled in %0d of %0d cycles, needs %0d", sram_label(slot), count[slot],
                         cycles, needed[slot]));
        end
      end
    endfunction

    // ========================================================================
    // backpressure (R4)
    // ========================================================================

    // hold m_axis_tready low for cycles once `words` output words have been taken
    task stall_at_output(longint words, int cycles);
      while (output_words < words) @(core_edge);
      ready_low_cycles = cycles;
    endtask

    task test_backpressure();
      int strips[$];
      int latency;
      longint stall_start;

      model.stage_random(rand32());
      load_and_wait("random");

      // latency reference, ready high
      strips.delete();
      strips.push_back(5);
      run_pass(strips, 1, 0, 1'b0, 1'b0, 20, 5, rand32());
      check_idle("reference pass");
      latency = int'(pass_out_last[cur_tag] - pass_in_first[cur_tag] + 1) - 128;

      // random ready and input gaps over mixed passes
      ready_percent = 50;
      gap_percent = 20;
      gap_max = 4;
      for (int p = 0; p < 12; p++) begin
        int count;
        int q;
        count = rand_range(1, 6);
        range_list(strips, 100, 99 + count);
        shuffle(strips);
        q = rand_range(1, rows);
        run_pass(strips, q, rand_range(0, 8 - q), 1'b0, 1'b0, rand_range(0, 400), 200, rand32());
      end
      check_idle("random ready and gaps");

      // one-tile passes with 1 to 4 outputs, back to back, random ready
      ready_percent = 70;
      gap_percent = 0;
      for (int r = 0; r < 2; r++) begin
        for (int q = 1; q <= rows; q++) begin
          strips.delete();
          strips.push_back(rand_range(0, 511));
          run_pass(strips, q, 0, 1'b0, 1'b0, rand_range(0, 400), 511, rand32());
        end
      end
      check_idle("one-tile passes with stalls");

      // R4 case: 2-output pass with a 100-cycle stall from its final tile,
      // followed by a pass that would overwrite the waiting rows
      ready_percent = 100;
      range_list(strips, 0, 3);
      run_pass(strips, 2, 0, 1'b0, 1'b0, 300, 3, rand32());
      range_list(strips, 10, 13);
      run_pass(strips, rows, 0, 1'b0, 1'b0, 310, 13, rand32());
      while (!(pass_in_words[cur_tag - 1] >= 4 * 64 - 1)) @(core_edge);
      ready_hold_low = 1'b1;
      stall_start = core_cycle;
      repeat (100) @(core_edge);
      // the engine raises m_axis_tvalid without waiting for m_axis_tready
      if (!(seen_m_tvalid && valid_rise_cycle >= stall_start)) begin
        fail($sformatf("m_axis_tvalid not raised within 100 cycles of the final tile while m_axis_tready is low"));
      end
      ready_hold_low = 1'b0;
      check_idle("R4 100-cycle stall");

      // long stalls in every phase of a 4-output pass
      for (int phase = 0; phase < 6; phase++) begin
        longint base_words;
        int stall_word;
        base_words = output_words;
        range_list(strips, 20, 25);
        run_pass(strips, rows, 0, 1'b0, 1'b0, 320, 25, rand32());
        range_list(strips, 30, 32);
        run_pass(strips, rows, 8 - rows, 1'b0, 1'b0, 330, 32, rand32());
        case (phase)
          0: begin
            // during the tiles
            while (pass_in_words[cur_tag - 1] < 100) @(core_edge);
            ready_low_cycles = 400;
          end
          1: stall_at_output(base_words, 300);           // at the first output word
          2: stall_at_output(base_words + 10, 300);      // inside output 0
          3: stall_at_output(base_words + 64, 300);      // between outputs 0 and 1
          4: stall_at_output(base_words + 64 * rows - 1, 300);  // before the last word
          default: begin
            // stalls while the next pass streams its tiles
            stall_at_output(base_words + 64 * rows + 5, 250);
            stall_at_output(base_words + 64 * rows + 40, 250);
          end
        endcase
        check_idle($sformatf("long stall, phase %0d", phase));
      end

      // a last pass followed by an idle stream: every row must leave
      for (int q = 1; q <= rows; q++) begin
        strips.delete();
        strips.push_back(rand_range(0, 511));
        ready_percent = 40;
        run_pass(strips, q, 8 - q, 1'b0, 1'b0, 400, 511, rand32());
        wait_drained(20000, "last pass before an idle stream");
        wait_core(500);
        if (expect_queue.size() != 0) fail("outputs left behind after the last pass");
      end
      ready_percent = 100;

      // input gaps: many short ones, and one long gap in mid-tile
      gap_percent = 50;
      gap_max = 6;
      range_list(strips, 40, 47);
      run_pass(strips, rows, 0, 1'b0, 1'b0, 420, 47, rand32());
      gap_percent = 0;
      range_list(strips, 48, 50);
      pass_open(3, 2, 2, 1'b0, 1'b0, 430, 50, rand32());
      pass_tile(48);
      pass_tile(49);
      pass_tile(50);
      pass_close();
      // stretch one word of the last pass
      begin
        int index;
        index = stream_queue.size() - 90;
        if (index > 0) stream_queue[index].gap = 16'd600;
      end
      check_idle("input gaps");

      // ready low for the whole pass, then released
      ready_hold_low = 1'b1;
      range_list(strips, 60, 66);
      run_pass(strips, rows, 0, 1'b0, 1'b0, 440, 66, rand32());
      while (!stream_idle()) @(core_edge);
      wait_core(300);
      ready_hold_low = 1'b0;
      check_idle("ready held low");

      // a tile offered before its pass is pushed fills the two-word input
      // buffer and then waits
      pusher_pause = 1'b1;
      strips.delete();
      strips.push_back(rand_range(0, 511));
      run_pass(strips, rows, 0, 1'b0, 1'b0, 450, 511, rand32());
      stream_queue[find_word(cur_tag, 0)].wait_gate = 0;
      wait_core(300);
      if (pass_in_words[cur_tag] != 2) fail($sformatf("%0d words taken before their pass was pushed, expected 2",
                                                     pass_in_words[cur_tag]));
      pusher_pause = 1'b0;
      check_idle("tile ahead of its pass");
      note($sformatf("pipeline latency L = %0d", latency));
    endtask

    // ========================================================================
    // Holding and polling
    // ========================================================================

    // index in the input queue of word `offset` of pass `tag`
    function int find_word(int tag, int offset);
      int count;
      count = 0;
      foreach (stream_queue[i]) begin
        if (stream_queue[i].kind == KIND_DATA && int'(stream_queue[i].tag) == tag) begin
          if (count == offset) return i;
          count++;
        end
      end
      return -1;
    endfunction

    // the input of pass tag stops before its word offset until the gate opens
    function void hold_input(int tag, int offset, int gate);
      int index;
      index = find_word(tag, offset);
      if (index < 0) fail($sformatf("bench setup: word %0d of pass %0d is not queued", offset, tag));
      else stream_queue[index].wait_gate = 32'(gate);
    endfunction

    task wait_words(int tag, int words, int max_cycles, string what);
      longint start;
      start = core_cycle;
      while (pass_in_words[tag] < words) begin
        @(core_edge);
        if (core_cycle - start > max_cycles) abort_run($sformatf("%s: pass %0d took no %0d words", what, tag, words));
      end
    endtask

    task wait_status(input bit [31:0] mask, input bit [31:0] value, input int max_apb_cycles, input string what);
      bit [31:0] status;
      longint start;
      start = apb_cycle;
      forever begin
        apb_read(REG_STATUS, status);
        if ((status & mask) == (value & mask)) break;
        if (apb_cycle - start > max_apb_cycles) begin
          abort_run($sformatf("%s: STATUS 0x%02h, waited for 0x%02h under mask 0x%02h", what, status[7:0], value[7:0],
                              mask[7:0]));
        end
      end
    endtask

    // ========================================================================
    // errors
    // ========================================================================

    task test_registers();
      bit [31:0] value;
      int unmapped [6] = '{12'h01C, 12'h02C, 12'h038, 12'h058, 12'h100, 12'hFFC};

      // unmapped addresses
      foreach (unmapped[i]) begin
        apb_xfer(1'b0, 12'(unmapped[i]), 32'h0, 4'h0);
        if (!apb_slverr || apb_rdata != 32'h0) begin
          fail($sformatf("read of unmapped 0x%03h: pslverr %0d data 0x%08h", unmapped[i], apb_slverr, apb_rdata));
        end
        apb_xfer(1'b1, 12'(unmapped[i]), 32'hFFFF_FFFF, 4'hF);
        if (!apb_slverr) fail($sformatf("write of unmapped 0x%03h: no pslverr", unmapped[i]));
      end

      // read-write registers and byte strobes
      apb_write(REG_IRQ_ENABLE, 32'h0000_0000);
      apb_xfer(1'b1, REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0010);
      apb_expect(REG_IRQ_ENABLE, EVENT_ALL, 32'h0000_FF00, "IRQ_ENABLE byte 1");
      apb_xfer(1'b1, REG_IRQ_ENABLE, 32'h0000_0005, 4'b0001);
      apb_expect(REG_IRQ_ENABLE, EVENT_ALL, 32'h0000_FF05, "IRQ_ENABLE byte 0");
      apb_write(REG_IRQ_ENABLE, 32'h0);
      apb_write(REG_DESC0, 32'h1234_5678);
      apb_write(REG_DESC1, 32'h9ABC_DEF0);
      apb_xfer(1'b1, REG_DESC0, 32'hFFFF_FFFF, 4'b0100);
      apb_expect(REG_DESC0, 32'hFFFF_FFFF, 32'h12FF_5678, "DESC0 byte 2");
      apb_expect(REG_DESC1, 32'hFFFF_FFFF, 32'h9ABC_DEF0, "DESC1");
      apb_write(REG_BANK_ADDR, 32'h0000_057F);
      apb_expect(REG_BANK_ADDR, 32'h0000_077F, 32'h0000_057F, "BANK_ADDR");
      apb_write(REG_BANK_WDATA_LO, 32'hCAFE_F00D);
      apb_xfer(1'b1, REG_BANK_WDATA_HI, 32'h1111_2222, 4'b1001);
      apb_expect(REG_BANK_WDATA_LO, 32'hFFFF_FFFF, 32'hCAFE_F00D, "BANK_WDATA_LO");
      apb_read(REG_BANK_WDATA_HI, value);
      if (value[31:24] != 8'h11 || value[7:0] != 8'h22) fail($sformatf("BANK_WDATA_HI with strobes reads 0x%08h", value));
      apb_expect(REG_ID, 32'hFFFF_FFFF, 32'h5253_0100 + rows, "ID");
      apb_read(REG_MBIST_RESULT, value);
      apb_read(REG_BANK_RDATA_LO, value);
      apb_read(REG_BANK_RDATA_HI, value);
      apb_read(REG_DESC2, value);

      // solve_abort with no solve does nothing
      apb_write(REG_CTRL, 32'h1);
    endtask

    // read, write and read of one matrix word, gap apb_pclk cycles apart
    task bank_series(int gap, string what);
      bit [63:0] written;
      int bank;
      int address;
      bank = rand_range(0, 7);
      address = rand_range(0, 127);
      written = {rand32(), rand32()};
      apb_write(REG_BANK_ADDR, {21'h0, 3'(bank), 1'b0, 7'(address)});
      apb_write(REG_BANK_WDATA_LO, written[31:0]);
      apb_write(REG_BANK_WDATA_HI, written[63:32]);
      for (int command = 0; command < 3; command++) begin
        if (command != 0) wait_apb(gap);
        apb_xfer(1'b1, REG_BANK_CMD, (command == 1) ? 32'h1 : 32'h0, 4'hF);
        if (apb_slverr) fail($sformatf("%s: BANK_CMD %0d refused", what, command));
      end
      for (int i = 0; i < 4; i++) model.matrix[bank][4 * address + i] = written[16 * i +: 16];
      model.state = STATE_INVALID;
      apb_expect(REG_BANK_RDATA_LO, 32'hFFFF_FFFF, written[31:0], what);
      apb_expect(REG_BANK_RDATA_HI, 32'hFFFF_FFFF, written[63:32], what);
      check_bank(bank, address, what);
    endtask

    // A matrix load whose first word meets an accepted bank write waits at
    // the head until the write is made, and one whose first word waits there
    // already refuses the write. The first word is sent a swept number of
    // core_clk cycles after the apb_pclk edge that raises the request toward
    // the core, so that one offset brings it to the head in the first cycle
    // of the write. With no gaps, the stall is the delay of the third word
    // beyond two cycles.
    int bank_hold_made_limit    = 5;
    int bank_hold_refused_limit = 1;
    bit bank_hold_done          = 1'b0;
    bit bank_hold_refused       = 1'b0;

    task bank_write_meets_load();
      bit [63:0] written;
      int        bank;
      int        address;
      int        worst;
      int        made;
      int        trials;

      bank = rand_range(0, 7);
      address = rand_range(0, 127);
      written = {rand32(), rand32()};
      apb_write(REG_BANK_ADDR, {21'h0, 3'(bank), 1'b0, 7'(address)});
      apb_write(REG_BANK_WDATA_LO, written[31:0]);
      apb_write(REG_BANK_WDATA_HI, written[63:32]);
      model.stage_random(rand32());
      worst = -1;
      made = 0;
      trials = 12;

      for (int offset = 0; offset < trials; offset++) begin
        int gate;
        int done_gate;
        int setups;
        int stall;
        int limit;

        gate = new_gate();
        done_gate = new_gate();
        stream_log.delete();
        stream_log_on = 1'b1;
        void'(matrix_send(1'b1, gate, FRAME_OK, 0, 0, done_gate));
        setups = apb_setup_count;
        bank_hold_done = 1'b0;
        fork
          begin
            apb_xfer(1'b1, REG_BANK_CMD, 32'h1, 4'hF);
            bank_hold_refused = apb_slverr;
            bank_hold_done = 1'b1;
          end
        join_none

        // the request leaves the APB side two edges after the setup phase
        wait (apb_setup_count != setups);
        wait_apb(2);
        wait_core(offset);
        open_gate(gate);
        wait (bank_hold_done);
        wait_gate_open(done_gate, 2000, "matrix load after a bank write");
        stream_log_on = 1'b0;
        wait_core(20);

        stall = int'(stream_log[2] - stream_log[0]) - 2;
        limit = bank_hold_refused ? bank_hold_refused_limit : bank_hold_made_limit;
        if (!bank_hold_refused) begin
          made++;
          if (stall > worst) worst = stall;
        end
        if (stall > limit) begin
          fail($sformatf("matrix load meeting a bank write that was %0s: third word %0d cycles after the first, at most %0d",
                         bank_hold_refused ? "refused" : "made", stall + 2, limit + 2));
        end
      end

      model.state = STATE_RAW;
      check_bank(bank, address, "load after a bank write");
      note($sformatf("bank write meeting a load: %0d of %0d writes made, longest stall %0d cycles", made, trials, worst));
      if (made == 0 || made == trials) fail("bank write meeting a load: the sweep never crossed the start of the write");
      if (worst < bank_hold_made_limit) begin
        fail($sformatf("bank write meeting a load: longest stall %0d cycles, so the bound of %0d was not reached", worst,
                       bank_hold_made_limit));
      end
    endtask

    task test_errors();
      int strips[$];
      int erased [8];
      bit [31:0] value;
      bit [63:0] word;
      bit refused;
      int cycles;
      int gate;
      int hold_tag;

      test_registers();
      check_idle("registers");

      // pass with no matrix: tiles dropped, err_nomatrix, apb_irq
      apb_write(REG_IRQ_ENABLE, 32'h0000_0100);
      range_list(strips, 0, 2);
      run_pass(strips, 2, 0, 1'b0, 1'b0, 10, 2, rand32());
      wait_drained(5000, "pass with no matrix");
      wait_status(32'h0000_0004, 32'h0, 100, "pass with no matrix");
      wait_apb(6);
      if (!seen_apb_irq) fail("apb_irq low with EVENT.err_nomatrix set and enabled");
      apb_write(REG_IRQ_ENABLE, 32'h0000_0000);
      wait_apb(3);
      if (seen_apb_irq) fail("apb_irq high with IRQ_ENABLE cleared");
      apb_write(REG_IRQ_ENABLE, 32'h0000_0100);
      wait_apb(3);
      if (!seen_apb_irq) fail("apb_irq low after IRQ_ENABLE was set again");
      check_idle("pass with no matrix");
      wait_apb(3);
      if (seen_apb_irq) fail("apb_irq high after EVENT was cleared");
      apb_write(REG_IRQ_ENABLE, 32'h0000_0000);

      // invalid descriptors
      model.stage_cauchy(10, 4);
      load_and_wait("10+4");
      queue_descriptor({94'h0, 2'd2}, 0, 0);
      queue_descriptor({94'h0, 2'd3}, 0, 0);
      erased = '{1, 2, 3, 4, 5, 6, 7, 8};
      void'(solve_queue(0, erased));
      void'(solve_queue(9, erased));
      events_expected[EV_ERR_DESCRIPTOR] = 1'b1;
      check_idle("invalid types and counts");
      range_list(strips, 0, 1);
      run_pass(strips, rows + 1, 0, 1'b0, 1'b0, 10, 9, rand32());
      check_idle("outputs above ROWS");
      range_list(strips, 0, 1);
      run_pass(strips, 3, 6, 1'b0, 1'b0, 10, 9, rand32());
      check_idle("first + q above 8");

      // decode pass on a raw matrix, encode pass on a solved one
      range_list(strips, 0, 1);
      run_pass(strips, 1, 0, 1'b1, 1'b0, 0, 9, rand32());
      check_idle("decode on a raw matrix");
      model.make_codeword(rand32(), 10, 4);
      erased = '{2, 11, 0, 0, 0, 0, 0, 0};
      solve_and_wait(2, erased, "10+4");
      range_list(strips, 0, 3);
      run_pass(strips, 1, 0, 1'b0, 1'b0, 10, 9, rand32());
      check_idle("encode on a solved matrix");

      // decode pass with first + q above e, then a good one
      survivors(strips, 14, erased, 2);
      run_pass(strips, 2, 1, 1'b1, 1'b0, 0, 13, model.code_seed);
      check_idle("decode above e");
      run_pass(strips, 2, 0, 1'b1, 1'b0, 0, 13, model.code_seed, 0, 1'b1);
      check_idle("decode after the invalid ones");

      // solve that cannot pivot: strip 3 named twice; the decode pass behind it is discarded
      model.stage_cauchy(10, 4);
      load_and_wait("10+4");
      erased = '{3, 3, 0, 0, 0, 0, 0, 0};
      void'(solve_queue(2, erased));
      range_list(strips, 4, 9);
      run_pass(strips, 2, 0, 1'b1, 1'b0, 0, 13, rand32());
      check_idle("solve with no pivot");

      // solve_abort of a solve waiting for a matrix
      erased = '{0, 1, 2, 3, 4, 5, 6, 7};
      queue_descriptor(solve_descriptor(4, erased), 0, 0);
      wait_status(32'h0000_0038, 32'h0000_0008, 200, "solve waiting for a matrix");
      apb_write(REG_CTRL, 32'h1);
      events_expected[EV_ERR_SOLVE] = 1'b1;
      check_idle("abort of a waiting solve");

      // solve_abort of a running solve
      model.stage_random(rand32());
      load_and_wait("random");
      queue_descriptor(solve_descriptor(8, erased), 0, 0);
      wait_status(32'h0000_0008, 32'h0000_0008, 200, "running solve");
      apb_write(REG_CTRL, 32'h1);
      model.state = STATE_INVALID;
      events_expected[EV_ERR_SOLVE] = 1'b1;
      check_idle("abort of a running solve");

      // matrix load while a pass runs: taken and dropped, matrix unchanged
      model.stage_cauchy(10, 4);
      load_and_wait("10+4");
      range_list(strips, 0, 9);
      pass_open(10, 1, 0, 1'b0, 1'b0, 10, 9, rand32());
      for (int t = 0; t < 5; t++) pass_tile(strips[t]);
      model.stage_random(rand32());
      void'(matrix_send(1'b0));
      for (int t = 5; t < 10; t++) pass_tile(strips[t]);
      pass_close();
      check_idle("load during a pass");
      check_bank(2, 3, "after a dropped load");
      run_pass(strips, rows, 0, 1'b0, 1'b0, 10, 9, rand32());
      check_idle("pass after a dropped load");

      // push to a full queue; a pass that holds the head waits for its tiles
      gate = new_gate();
      range_list(strips, 0, 1);
      run_pass(strips, 1, 0, 1'b0, 1'b0, 10, 9, rand32());
      hold_tag = cur_tag;
      hold_input(hold_tag, 1, gate);
      wait_words(hold_tag, 1, 5000, "pass at the head");
      wait_apb(6);
      apb_expect(REG_STATUS, 32'h0000_0007, 32'h0000_0005, "pass waiting for its tiles");
      for (int p = 0; p < 4; p++) begin
        range_list(strips, 2 + p, 2 + p);
        run_pass(strips, 1, 0, 1'b0, 1'b0, 20 + p, 9, rand32());
      end
      while (descriptor_queue.size() != 0) @(apb_edge);
      wait_apb(2);
      apb_expect(REG_STATUS, 32'h0000_0003, 32'h0000_0002, "four queued descriptors");
      push_descriptor(pass_descriptor(1, 1, 0, 1'b0, 1'b0, 50, 9), 1'b1);
      events_expected[EV_ERR_QUEUE] = 1'b1;
      open_gate(gate);
      check_idle("full queue");

      // framing errors: the word is processed as the count says
      range_list(strips, 0, 9);
      pass_open(10, rows, 0, 1'b0, 1'b0, 10, 9, rand32());
      pass_tile(0, 1'b1, FRAME_EARLY_LAST, 20);
      pass_tile(1, 1'b1, FRAME_NO_LAST);
      pass_tile(2, 1'b1, FRAME_FLAG_FLIP, 30);
      for (int t = 3; t < 10; t++) pass_tile(t);
      pass_close();
      events_expected[EV_ERR_FRAME] = 1'b1;
      check_idle("framing errors in tiles");
      model.stage_random(rand32());
      void'(matrix_send(1'b1, 0, FRAME_NO_LAST));
      events_expected[EV_ERR_FRAME] = 1'b1;
      check_idle("load without TLAST on word 63");
      check_bank(4, 40, "load with a framing error");
      model.stage_random(rand32());
      void'(matrix_send(1'b1, 0, FRAME_FLAG_FLIP, 100));
      events_expected[EV_ERR_FRAME] = 1'b1;
      check_idle("load with the matrix flag low on word 100");
      model.stage_random(rand32());
      void'(matrix_send(1'b1, 0, FRAME_EARLY_LAST, 5));
      events_expected[EV_ERR_FRAME] = 1'b1;
      check_idle("load with TLAST on word 5");
      check_bank(1, 127, "load with framing errors");
      range_list(strips, 300, 305);
      run_pass(strips, rows, 8 - rows, 1'b0, 1'b0, 100, 305, rand32());
      check_idle("pass after framing errors");

      // bank write refused during a slow load
      model.stage_random(rand32());
      gate = new_gate();
      gap_percent = 100;
      gap_max = 20;
      void'(matrix_send(1'b1, 0, FRAME_OK, 0, gate, 0));
      gap_percent = 0;
      wait_gate_open(gate, 2000, "slow load");
      bank_write(3, 5, 64'h0123_4567_89AB_CDEF, refused);
      if (!refused) fail("bank write during a matrix load not refused");
      check_idle("bank write during a load");
      check_bank(3, 5, "after a refused bank write during a load");

      // R10: bank reads within 16 cycles during a solve, writes refused
      erased = '{1, 5, 7, 12, 100, 200, 300, 511};
      void'(solve_queue(8, erased));
      wait_status(32'h0000_0008, 32'h0000_0008, 200, "solve");
      bank_write(2, 2, 64'hFFFF_0000_FFFF_0000, refused);
      if (!refused) fail("bank write during a solve not refused");
      for (int i = 0; i < 3; i++) begin
        bank_read(i, 2 * i + 1, word, cycles, refused);
        if (refused) fail("bank read during a solve refused");
        if (cycles > 16) fail($sformatf("R10: bank read during a solve took %0d apb_pclk cycles, more than 16", cycles));
        if (i == 0) begin
          apb_read(REG_STATUS, value);
          if (!value[ST_SOLVE_ACTIVE]) fail("R10: the solve ended before the bank read; the bound was not tested");
        end
      end
      wait_event(32'h0000_0002, 3000, "solve");
      check_idle("bank access during a solve");
      check_bank(2, 2, "after a refused bank write during a solve");

      // bank write refused during a pass waiting for its tiles
      gate = new_gate();
      survivors(strips, 512, erased, 8);
      strips = strips[0:9];
      run_pass(strips, rows, 0, 1'b1, 1'b0, 0, 511, rand32());
      hold_input(cur_tag, 1, gate);
      wait_words(cur_tag, 1, 5000, "decode pass");
      bank_write(0, 1, 64'h5555_5555_5555_5555, refused);
      if (!refused) fail("bank write during a pass not refused");
      check_bank(0, 1, "after a refused bank write during a pass");
      open_gate(gate);
      check_idle("bank write during a pass");

      // a write that is made invalidates the matrix
      bank_write(6, 9, 64'h0F0F_F0F0_1234_8765, refused);
      if (refused) fail("bank write on an idle engine refused");
      model.matrix[6][36] = 16'h8765;
      model.matrix[6][37] = 16'h1234;
      model.matrix[6][38] = 16'hF0F0;
      model.matrix[6][39] = 16'h0F0F;
      model.state = STATE_INVALID;
      check_bank(6, 9, "bank write");
      range_list(strips, 0, 1);
      run_pass(strips, 1, 0, 1'b1, 1'b0, 0, 13, rand32());
      check_idle("pass after a bank write");
      bank_write_meets_load();
      check_idle("bank write meeting a load");

      // BANK_CMD back to back at the nominal clock, then with core_clk slowed
      // below apb_pclk so that the core takes each command one or more
      // apb_pclk cycles after its request, as an asynchronous crossing allows
      for (int gap = 0; gap < 4; gap++) bank_series(gap, $sformatf("bank commands %0d cycles apart", gap));
      core_high_ps = 6650;
      core_low_ps = 6650;
      wait_core(4);
      for (int series = 0; series < 6; series++) bank_series(series % 2, "bank commands on a slow core_clk");
      core_high_ps = (period_ps + 1) / 2;
      core_low_ps = period_ps - core_high_ps;
      wait_core(4);
      check_idle("back-to-back bank commands");
    endtask

    // ========================================================================
    // window: read-ahead buffer and the first allowed matrix boundary (R3)
    // ========================================================================

    task test_window();
      int strips[$];
      int early[$];
      int late[$];
      int erased [8];
      int boundary;
      int first;

      // Encode release pass over strips 0 to 59, so the buffer holds 20 to 59.
      // A load after 10 tiles comes before the window and is dropped; the next
      // at the first allowed boundary is taken. The window tiles come in random
      // order, and strip 5 arrives after the load, outside the buffer.
      model.stage_random(rand32());
      load_and_wait("random");
      boundary = first_window_boundary(60);
      early.delete();
      for (int j = 0; early.size() < boundary; j++) if (j != 5) early.push_back(j);
      late.delete();
      for (int j = early[early.size() - 1] + 1; j < 60; j++) late.push_back(j);
      late.push_back(5);
      shuffle(late);
      pass_open(60, rows, 0, 1'b0, 1'b1, 200, 59, rand32());
      foreach (early[i]) begin
        pass_tile(early[i]);
        if (cur_added == 10) begin
          model.stage_cauchy(10, 4);
          void'(matrix_send(1'b0));
        end
      end
      model.stage_random(rand32());
      void'(matrix_send(1'b1));
      foreach (late[i]) pass_tile(late[i], late[i] != 5);
      pass_close();
      events_expected[EV_ERR_COLUMN] = 1'b1;
      check_idle("encode release pass", 100000);
      check_bank(3, 77, "load in the window");
      range_list(strips, 100, 107);
      run_pass(strips, rows, 0, 1'b0, 1'b0, 300, 107, rand32());
      check_idle("pass on the matrix loaded in the window");

      // Decode release pass on a 44+4 code. Its four lowest survivors are
      // outside the buffer and go first; the next pattern's load and solve run
      // in the window while the other tiles come in descending order.
      model.make_codeword(rand32(), 44, 4);
      model.stage_cauchy(44, 4);
      load_and_wait("44+4");
      erased = '{2, 45, 30, 10, 0, 0, 0, 0};
      solve_and_wait(4, erased, "44+4");
      survivors(strips, 48, erased, 4);
      boundary = first_window_boundary(44);
      first = 0;
      while (first < 4) begin
        int outputs;
        bit last_pass;
        outputs = (4 - first > rows) ? rows : 4 - first;
        last_pass = (first + outputs == 4);
        pass_open(44, outputs, first, 1'b1, last_pass, 0, 47, model.code_seed, 0, 1'b1);
        if (last_pass) begin
          for (int i = 0; i < boundary; i++) pass_tile(strips[i]);
          model.stage_cauchy(44, 4);
          void'(matrix_send(1'b1));
          for (int i = strips.size() - 1; i >= boundary; i--) pass_tile(strips[i]);
        end else begin
          foreach (strips[i]) pass_tile(strips[i]);
        end
        pass_close();
        first += outputs;
      end
      erased = '{40, 0, 17, 46, 0, 0, 0, 0};
      void'(solve_queue(4, erased));
      survivors(strips, 48, erased, 4);
      shuffle(strips);
      decode_all(strips, 4, 47, model.code_seed, 1'b0, 1'b1);
      check_idle("decode with the next solve in the window", 100000);

      // The buffer skips the erased parity strips 43, 45, 46 and 47, so it
      // holds 44 and 42 down to 4. Strip 1 arrives after the load.
      model.stage_cauchy(44, 4);
      load_and_wait("44+4");
      erased = '{43, 47, 46, 45, 0, 0, 0, 0};
      solve_and_wait(4, erased, "44+4 parity erased");
      survivors(strips, 48, erased, 4);
      boundary = first_window_boundary(44);
      early.delete();
      late.delete();
      foreach (strips[i]) begin
        if (strips[i] == 1) continue;
        if (early.size() < boundary) early.push_back(strips[i]);
        else late.push_back(strips[i]);
      end
      shuffle(late);
      pass_open(44, 1, 0, 1'b1, 1'b1, 0, 47, model.code_seed);
      foreach (early[i]) pass_tile(early[i]);
      model.stage_random(rand32());
      void'(matrix_send(1'b1));
      foreach (late[i]) pass_tile(late[i]);
      pass_tile(1, 1'b0);
      pass_close();
      events_expected[EV_ERR_COLUMN] = 1'b1;
      check_idle("strip outside the buffer", 100000);
    endtask

    // ========================================================================
    // release_queue: the fill rule belongs to the release pass
    // ========================================================================

    // The buffer fills while the next descriptor is already at the head of
    // the queue, where bit 17 of a solve is bit 8 of E_0. Each case puts a
    // descriptor there whose bit 17 differs from the release pass's decode
    // bit. Its window tiles come after the next load or solve has begun and
    // are in the buffer only under the release pass's rule. Until that
    // descriptor is queued, the release pass waits behind a solve or behind
    // a pass whose outputs are held.

    // The solve ahead of the release pass must still run once the
    // descriptor behind that pass is queued. STATUS lags the core by its
    // synchronizers, so it is read four cycles after the push.
    task expect_solve_ahead(int gate, string what);
      bit [31:0] status;
      wait_gate_open(gate, 20000, {what, " push"});
      wait_apb(4);
      apb_read(REG_STATUS, status);
      if (!status[ST_SOLVE_ACTIVE]) fail({"bench setup: the solve ahead ended before the ", what, " was queued"});
    endtask

    // end of the output hold
    task release_outputs(int gate, string what);
      wait_gate_open(gate, 40000, {what, " push"});
      ready_hold_low = 1'b0;
    endtask

    task test_release_queue();
      int strips[$];
      int early[$];
      int late[$];
      int one[$];
      int erased [8];
      int load_gate;
      int behind_gate;

      // Decode release pass behind the solve of its matrix, with an encode
      // pass for the next matrix behind it. The buffer holds strips 100 down
      // to 59 without 90 and 80.
      model.stage_cauchy(95, 6);
      load_gate = new_gate();
      void'(matrix_send(1'b1, 0, FRAME_OK, 0, load_gate));
      erased = '{90, 80, 0, 0, 0, 0, 0, 0};
      void'(solve_queue(2, erased, load_gate));
      pass_open(5, 1, 0, 1'b1, 1'b1, 0, 100, rand32());
      pass_tile(99);
      model.stage_cauchy(30, 3);
      void'(matrix_send(1'b1));
      late = {100, 61, 60, 59};
      foreach (late[i]) pass_tile(late[i]);
      pass_close();
      pass_open(1, 1, 0, 1'b0, 1'b0, 30, 29, rand32());
      behind_gate = cur_gate;
      pass_tile(5);
      pass_close();
      expect_solve_ahead(behind_gate, "encode pass behind the decode release pass");
      check_idle("encode pass behind a decode release pass", 100000);

      // 95+6 stripe with strips 90 and 80 erased, one pass for each. The
      // solve of the next stripe, E_0 = 85, waits behind the release pass,
      // and the 39 window tiles of strips 99 down to 59 follow the load.
      model.make_codeword(rand32(), 95, 6);
      model.stage_cauchy(95, 6);
      load_and_wait("95+6");
      solve_and_wait(2, erased, "95+6");
      survivors(strips, 101, erased, 2);
      early.delete();
      late.delete();
      foreach (strips[i]) begin
        if (strips[i] >= 59 && strips[i] <= 99) late.push_back(strips[i]);
        else early.push_back(strips[i]);
      end
      if (late.size() != 99 - first_window_boundary(99)) fail("bench setup: window tiles of the 95+6 stripe");
      shuffle(early);
      shuffle(late);
      ready_hold_low = 1'b1;
      run_pass(strips, 1, 0, 1'b1, 1'b0, 0, 100, model.code_seed, 0, 1'b1);
      pass_open(99, 1, 1, 1'b1, 1'b1, 0, 100, model.code_seed, 0, 1'b1);
      foreach (early[i]) pass_tile(early[i]);
      model.stage_cauchy(95, 6);
      void'(matrix_send(1'b1));
      erased = '{85, 70, 0, 0, 0, 0, 0, 0};
      behind_gate = new_gate();
      void'(solve_queue(2, erased, 0, behind_gate));
      foreach (late[i]) pass_tile(late[i]);
      pass_close();
      survivors(strips, 101, erased, 2);
      shuffle(strips);
      decode_all(strips, 2, 100, model.code_seed, 1'b0, 1'b1);
      release_outputs(behind_gate, "solve behind the decode release pass");
      check_idle("solve behind a decode release pass", 100000);

      // Encode release pass after the solve of 85 and 70, with a decode pass
      // behind it. The buffer holds strips 94 down to 55 with both.
      model.stage_cauchy(95, 6);
      load_and_wait("95+6 raw");
      ready_hold_low = 1'b1;
      one = {10};
      run_pass(one, 1, 0, 1'b0, 1'b0, 95, 10, rand32());
      pass_open(5, 1, 1, 1'b0, 1'b1, 95, 94, rand32());
      pass_tile(94);
      model.stage_cauchy(30, 3);
      void'(matrix_send(1'b1));
      late = {85, 70, 55, 93};
      foreach (late[i]) pass_tile(late[i]);
      pass_close();
      // finds the raw matrix of the load and is discarded
      pass_open(1, 1, 0, 1'b1, 1'b0, 0, 4, rand32());
      behind_gate = cur_gate;
      pass_tile(4);
      pass_close();
      release_outputs(behind_gate, "decode pass behind the encode release pass");
      check_idle("decode pass behind an encode release pass", 100000);

      // Encode release pass after the solve of 290 and 280, with a solve of
      // the same matrix behind it, E_0 = 301. The solve starts as the window
      // opens, and strips 290 and 280 come last.
      model.stage_cauchy(300, 4);
      load_and_wait("300+4");
      erased = '{290, 280, 0, 0, 0, 0, 0, 0};
      solve_and_wait(2, erased, "300+4");
      model.stage_cauchy(300, 4);
      load_and_wait("300+4 raw");
      ready_hold_low = 1'b1;
      one = {10};
      run_pass(one, 1, 0, 1'b0, 1'b0, 300, 10, rand32());
      late = {299, 298, 260, 290, 280};
      run_pass(late, 1, 0, 1'b0, 1'b1, 300, 299, rand32());
      erased = '{301, 270, 0, 0, 0, 0, 0, 0};
      behind_gate = new_gate();
      void'(solve_queue(2, erased, 0, behind_gate));
      strips = {3, 299, 303};
      run_pass(strips, 2, 0, 1'b1, 1'b0, 0, 303, rand32());
      release_outputs(behind_gate, "solve behind the encode release pass");
      check_idle("solve behind an encode release pass", 100000);
    endtask

    // ========================================================================
    // mbist (R6)
    // ========================================================================

    task run_mbist(input bit [31:0] expected, string what);
      bit [31:0] value;
      longint start;
      apb_write(REG_MBIST_CTRL, 32'h1);
      wait_status(32'h0000_0040, 32'h0000_0040, 50, {what, " start"});
      start = core_cycle;
      wait_event(32'h0000_0004, 20000, what, 32'h0000_0004);
      note($sformatf("%s: MBIST done within %0d cycles of STATUS.mbist_busy", what, core_cycle - start));
      apb_read(REG_MBIST_RESULT, value);
      if (value != expected) fail($sformatf("%s: MBIST_RESULT 0x%08h, expected 0x%08h", what, value, expected));
      model.state = STATE_INVALID;
    endtask

    // fault sites from +sram_fault and +sram_coupling0 to 3: u_slice<s>.u_bank<b>,
    // u_solver.u_bank<r>, or u_bank<b>.u_macro alone, which names bank b of
    // all four slices
    function bit [31:0] fault_mask_of(string suffix);
      int slice;
      int bank;
      bit solver;
      slice = -1;
      bank = -1;
      solver = 1'b0;
      for (int i = 0; i + 7 < suffix.len(); i++) begin
        if (suffix.substr(i, i + 6) == "u_slice") slice = suffix.getc(i + 7) - "0";
      end
      for (int i = 0; i + 7 < suffix.len(); i++) begin
        if (suffix.substr(i, i + 7) == "u_solver") solver = 1'b1;
      end
      for (int i = 0; i + 6 < suffix.len(); i++) begin
        if (suffix.substr(i, i + 5) == "u_bank" && bank < 0) bank = suffix.getc(i + 6) - "0";
      end
      if (bank < 0 || bank > 7 || slice > 3) return 32'h0;
      if (solver) return 32'h1 << (16 + bank);
      if (bank > 3) return 32'h0;
      if (slice >= 0) return 32'h1 << (4 * slice + bank);
      return 32'h1111 << bank;
    endfunction

    task test_mbist();
      string suffix;
      bit [31:0] fault_mask;
      int strips[$];
      int erased [8];
      int gate;
      int tag;
      longint busy_seen;
      bit [31:0] value;

      apb_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h0, "MBIST_RESULT before any test");

      fault_mask = 32'h0;
      if ($value$plusargs("sram_fault=%s", suffix)) begin
        fault_mask = fault_mask_of(suffix);
        if (fault_mask == 32'h0) abort_run({"cannot tell the SRAM of +sram_fault=", suffix});
      end
      for (int k = 0; k < 4; k++) begin
        string text;
        bit [31:0] site;
        if (!$value$plusargs($sformatf("sram_coupling%0d=%%s", k), text)) continue;
        suffix = text;
        for (int i = text.len() - 1; i >= 0; i--) if (text.getc(i) == ":") suffix = text.substr(0, i - 1);
        site = fault_mask_of(suffix);
        if (site == 32'h0) abort_run($sformatf("cannot tell the SRAM of +sram_coupling%0d=%s", k, text));
        fault_mask |= site;
      end
      if (fault_mask != 32'h0) begin
        run_mbist(32'h8000_0000 | fault_mask, $sformatf("MBIST with faults in SRAMs 0x%06h", fault_mask));
        run_mbist(32'h8000_0000 | fault_mask, "second MBIST with the faults");
        check_idle("MBIST with faults");
        return;
      end

      // clean MBIST; a matrix load offered while it runs waits for its end
      apb_write(REG_MBIST_CTRL, 32'h1);
      wait_status(32'h0000_0040, 32'h0000_0040, 50, "first MBIST start");
      model.stage_random(rand32());
      gate = new_gate();
      tag = matrix_send(1'b1, 0, FRAME_OK, 0, gate, 0);
      busy_seen = -1;
      forever begin
        apb_read(REG_STATUS, value);
        if (!value[ST_MBIST_BUSY]) break;
        busy_seen = core_cycle;
        if (apb_cycle > 100000000) break;
      end
      if (busy_seen < 0) fail("STATUS.mbist_busy not seen while the load waited");
      if (load_first[tag] >= 0 && load_first[tag] < busy_seen - 48) begin
        fail($sformatf("matrix word taken at cycle %0d while MBIST ran (STATUS.mbist_busy at %0d)", load_first[tag],
                       busy_seen));
      end
      wait_event(32'h0000_0004, 2000, "first MBIST");
      apb_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h8000_0000, "first MBIST");
      check_idle("load after MBIST");
      range_list(strips, 0, 7);
      run_pass(strips, rows, 0, 1'b0, 1'b0, 100, 7, rand32());
      check_idle("pass after MBIST and load");

      // MBIST after a solve: the matrix is invalid, a decode pass is discarded
      model.stage_cauchy(10, 4);
      load_and_wait("10+4");
      erased = '{1, 4, 0, 0, 0, 0, 0, 0};
      solve_and_wait(2, erased, "10+4");
      check_idle("solved before MBIST");
      run_mbist(32'h8000_0000, "MBIST on a solved matrix");
      check_idle("MBIST on a solved matrix");
      survivors(strips, 14, erased, 2);
      run_pass(strips, 2, 0, 1'b1, 1'b0, 0, 13, rand32());
      check_idle("decode after MBIST");

      // a pass pushed while MBIST runs stays queued, then is discarded
      apb_write(REG_MBIST_CTRL, 32'h1);
      wait_status(32'h0000_0040, 32'h0000_0040, 50, "MBIST start");
      gate = new_gate();
      range_list(strips, 0, 1);
      run_pass(strips, 1, 0, 1'b0, 1'b0, 10, 9, rand32());
      hold_input(cur_tag, 0, gate);
      while (descriptor_queue.size() != 0) @(apb_edge);
      wait_apb(6);
      apb_expect(REG_STATUS, 32'h0000_0045, 32'h0000_0040, "pass queued behind MBIST");
      wait_event(32'h0000_0004, 20000, "MBIST with a queued pass");
      open_gate(gate);
      check_idle("pass queued behind MBIST");

      // refused while a pass runs; the pass is not disturbed
      model.stage_cauchy(10, 4);
      load_and_wait("10+4");
      gate = new_gate();
      range_list(strips, 0, 9);
      run_pass(strips, rows, 0, 1'b0, 1'b0, 10, 9, rand32());
      hold_input(cur_tag, 5 * 64, gate);
      wait_words(cur_tag, 5 * 64, 5000, "pass before MBIST");
      apb_write(REG_MBIST_CTRL, 32'h1);
      events_expected[EV_ERR_MBIST] = 1'b1;
      wait_apb(8);
      apb_expect(REG_STATUS, 32'h0000_0044, 32'h0000_0004, "MBIST refused during a pass");
      open_gate(gate);
      check_idle("MBIST refused during a pass");

      // refused while a pass drains
      ready_hold_low = 1'b1;
      range_list(strips, 0, 1);
      run_pass(strips, rows, 0, 1'b0, 1'b0, 10, 9, rand32());
      while (!stream_idle()) @(core_edge);
      wait_core(200);
      apb_write(REG_MBIST_CTRL, 32'h1);
      events_expected[EV_ERR_MBIST] = 1'b1;
      wait_apb(4);
      ready_hold_low = 1'b0;
      check_idle("MBIST refused during a drain");

      // refused during a matrix load
      gate = new_gate();
      gap_percent = 100;
      gap_max = 30;
      model.stage_random(rand32());
      void'(matrix_send(1'b1, 0, FRAME_OK, 0, gate, 0));
      gap_percent = 0;
      wait_gate_open(gate, 2000, "slow load");
      apb_write(REG_MBIST_CTRL, 32'h1);
      events_expected[EV_ERR_MBIST] = 1'b1;
      check_idle("MBIST refused during a load");

      // refused during a solve
      erased = '{100, 200, 300, 400, 0, 0, 0, 0};
      void'(solve_queue(4, erased));
      wait_status(32'h0000_0008, 32'h0000_0008, 200, "solve");
      apb_write(REG_MBIST_CTRL, 32'h1);
      events_expected[EV_ERR_MBIST] = 1'b1;
      wait_apb(6);
      apb_expect(REG_STATUS, 32'h0000_0048, 32'h0000_0008, "MBIST refused during a solve");
      wait_event(32'h0000_0002, 3000, "solve");
      check_idle("MBIST refused during a solve");
      apb_expect(REG_MBIST_RESULT, 32'hFFFF_FFFF, 32'h8000_0000, "MBIST_RESULT after refusals");

      // the solved matrix survived the refusals
      survivors(strips, 512, erased, 4);
      strips = strips[0:30];
      run_pass(strips, rows, 0, 1'b1, 1'b0, 0, 511, rand32());
      check_idle("decode after the refusals");
    endtask

    // ========================================================================
    // Resets (R5)
    // ========================================================================

    int sweep_base = 0;

    function int next_base();
      sweep_base = (sweep_base + 7) % 500;
      return sweep_base + 1;
    endfunction

    // one-tile encode pass that names itself by its base
    function bit [95:0] sweep_descriptor(int base);
      return pass_descriptor(1, 1, 0, 1'b0, 1'b0, base, 511);
    endfunction

    // tile and expected output of a one-tile encode pass pushed elsewhere
    function void expect_one_tile(int base, int strip, int unsigned data_seed, int gate);
      pass_count_tags++;
      cur_tag = pass_count_tags;
      cur_tiles = 1;
      cur_added = 0;
      cur_outputs = 1;
      cur_first = 0;
      cur_decode = 1'b0;
      cur_seed = data_seed;
      cur_check_code = 1'b0;
      cur_gate = gate;
      pass_words[cur_tag] = 64;
      pass_tiles[cur_tag] = 1;
      cur_discarded = model.state != STATE_RAW;
      if (cur_discarded) events_expected[EV_ERR_NOMATRIX] = 1'b1;
      model.start_output(0, 0);
      cur_out_strip[0] = base;
      pass_tile(strip);
      pass_close();
    endfunction

    // forget queued input, output and descriptors once the core is in reset
    task flush_bench();
      stream_flush = 1'b1;
      while (stream_flush) @(core_edge);
      expect_queue.delete();
      descriptor_queue.delete();
      passes_expected = 0;
      solves_expected = 0;
      events_expected = '0;
      model.state = STATE_INVALID;
    endtask

    // Reset at minimum length, asserted now. With the core reset the bench
    // forgets its queued work and offers a matrix word through the reset, so
    // that the word stands in the first cycle after it.
    task reset_now(int which, int extra_apb_edges = 0);
      fork
        begin
          case (which)
            0: pulse_core_reset(extra_apb_edges);
            1: pulse_apb_reset(extra_apb_edges);
            default: pulse_both_resets(rand_range(-3000, 3000), extra_apb_edges);
          endcase
        end
        begin
          if (which != 1) begin
            // the ingress may still take words until the reset reaches it
            wait (core_rst_n_level == 1'b0);
            wait_core(reset_close_edges + 1);
            flush_bench();
            model.stage_random(rand32());
            void'(matrix_send(1'b1));
          end
        end
      join
    endtask

    task wait_core_out_of_reset();
      wait_status(32'h0000_0080, 32'h0, 200, "STATUS.core_reset after the reset");
    endtask

    // one reset swept across a descriptor push: offset in core cycles from the access edge
    task sweep_point(int offset, int which);
      int base;
      int tile_gate;
      int unsigned data_seed;
      int setups;
      bit pushed;
      bit aborted;
      bit again;
      bit [31:0] status;
      bit [31:0] value;
      bit [95:0] descriptor;

      base = next_base();
      data_seed = rand32();
      tile_gate = new_gate();
      descriptor = sweep_descriptor(base);
      if (which != 1) begin
        // the tile follows the push at once, so the reset can cut it
        model.fill_tile(data_seed, 7);
        for (int w = 0; w < 64; w++) begin
          queue_word(model.tile_words[w], 16'd7, w == 63, (w == 0) ? 2 : 0, (w == 0) ? tile_gate : 0, 0, KIND_DATA, w == 0, 0);
        end
      end
      apb_write(REG_DESC0, descriptor[31:0]);
      apb_write(REG_DESC1, descriptor[63:32]);
      setups = apb_setup_count;
      pushed = 1'b0;
      aborted = 1'b0;
      again = 1'b0;
      fork
        begin
          apb_xfer(1'b1, REG_DESC2, descriptor[95:64], 4'hF);
          pushed = !apb_aborted && !apb_slverr;
          aborted = apb_aborted;
          if (pushed && which != 1) open_gate(tile_gate);
        end
        begin
          real delay_ns;
          while (apb_setup_count == setups) #0.05;
          delay_ns = apb_setup_time + 10.0 + real'(offset) * period_ns + real'(rand_range(1, period_ps - 1)) / 1000.0 -
                     $realtime;
          if (delay_ns > 0.0) #(delay_ns);
          reset_now(which);
          // access in the first apb_pclk cycle after the reset
          if (which == 0) begin
            apb_xfer(1'b1, REG_DESC2, descriptor[95:64], 4'hF);
            again = !apb_slverr;
          end else begin
            apb_xfer(1'b0, REG_ID, 32'h0, 4'h0);
            if (apb_slverr || apb_rdata != 32'h5253_0100 + rows) begin
              fail($sformatf("ID read in the first cycle after the reset: 0x%08h, pslverr %0d", apb_rdata, apb_slverr));
            end
          end
        end
      join

      if (which == 1) begin
        // APB reset alone: the pass runs only if the core had taken it
        apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after APB reset");
        apb_expect(REG_DESC0, 32'hFFFF_FFFF, 32'h0, "DESC0 after APB reset");
        apb_expect(REG_EVENT, 32'hFFFF_FFFF, 32'h0, "EVENT after APB reset");
        wait_apb(4);
        apb_read(REG_STATUS, status);
        if (status[ST_SOLVE_ACTIVE] || status[ST_MBIST_BUSY] || !status[ST_QUEUE_EMPTY]) begin
          fail($sformatf("STATUS 0x%02h after APB reset at offset %0d", status[7:0], offset));
        end
        if (status[ST_PASS_ACTIVE]) begin
          if (aborted) fail($sformatf("a pass runs whose push was cut by the APB reset (offset %0d)", offset));
          expect_one_tile(base, 7, data_seed, 0);
          wait_drained(2000, "pass taken before the APB reset");
        end
        wait_core(100);
        apb_read(REG_PASS_COUNT, value);
        passes_expected = int'(value[15:0]);
        apb_read(REG_SOLVE_COUNT, value);
        solves_expected = int'(value[15:0]);
        apb_read(REG_EVENT, value);
        if (value != 0) apb_write(REG_EVENT, value);
        events_expected = '0;
        events_seen = '0;
      end else begin
        wait_core_out_of_reset();
        if (which == 0) begin
          apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_8000, "IRQ_ENABLE kept over the core reset");
          // the same descriptor pushed in the first cycle runs once if it was taken
          if (again) expect_one_tile(base, 9, rand32(), 0);
        end else begin
          apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after both resets");
        end
      end

      // a fresh push runs exactly once
      base = next_base();
      tile_gate = new_gate();
      queue_descriptor(sweep_descriptor(base), 0, tile_gate);
      expect_one_tile(base, 11, rand32(), tile_gate);
      check_idle($sformatf("reset at offset %0d", offset), 20000);
    endtask

    // resets in random states: a pass, a drain, a load, a solve, MBIST, a
    // full queue, a reset that follows another soon after its release, and
    // a bank read that waits for the end of MBIST
    task reset_states(int which);
      int strips[$];
      int erased [8];
      for (int scenario = 0; scenario < 8; scenario++) begin
        int gate;
        int hold_tag;
        int extended;
        longint words;
        bit [31:0] value;
        expect_word_t kept_output[$];
        stream_word_t kept_input[$];

        if (model.state != STATE_RAW) begin
          model.stage_random(rand32());
          load_and_wait("before reset");
        end
        check_idle("before reset");
        apb_write(REG_IRQ_ENABLE, 32'h0000_8001);
        apb_write(REG_BANK_ADDR, 32'h0000_0312);
        hold_tag = -1;
        gate = new_gate();
        case (scenario)
          0: begin
            range_list(strips, 0, 5);
            run_pass(strips, rows, 0, 1'b0, 1'b0, 10, 5, rand32());
            wait_words(cur_tag, rand_range(10, 300), 5000, "pass before reset");
          end
          1: begin
            range_list(strips, 0, 1);
            ready_percent = 30;
            words = output_words;
            run_pass(strips, rows, 0, 1'b0, 1'b0, 10, 5, rand32());
            while (output_words < words + rand_range(1, 64 * rows - 1)) @(core_edge);
          end
          2: begin
            model.stage_random(rand32());
            gap_percent = 50;
            gap_max = 3;
            void'(matrix_send(1'b1));
            gap_percent = 0;
            wait_core(rand_range(20, 150));
          end
          3: begin
            model.stage_random(rand32());
            load_and_wait("before a solve");
            erased = '{1, 2, 3, 4, 5, 6, 7, 8};
            void'(solve_queue(8, erased));
            wait_status(32'h0000_0008, 32'h0000_0008, 200, "solve before reset");
            wait_apb(rand_range(1, 100));
          end
          4: begin
            apb_write(REG_MBIST_CTRL, 32'h1);
            wait_status(32'h0000_0040, 32'h0000_0040, 50, "MBIST before reset");
            wait_apb(rand_range(1, 60));
          end
          6: begin
            reset_now(which);
            wait_core(rand_range(0, 12));
          end
          7: begin
            int setups;
            apb_write(REG_MBIST_CTRL, 32'h1);
            wait_status(32'h0000_0040, 32'h0000_0040, 50, "MBIST before reset");
            setups = apb_setup_count;
            fork
              apb_xfer(1'b1, REG_BANK_CMD, 32'h0, 4'hF);
            join_none
            while (apb_setup_count == setups) #0.05;
            wait_apb(rand_range(2, 20));
          end
          default: begin
            for (int p = 0; p < 5; p++) begin
              strips.delete();
              strips.push_back(p);
              run_pass(strips, 1, 0, 1'b0, 1'b0, 30 + p, 511, rand32());
              if (p == 0) begin
                hold_tag = cur_tag;
                hold_input(hold_tag, 1, gate);
              end
            end
            while (descriptor_queue.size() != 0) @(apb_edge);
            wait_words(hold_tag, 1, 5000, "pass at the head");
            wait_apb(rand_range(1, 10));
          end
        endcase

        extended = (scenario % 2 == 1) ? 40 : 0;
        if (which == 0) begin
          fork
            reset_now(0, extended);
            begin
              if (extended > 0) begin
                // inside the core reset: STATUS.core_reset, BANK_CMD refused, push dropped
                wait_apb(core_reset_apb_cycles + 4);
                apb_expect(REG_STATUS, 32'h0000_0080, 32'h0000_0080, "STATUS.core_reset during the core reset");
                apb_xfer(1'b1, REG_BANK_CMD, 32'h0, 4'hF);
                if (!apb_slverr) fail("BANK_CMD during the core reset completed without pslverr");
                push_descriptor(sweep_descriptor(500), 1'b1);
              end
            end
          join
          ready_percent = 100;
          apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0000_8001, "IRQ_ENABLE kept over the core reset");
          apb_expect(REG_BANK_ADDR, 32'h0000_077F, 32'h0000_0312, "BANK_ADDR kept over the core reset");
          wait_core_out_of_reset();
          check_idle($sformatf("core reset in state %0d", scenario));
        end else if (which == 1) begin
          reset_now(1);
          apb_expect(REG_ID, 32'hFFFF_FFFF, 32'h5253_0100 + rows, "ID in the first cycle after the APB reset");
          apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after the APB reset");
          apb_expect(REG_BANK_ADDR, 32'hFFFF_FFFF, 32'h0, "BANK_ADDR after the APB reset");
          case (scenario)
            3: wait_status(32'h0000_0008, 32'h0, 400, "solve across the APB reset");
            4, 7: begin
              wait_status(32'h0000_0040, 32'h0, 400, "MBIST across the APB reset");
              model.state = STATE_INVALID;
            end
            5: begin
              // the head pass was taken and runs on; the queued ones are dropped
              wait_apb(4);
              apb_expect(REG_STATUS, 32'h0000_0005, 32'h0000_0005, "queue after the APB reset");
              foreach (expect_queue[i]) if (int'(expect_queue[i].tag) == hold_tag) kept_output.push_back(expect_queue[i]);
              foreach (stream_queue[i]) if (int'(stream_queue[i].tag) == hold_tag) kept_input.push_back(stream_queue[i]);
              expect_queue = kept_output;
              stream_queue = kept_input;
              open_gate(gate);
            end
            default: begin
            end
          endcase
          wait_drained(40000, "jobs across the APB reset");
          ready_percent = 100;
          wait_core(300);
          wait_apb(6);
          // events and counters of jobs taken before the APB reset are not checked
          apb_read(REG_EVENT, value);
          if (value != 0) apb_write(REG_EVENT, value);
          apb_read(REG_PASS_COUNT, value);
          passes_expected = int'(value[15:0]);
          apb_read(REG_SOLVE_COUNT, value);
          solves_expected = int'(value[15:0]);
          events_expected = '0;
          events_seen = '0;
          check_idle($sformatf("APB reset in state %0d", scenario));
        end else begin
          reset_now(2);
          ready_percent = 100;
          apb_expect(REG_ID, 32'hFFFF_FFFF, 32'h5253_0100 + rows, "ID in the first cycle after both resets");
          apb_expect(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE after both resets");
          wait_core_out_of_reset();
          check_idle($sformatf("both resets in state %0d", scenario));
        end
        if (scenario == 7) bank_series(0, "bank commands after a reset that cut a bank read");
        gap_percent = 0;
        apb_write(REG_IRQ_ENABLE, 32'h0);
      end
    endtask

    task test_resets(int which);
      model.stage_random(rand32());
      load_and_wait("random");
      check_idle("start");
      reset_states(which);
      if (model.state != STATE_RAW) begin
        model.stage_random(rand32());
        load_and_wait("sweep");
      end
      apb_write(REG_IRQ_ENABLE, (which == 0) ? 32'h0000_8000 : 32'h0);
      for (int offset = -12; offset <= 48; offset += (which == 2) ? 3 : 1) sweep_point(offset, which);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    task run();
      real watchdog_us;

      fork
        descriptor_pusher();
      join_none
      start_run();
      watchdog_us = 400.0;
      if (test_name == "workload" || test_name == "decode") watchdog_us = 1500.0;
      fork
        begin
          #(watchdog_us * 1000.0);
          fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
          finish_run();
        end
      join_none
      case (test_name)
        "encode":        test_encode();
        "decode":        test_decode();
        "workload":      test_workload();
        "backpressure":  test_backpressure();
        "errors":        test_errors();
        "window":        begin
          test_window();
          test_release_queue();
        end
        "release_queue": test_release_queue();
        "mbist":         test_mbist();
        "reset_core":    test_resets(0);
        "reset_apb":     test_resets(1);
        "reset_both":    test_resets(2);
        default:         fail({"unknown test ", test_name});
      endcase
      check_idle("end of run");
      finish_run();
    endtask

  endclass

endpackage
