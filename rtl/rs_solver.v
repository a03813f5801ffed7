// ==========================================================================
// rs_solver.v -- matrix banks, bank arbiter and Gauss-Jordan elimination
// ==========================================================================

module rs_solver (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         coef_read,
  input  wire [8:0]   coef_column,
  output wire [127:0] coef_symbols,
  input  wire         load_valid,
  input  wire [6:0]   load_address,
  input  wire [511:0] load_data,
  input  wire         solve_start,
  input  wire [3:0]   solve_count,
  input  wire [71:0]  solve_erased,
  input  wire         solve_abort,
  output wire         solve_busy,
  output wire         solve_done,
  output wire         solve_failed,
  output wire [23:0]  pivot_map,
  input  wire         apb_request,
  input  wire         apb_write,
  input  wire [2:0]   apb_bank,
  input  wire [6:0]   apb_address,
  input  wire [63:0]  apb_wdata,
  output wire         apb_grant,
  output wire [63:0]  apb_rdata,
  input  wire         bist_start,
  output wire         bist_busy,
  output wire [7:0]   bist_fail,
  input  wire         scan_en
);

  // rs_gf16_inv has two pipeline registers, so its result is captured in
  // the third cycle after pivot_symbol is loaded.
  localparam [2:0] INVERSE_CYCLES = 3'd3;

  localparam [1:0] RESTORE_NONE   = 2'd0;
  localparam [1:0] RESTORE_OLDER  = 2'd1;
  localparam [1:0] RESTORE_LATEST = 2'd2;

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  reg          running;
  reg          phase;
  reg  [1:0]   restore_step;
  reg  [3:0]   steps_remaining;
  reg  [62:0]  column_queue;
  reg  [1:0]   snoop_column;

  reg  [6:0]   sweep_start;
  reg  [7:0]   sweep_slot;
  reg  [7:0]   sweep_limit;
  reg  [2:0]   sweep_pivot;
  reg          sweep_step;

  reg  [3:0]   slot_valid;
  reg  [27:0]  slot_address;
  reg  [8:0]   slot_pivot;
  reg  [3:0]   slot_step;
  reg  [2:0]   slot_first;
  reg  [3:0]   slot_snoop;

  reg          search_pending;
  reg  [7:0]   used_rows;
  reg  [2:0]   prepare_index;
  reg  [2:0]   pivot_next;
  reg  [15:0]  pivot_symbol;
  reg          inverse_busy;
  reg  [2:0]   inverse_wait;
  reg  [15:0]  inverse_next;
  reg          prepared;
  reg  [15:0]  inverse_current;
  reg  [23:0]  pivot_rows;

  reg  [31:0]  pivot_half;
  reg  [31:0]  pivot_word;

  reg          done_pulse;
  reg          failed_pulse;

  reg          apb_waiting;
  reg  [4:0]   apb_track;
  reg  [5:0]   apb_spacing;
  reg  [63:0]  apb_word;

  reg  [1:0]   coef_select_issue;
  reg  [1:0]   coef_select_data;

  wire [511:0] bank_read_data;
  wire [127:0] bank_next_factor;
  wire [7:0]   bank_next_nonzero;
  wire [7:0]   candidates;
  wire [7:0]   pivot_onehot;
  wire [2:0]   pivot_index;
  wire [15:0]  pivot_value;
  wire [15:0]  inverse_value;

  wire         bist_ce;
  wire         bist_we;
  wire [6:0]   bist_address;
  wire [63:0]  bist_wdata;
  wire         bist_running;

  // ------------------------------------------------------------------------
  // Bank ownership
  // ------------------------------------------------------------------------

  // coefficient read, then matrix load, then solver, then APB
  wire accept_start;
  wire banks_free;
  wire apb_pending;
  wire apb_slot_open;
  wire apb_next;
  wire apb_go;
  wire solver_owns;
  wire preempted;
  wire restore_none;
  wire restore_older;
  wire advance;

  assign accept_start  = solve_start & ~running;
  assign banks_free    = ~coef_read & ~load_valid & ~bist_running;
  assign apb_pending   = apb_waiting & ~(|apb_track);
  assign apb_slot_open = &apb_spacing;
  assign apb_next      = apb_pending & (~running | apb_slot_open) & ~bist_running;
  assign apb_go        = apb_next & banks_free;
  assign solver_owns   = running & banks_free & ~apb_next;
  assign preempted     = running & ~solver_owns;

  // A preempting access overwrites the macro output and the read register.
  // The older of the two solver reads in flight is then replayed, and the
  // later one too when a write phase comes next, before the pipeline
  // advances again.
  assign restore_none  = restore_step == RESTORE_NONE;
  assign restore_older = restore_step == RESTORE_OLDER;
  assign advance       = solver_owns & restore_none;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      restore_step <= RESTORE_NONE;
    end else if (!running) begin
      restore_step <= RESTORE_NONE;
    end else if (preempted) begin
      restore_step <= RESTORE_OLDER;
    end else if (restore_older) begin
      restore_step <= RESTORE_LATEST;
    end else begin
      restore_step <= RESTORE_NONE;
    end
  end

  // phase 0 reads, phase 1 writes
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= 1'b0;
    end else if (accept_start) begin
      phase <= 1'b0;
    end else if (advance) begin
      phase <= ~phase;
    end
  end

  // ------------------------------------------------------------------------
  // Solver bank operations
  // ------------------------------------------------------------------------

  // slot 0 holds the word whose pivot row is read, slot 1 the word whose
  // own rows are read, slot 3 the word being written
  wire       plan_read;
  wire       plan_write;
  wire       pivot_read_valid;
  wire [6:0] pivot_read_address;
  wire [2:0] pivot_read_bank;
  wire       row_read_valid;
  wire       row_read_step;
  wire [6:0] row_read_address;
  wire [2:0] row_read_bank;

  // planned from registers alone, so that only the enables wait for the
  // requests at the ports
  assign plan_read   = (~phase & restore_none) | restore_older | (phase & (restore_step == RESTORE_LATEST));
  assign plan_write  = phase & restore_none & slot_valid[3] & slot_step[3];

  assign pivot_read_valid   = restore_older ? slot_valid[1] & slot_step[1] : slot_valid[0] & slot_step[0];
  assign pivot_read_address = restore_older ? slot_address[13:7] : slot_address[6:0];
  assign pivot_read_bank    = restore_older ? slot_pivot[5:3] : slot_pivot[2:0];
  assign row_read_valid     = restore_older ? slot_valid[2] : slot_valid[1];
  assign row_read_step      = restore_older ? slot_step[2] : slot_step[1];
  assign row_read_address   = restore_older ? slot_address[20:14] : slot_address[13:7];
  assign row_read_bank      = restore_older ? slot_pivot[8:6] : slot_pivot[5:3];

  // ------------------------------------------------------------------------
  // Bank ports
  // ------------------------------------------------------------------------

  wire [63:0] host_data;
  wire        write_host;
  wire        mac_low;
  wire        factor_load;
  wire        snoop;
  wire [1:0]  column_select;

  assign host_data     = bist_ce ? bist_wdata : apb_wdata;
  assign write_host    = bist_ce | apb_next;
  assign mac_low       = phase;
  assign factor_load   = advance & ~phase & slot_valid[2] & slot_first[2];
  assign snoop         = advance & phase & slot_valid[3] & slot_snoop[3];
  assign column_select = coef_select_data;

  wire [7:0]  bank_ce;
  wire [7:0]  bank_we;
  wire [55:0] bank_address;
  wire [7:0]  factor_pivot;

  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : g_port
      wire       pivot_hit;
      wire       row_hit;
      wire       solver_hit;
      wire [6:0] solver_address;
      wire       port_ce;
      wire       port_we;
      wire [6:0] port_address;

      assign pivot_hit      = pivot_read_valid & (pivot_read_bank == r);
      assign row_hit        = row_read_valid & ~(row_read_step & (row_read_bank == r));
      assign solver_hit     = running & (plan_write | (plan_read & (pivot_hit | row_hit)));
      assign solver_address = plan_write ? slot_address[27:21] : (pivot_hit ? pivot_read_address : row_read_address);

      assign port_ce      = coef_read | load_valid | (banks_free & (apb_next ? apb_bank == r : solver_hit));
      assign port_we      = ~coef_read & (load_valid | (apb_next ? apb_write : plan_write));
      assign port_address = coef_read ? coef_column[8:2] : (load_valid ? load_address : (apb_next ? apb_address : solver_address));

      assign bank_ce[r]             = bist_ce | port_ce;
      assign bank_we[r]             = bist_ce ? bist_we : port_we;
      assign bank_address[7*r +: 7] = bist_ce ? bist_address : port_address;

      assign factor_pivot[r] = slot_step[2] & (slot_pivot[8:6] == r);
    end
  endgenerate

  rs_matrix_bank u_bank0 (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .sram_ce       (bank_ce[0]),
    .sram_we       (bank_we[0]),
    .sram_address  (bank_address[6:0]),
    .write_load    (load_valid),
    .write_host    (write_host),
    .load_data     (load_data[63:0]),
    .host_data     (host_data),
    .read_data     (bank_read_data[63:0]),
    .column_select (column_select),
    .column_symbol (coef_symbols[15:0]),
    .advance       (advance),
    .mac_low       (mac_low),
    .broadcast     (pivot_word),
    .factor_load   (factor_load),
    .factor_pivot  (factor_pivot[0]),
    .snoop         (snoop),
    .snoop_select  (snoop_column),
    .next_factor   (bank_next_factor[15:0]),
    .next_nonzero  (bank_next_nonzero[0])
  );

  rs_matrix_bank u_bank1 (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .sram_ce       (bank_ce[1]),
    .sram_we       (bank_we[1]),
    .sram_address  (bank_address[13:7]),
    .write_load    (load_valid),
    .write_host    (write_host),
    .load_data     (load_data[127:64]),
    .host_data     (host_data),
    .read_data     (bank_read_data[127:64]),
    .column_select (column_select),
    .column_symbol (coef_symbols[31:16]),
    .advance       (advance),
    .mac_low       (mac_low),
    .broadcast     (pivot_word),
    .factor_load   (factor_load),
    .factor_pivot  (factor_pivot[1]),
    .snoop         (snoop),
    .snoop_select  (snoop_column),
    .next_factor   (bank_next_factor[31:16]),
    .next_nonzero  (bank_next_nonzero[1])
  );

  rs_matrix_bank u_bank2 (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .sram_ce       (bank_ce[2]),
    .sram_we       (bank_we[2]),
    .sram_address  (bank_address[20:14]),
    .write_load    (load_valid),
    .write_host    (write_host),
    .load_data     (load_data[191:128]),
    .host_data     (host_data),
    .read_data     (bank_read_data[191:128]),
    .column_select (column_select),
    .column_symbol (coef_symbols[47:32]),
    .advance       (advance),
    .mac_low       (mac_low),
    .broadcast     (pivot_word),
    .factor_load   (factor_load),
    .factor_pivot  (factor_pivot[2]),
    .snoop         (snoop),
    .snoop_select  (snoop_column),
    .next_factor   (bank_next_factor[47:32]),
    .next_nonzero  (bank_next_nonzero[2])
  );

  rs_matrix_bank u_bank3 (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .sram_ce       (bank_ce[3]),
    .sram_we       (bank_we[3]),
    .sram_address  (bank_address[27:21]),
    .write_load    (load_valid),
    .write_host    (write_host),
    .load_data     (load_data[255:192]),
    .host_data     (host_data),
    .read_data     (bank_read_data[255:192]),
    .column_select (column_select),
    .column_symbol (coef_symbols[63:48]),
    .advance       (advance),
    .mac_low       (mac_low),
    .broadcast     (pivot_word),
    .factor_load   (factor_load),
    .factor_pivot  (factor_pivot[3]),
    .snoop         (snoop),
    .snoop_select  (snoop_column),
    .next_factor   (bank_next_factor[63:48]),
    .next_nonzero  (bank_next_nonzero[3])
  );

  rs_matrix_bank u_bank4 (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .sram_ce       (bank_ce[4]),
    .sram_we       (bank_we[4]),
    .sram_address  (bank_address[34:28]),
    .write_load    (load_valid),
    .write_host    (write_host),
    .load_data     (load_data[319:256]),
    .host_data     (host_data),
    .read_data     (bank_read_data[319:256]),
    .column_select (column_select),
    .column_symbol (coef_symbols[79:64]),
    .advance       (advance),
    .mac_low       (mac_low),
    .broadcast     (pivot_word),
    .factor_load   (factor_load),
    .factor_pivot  (factor_pivot[4]),
    .snoop         (snoop),
    .snoop_select  (snoop_column),
    .next_factor   (bank_next_factor[79:64]),
    .next_nonzero  (bank_next_nonzero[4])
  );

  rs_matrix_bank u_bank5 (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .sram_ce       (bank_ce[5]),
    .sram_we       (bank_we[5]),
    .sram_address  (bank_address[41:35]),
    .write_load    (load_valid),
    .write_host    (write_host),
    .load_data     (load_data[383:320]),
    .host_data     (host_data),
    .read_data     (bank_read_data[383:320]),
    .column_select (column_select),
    .column_symbol (coef_symbols[95:80]),
    .advance       (advance),
    .mac_low       (mac_low),
    .broadcast     (pivot_word),
    .factor_load   (factor_load),
    .factor_pivot  (factor_pivot[5]),
    .snoop         (snoop),
    .snoop_select  (snoop_column),
    .next_factor   (bank_next_factor[95:80]),
    .next_nonzero  (bank_next_nonzero[5])
  );

  rs_matrix_bank u_bank6 (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .sram_ce       (bank_ce[6]),
    .sram_we       (bank_we[6]),
    .sram_address  (bank_address[48:42]),
    .write_load    (load_valid),
    .write_host    (write_host),
    .load_data     (load_data[447:384]),
    .host_data     (host_data),
    .read_data     (bank_read_data[447:384]),
    .column_select (column_select),
    .column_symbol (coef_symbols[111:96]),
    .advance       (advance),
    .mac_low       (mac_low),
    .broadcast     (pivot_word),
    .factor_load   (factor_load),
    .factor_pivot  (factor_pivot[6]),
    .snoop         (snoop),
    .snoop_select  (snoop_column),
    .next_factor   (bank_next_factor[111:96]),
    .next_nonzero  (bank_next_nonzero[6])
  );

  rs_matrix_bank u_bank7 (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .sram_ce       (bank_ce[7]),
    .sram_we       (bank_we[7]),
    .sram_address  (bank_address[55:49]),
    .write_load    (load_valid),
    .write_host    (write_host),
    .load_data     (load_data[511:448]),
    .host_data     (host_data),
    .read_data     (bank_read_data[511:448]),
    .column_select (column_select),
    .column_symbol (coef_symbols[127:112]),
    .advance       (advance),
    .mac_low       (mac_low),
    .broadcast     (pivot_word),
    .factor_load   (factor_load),
    .factor_pivot  (factor_pivot[7]),
    .snoop         (snoop),
    .snoop_select  (snoop_column),
    .next_factor   (bank_next_factor[127:112]),
    .next_nonzero  (bank_next_nonzero[7])
  );

  // ------------------------------------------------------------------------
  // Coefficient read
  // ------------------------------------------------------------------------

  always @(posedge core_clk) begin
    coef_select_issue <= coef_column[1:0];
    coef_select_data  <= coef_select_issue;
  end

  // ------------------------------------------------------------------------
  // Sweep control
  // ------------------------------------------------------------------------

  // A solve opens with a one-word sweep that writes nothing and only picks
  // up column E_0. Every step sweeps its 128 words starting at the word of
  // the next erased column, whose updated symbols are taken from the first
  // write for the next pivot search.
  wire       more_steps;
  wire       has_next;
  wire [6:0] next_start_word;
  wire [6:0] hazard_distance;
  wire [7:0] hazard_limit;
  wire       sweep_clear;
  wire       start_ready;
  wire       start_step;
  wire       issuing;
  wire       shift_slots;
  wire       finished;
  wire       search_failed;
  wire       stop;

  assign more_steps      = steps_remaining != 4'd0;
  assign has_next        = steps_remaining != 4'd1;
  assign next_start_word = has_next ? column_queue[8:2] : sweep_start;

  // The next sweep may not read a word before this sweep has written it.
  // Its word 0 is this sweep's word hazard_distance, written 3.5 slots
  // after its own read.
  assign hazard_distance = next_start_word - sweep_start;
  assign hazard_limit    = {1'b0, hazard_distance} + 8'd4;

  // The limit lags a sweep start by one cycle, while sweep_slot is still 1
  // and below every limit.
  always @(posedge core_clk) begin
    if (!sweep_step) begin
      sweep_limit <= 8'd2;
    end else if (hazard_limit > 8'd129) begin
      sweep_limit <= hazard_limit;
    end else begin
      sweep_limit <= 8'd129;
    end
  end

  assign sweep_clear = sweep_slot >= sweep_limit;

  assign shift_slots   = advance & phase;
  assign start_ready   = prepared & more_steps & sweep_clear;
  assign start_step    = shift_slots & start_ready;
  assign issuing       = sweep_step & ~sweep_slot[7];
  assign finished      = ~more_steps & (sweep_slot[7] | ~sweep_step) & ~(|slot_valid);
  assign search_failed = search_pending & ~(|candidates);
  assign stop          = running & (finished | search_failed | solve_abort);

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
    end else if (accept_start) begin
      running <= 1'b1;
    end else if (stop) begin
      running <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_pulse   <= 1'b0;
      failed_pulse <= 1'b0;
    end else begin
      done_pulse   <= stop;
      failed_pulse <= running & (search_failed | solve_abort);
    end
  end

  always @(posedge core_clk) begin
    if (accept_start) begin
      steps_remaining <= solve_count;
      column_queue    <= solve_erased[71:9];
      snoop_column    <= solve_erased[1:0];
      sweep_start     <= solve_erased[8:2];
      sweep_slot      <= 8'd1;
      sweep_step      <= 1'b0;
    end else if (start_step) begin
      steps_remaining <= steps_remaining - 4'd1;
      column_queue    <= {9'd0, column_queue[62:9]};
      snoop_column    <= column_queue[1:0];
      sweep_start     <= next_start_word;
      sweep_slot      <= 8'd1;
      sweep_pivot     <= pivot_next;
      sweep_step      <= 1'b1;
    end else if (shift_slots & ~(&sweep_slot)) begin
      sweep_slot      <= sweep_slot + 8'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Word slots
  // ------------------------------------------------------------------------

  // The new slot 0 follows start_ready, which equals start_step whenever
  // the slots shift, so the requests at the ports reach only the enables.
  wire       new_valid;
  wire [6:0] new_address;
  wire [2:0] new_pivot;
  wire       new_step;

  assign new_valid   = start_ready | issuing;
  assign new_address = start_ready ? next_start_word : sweep_start + sweep_slot[6:0];
  assign new_pivot   = start_ready ? pivot_next : sweep_pivot;
  assign new_step    = start_ready | sweep_step;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid <= 4'd0;
    end else if (accept_start) begin
      slot_valid <= 4'b0001;
    end else if (!running) begin
      slot_valid <= 4'd0;
    end else if (shift_slots) begin
      slot_valid <= {slot_valid[2:0], new_valid};
    end
  end

  always @(posedge core_clk) begin
    if (accept_start) begin
      slot_address[6:0] <= solve_erased[8:2];
      slot_step[0]      <= 1'b0;
      slot_first[0]     <= 1'b1;
      slot_snoop[0]     <= 1'b1;
    end else if (shift_slots) begin
      slot_address <= {slot_address[20:0], new_address};
      slot_pivot   <= {slot_pivot[5:0], new_pivot};
      slot_step    <= {slot_step[2:0], new_step};
      slot_first   <= {slot_first[1:0], start_ready};
      slot_snoop   <= {slot_snoop[2:0], start_ready & has_next};
    end
  end

  // ------------------------------------------------------------------------
  // Pivot search and inversion
  // ------------------------------------------------------------------------

  // lowest unused row with a nonzero symbol
  assign candidates   = bank_next_nonzero & ~used_rows;
  assign pivot_onehot = candidates & (~candidates + 8'd1);
  assign pivot_index  = {|pivot_onehot[7:4], |(pivot_onehot & 8'hCC), |(pivot_onehot & 8'hAA)};
  assign pivot_value  = bank_next_factor[16*pivot_index +: 16];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      search_pending <= 1'b0;
    end else if (accept_start) begin
      search_pending <= 1'b0;
    end else begin
      search_pending <= running & snoop;
    end
  end

  always @(posedge core_clk) begin
    if (accept_start) begin
      used_rows     <= 8'd0;
      prepare_index <= 3'd0;
    end else if (search_pending) begin
      used_rows     <= used_rows | pivot_onehot;
      prepare_index <= prepare_index + 3'd1;
      pivot_next    <= pivot_index;
      pivot_symbol  <= pivot_value;
    end
  end

  // Pivot map written through constant selects only. Yosys turns a variable
  // part-select write into a shift by a negative offset, which Verilator
  // simulates wrongly on the netlist.
  integer step;

  always @(posedge core_clk) begin
    for (step = 0; step < 8; step = step + 1) begin
      if (search_pending && (prepare_index == step[2:0])) begin
        pivot_rows[3*step +: 3] <= pivot_index;
      end
    end
  end

  rs_gf16_inv u_inverse (
    .clk (core_clk),
    .a   (pivot_symbol),
    .q   (inverse_value)
  );

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      inverse_busy <= 1'b0;
      prepared     <= 1'b0;
    end else if (accept_start | ~running) begin
      inverse_busy <= 1'b0;
      prepared     <= 1'b0;
    end else if (search_pending) begin
      inverse_busy <= 1'b1;
      prepared     <= 1'b0;
    end else if (inverse_busy & (inverse_wait == 3'd0)) begin
      inverse_busy <= 1'b0;
      prepared     <= 1'b1;
    end else if (start_step) begin
      prepared     <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (search_pending) begin
      inverse_wait <= INVERSE_CYCLES - 3'd1;
    end else if (inverse_busy) begin
      inverse_wait <= inverse_wait - 3'd1;
    end
  end

  always @(posedge core_clk) begin
    if (inverse_busy & (inverse_wait == 3'd0)) begin
      inverse_next <= inverse_value;
    end
  end

  // ------------------------------------------------------------------------
  // Pivot row normalization and broadcast
  // ------------------------------------------------------------------------

  // The opening sweep runs with a zero inverse. It broadcasts zeros, so
  // every row leaves the MACs unchanged for the snoop.
  wire inverse_load;
  wire inverse_clk;

  assign inverse_load = accept_start | (advance & ~phase & slot_valid[1] & slot_first[1] & slot_step[1]);

  rs_clock_gate u_inverse_gate (
    .clk         (core_clk),
    .enable      (inverse_load),
    .test_enable (scan_en),
    .gated_clk   (inverse_clk)
  );

  always @(posedge inverse_clk) begin
    inverse_current <= accept_start ? 16'd0 : inverse_next;
  end

  wire [2:0]  centre_bank;
  wire [63:0] centre_word;
  wire [15:0] normal_low;
  wire [15:0] normal_high;
  wire        pipe_clk;

  assign centre_bank = apb_track[1] ? apb_bank : slot_pivot[5:3];
  assign centre_word = bank_read_data[64*centre_bank +: 64];

  rs_clock_gate u_pipe_gate (
    .clk         (core_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // symbols 0 and 1 in the read phase, 2 and 3 in the write phase
  always @(posedge pipe_clk) begin
    pivot_half <= phase ? centre_word[63:32] : centre_word[31:0];
  end

  rs_gf16_mul u_normal_low (
    .a (inverse_current),
    .b (pivot_half[15:0]),
    .p (normal_low)
  );

  rs_gf16_mul u_normal_high (
    .a (inverse_current),
    .b (pivot_half[31:16]),
    .p (normal_high)
  );

  // the 32-bit pivot register drives every bank's broadcast register
  always @(posedge pipe_clk) begin
    pivot_word <= {normal_high, normal_low};
  end

  // ------------------------------------------------------------------------
  // APB access
  // ------------------------------------------------------------------------

  // Stage 1 captures read data and stage 2 grants. Stages 3 and 4 cover
  // the fall of the request and of its register.
  wire apb_capture;
  wire apb_clk;

  assign apb_capture = apb_track[1] & ~apb_write;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      apb_waiting <= 1'b0;
      apb_track   <= 5'd0;
      apb_spacing <= 6'd63;
    end else begin
      apb_waiting <= apb_request;
      apb_track   <= {apb_track[3:0], apb_go};
      if (apb_go) begin
        apb_spacing <= 6'd0;
      end else if (!apb_slot_open) begin
        apb_spacing <= apb_spacing + 6'd1;
      end
    end
  end

  rs_clock_gate u_apb_gate (
    .clk         (core_clk),
    .enable      (apb_capture),
    .test_enable (scan_en),
    .gated_clk   (apb_clk)
  );

  always @(posedge apb_clk) begin
    apb_word <= centre_word;
  end

  // ------------------------------------------------------------------------
  // Memory test
  // ------------------------------------------------------------------------

  rs_mbist #(
    .BANKS      (8),
    .ADDR_WIDTH (7),
    .DATA_WIDTH (64)
  ) u_mbist (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (bist_start),
    .busy       (bist_running),
    .fail       (bist_fail),
    .sram_ce    (bist_ce),
    .sram_we    (bist_we),
    .sram_addr  (bist_address),
    .sram_wdata (bist_wdata),
    .sram_rdata (bank_read_data)
  );

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  assign solve_busy   = running;
  assign solve_done   = done_pulse;
  assign solve_failed = failed_pulse;
  assign pivot_map    = pivot_rows;
  assign apb_grant    = apb_track[2];
  assign apb_rdata    = apb_word;
  assign bist_busy    = bist_running;

endmodule
