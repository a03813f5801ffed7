// ==========================================================================
// rs_sequencer.v -- job dispatch, pass engine, matrix state and events
// ==========================================================================

module rs_sequencer #(
  parameter ROWS = 4
) (
  input  wire              core_clk,
  input  wire              core_rst_n,

  // descriptor queue
  input  wire              desc_valid,
  input  wire [95:0]       desc_data,
  output wire              desc_pop,
  input  wire              queue_empty,

  // ingress head
  input  wire              head_valid,
  input  wire              head_first,
  input  wire              head_matrix,
  input  wire [5:0]        head_position,
  output wire              head_pop,
  output wire              head_accumulate,
  output wire              head_load,
  output wire              head_first_tile,

  // ingress control
  output wire              pass_start,
  output wire [9:0]        pass_tiles,
  output wire              pass_finish,
  output wire              stream_stop,
  input  wire              frame_error,
  input  wire              load_valid,
  input  wire [6:0]        load_address,

  // coefficient broadcast
  output wire              tile_fetch,
  output wire              tile_bank_ok,
  output reg               buffer_enable,
  output reg  [3*ROWS-1:0] row_select,
  output reg  [ROWS-1:0]   row_enable,
  output wire              fill_start,
  output wire [8:0]        fill_span,
  output wire              fill_exclude,
  input  wire              fill_busy,
  input  wire              column_miss,

  // drain and egress
  output wire              drain_issue,
  output wire [1:0]        drain_row,
  output wire [5:0]        drain_word,
  input  wire              drain_credit,
  input  wire              output_done,
  output reg  [9*ROWS-1:0] output_strips,
  output reg  [3*ROWS-1:0] output_indexes,
  output reg  [1:0]        output_last,

  // solver
  output reg               solve_start,
  output wire [3:0]        solve_count,
  output wire [71:0]       solve_erased,
  output reg               solver_abort,
  input  wire              solve_done,
  input  wire              solve_failed,
  input  wire [23:0]       pivot_map,
  output wire              apb_request,
  input  wire              apb_grant,

  // memory test
  output wire              bist_start,
  input  wire [4:0]        bist_busy,

  // host port
  output reg  [15:0]       event_pulse,
  output wire              status_pass_active,
  output wire              status_solve_active,
  output wire              status_matrix_valid,
  output wire              status_matrix_solved,
  output wire              status_mbist_busy,
  input  wire              solve_abort,
  input  wire              mbist_start,
  input  wire              bank_request,
  input  wire              bank_write,
  output reg               bank_done,
  output reg               bank_refused
);

  // ------------------------------------------------------------------------
  // Encodings
  // ------------------------------------------------------------------------

  localparam [1:0] PASS_IDLE      = 2'd0;
  localparam [1:0] PASS_INPUT     = 2'd1;
  localparam [1:0] PASS_SETTLE    = 2'd2;
  localparam [1:0] PASS_DRAIN     = 2'd3;

  localparam [1:0] MATRIX_INVALID = 2'd0;
  localparam [1:0] MATRIX_LOADING = 2'd1;
  localparam [1:0] MATRIX_RAW     = 2'd2;
  localparam [1:0] MATRIX_SOLVED  = 2'd3;

  localparam [1:0] BANK_IDLE      = 2'd0;
  localparam [1:0] BANK_FORWARD   = 2'd1;
  localparam [1:0] BANK_CLOSE     = 2'd2;

  localparam [1:0] MBIST_IDLE     = 2'd0;
  localparam [1:0] MBIST_START    = 2'd1;
  localparam [1:0] MBIST_RUN      = 2'd2;

  // The first drain read reaches the slices four cycles after the last
  // word of the pass, once its accumulator write has been made.
  localparam [2:0] SETTLE_CYCLES  = 3'd4;
  localparam [9:0] WINDOW_TILES   = 10'd40;

  // The host port takes at most one pulse of an event type in eight
  // cycles, so descriptors leave the queue at least eight cycles apart.
  localparam [2:0] QUEUE_SPACING  = 3'd7;

  // ------------------------------------------------------------------------
  // Local reset
  // ------------------------------------------------------------------------

  // registered in step with the ingress and egress logic
  reg logic_rst_n;

  always @(posedge core_clk) begin
    logic_rst_n <= core_rst_n;
  end

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  reg  [1:0]  pass_state;
  reg         pass_discard;
  reg         pass_release;
  reg         pass_decode;
  reg  [9:0]  tiles_left;
  reg         first_tile_pending;
  reg         tile_first;
  reg         banks_lent;
  reg  [2:0]  settle_count;
  reg  [1:0]  drain_row_count;
  reg  [5:0]  drain_word_count;
  reg         drain_all;

  reg  [1:0]  matrix_state;
  reg         load_active;
  reg         load_frame;

  reg         solve_waiting;
  reg         solve_running;
  reg  [3:0]  solve_count_held;
  reg  [71:0] solve_erased_held;

  reg  [1:0]  mbist_phase;
  reg  [1:0]  bank_state;
  reg  [2:0]  queue_wait;

  // ------------------------------------------------------------------------
  // Descriptor fields
  // ------------------------------------------------------------------------

  wire [1:0] desc_type;
  wire [8:0] desc_tiles;
  wire [2:0] desc_outputs;
  wire [2:0] desc_first;
  wire       desc_decode;
  wire       desc_release;
  wire [8:0] desc_base;
  wire [8:0] desc_span;
  wire [3:0] desc_count;

  assign desc_type    = desc_data[1:0];
  assign desc_tiles   = desc_data[10:2];
  assign desc_outputs = desc_data[13:11];
  assign desc_first   = desc_data[16:14];
  assign desc_decode  = desc_data[17];
  assign desc_release = desc_data[18];
  assign desc_base    = desc_data[27:19];
  assign desc_span    = desc_data[40:32];
  assign desc_count   = desc_data[5:2];

  // ------------------------------------------------------------------------
  // Conditions
  // ------------------------------------------------------------------------

  wire pass_busy;
  wire pass_input;
  wire mbist_active;
  wire bank_write_hold;
  wire matrix_head;
  wire matrix_wait;
  wire window_open;
  wire banks_free;
  wire queue_open;
  wire solve_launch;
  wire waiting_abort;

  assign pass_busy       = (pass_state != PASS_IDLE);
  assign pass_input      = (pass_state == PASS_INPUT);
  assign mbist_active    = (mbist_phase != MBIST_IDLE);
  assign matrix_head     = head_valid & head_first & head_matrix;
  assign window_open     = pass_input & pass_release & ~fill_busy & (tiles_left <= WINDOW_TILES);
  assign banks_free      = ~pass_input | window_open;
  assign queue_open      = (queue_wait == 3'd0) & ~mbist_active;

  // an accepted APB bank write holds back every start until it is made
  assign bank_write_hold = bank_request & bank_write & (bank_state != BANK_CLOSE);
  assign matrix_wait     = solve_running | mbist_active | bank_write_hold;

  // ------------------------------------------------------------------------
  // Head word
  // ------------------------------------------------------------------------

  wire load_accept;
  wire load_drop;
  wire tile_last_word;
  wire pass_last_word;

  assign head_pop        = head_valid & (~head_first | (head_matrix ? ~matrix_wait : pass_input));
  assign load_accept     = matrix_head & ~matrix_wait & (~pass_busy | window_open);
  assign load_drop       = matrix_head & ~matrix_wait & pass_busy & ~window_open;
  assign head_load       = head_matrix & (head_first ? (~pass_busy | window_open) : load_frame);
  assign head_accumulate = ~head_matrix & ~pass_discard;
  assign head_first_tile = head_first ? first_tile_pending : tile_first;
  assign tile_fetch      = head_pop & head_first & ~head_matrix & ~pass_discard;
  assign tile_bank_ok    = ~banks_lent;
  assign tile_last_word  = head_pop & ~head_matrix & (head_position == 6'd63);
  assign pass_last_word  = tile_last_word & (tiles_left == 10'd0);

  // ------------------------------------------------------------------------
  // Descriptor dispatch
  // ------------------------------------------------------------------------

  wire desc_pass;
  wire desc_solve;
  wire desc_other;
  wire pass_take;
  wire solve_take;
  wire solve_count_ok;
  wire other_drop;

  assign desc_pass      = desc_valid & (desc_type == 2'd0);
  assign desc_solve     = desc_valid & (desc_type == 2'd1);
  assign desc_other     = desc_valid & desc_type[1];
  assign pass_take      = desc_pass & queue_open & ~pass_busy & ~solve_waiting & ~solve_running & ~load_active & ~matrix_head & ~bank_write_hold;
  assign solve_take     = desc_solve & queue_open & ~solve_waiting & ~solve_running & ~fill_busy;
  assign solve_count_ok = (desc_count != 4'd0) & (desc_count <= 4'd8);
  assign other_drop     = desc_other & queue_open;
  assign desc_pop       = pass_take | solve_take | other_drop;

  // ------------------------------------------------------------------------
  // Pass checks
  // ------------------------------------------------------------------------

  // A decode pass is checked against the count of the solve that left the
  // matrix solved, so without a solved matrix it reports err_nomatrix.
  wire [3:0] last_output;
  wire       static_invalid;
  wire       state_ok;
  wire       count_invalid;
  wire       descriptor_error;
  wire       matrix_error;
  wire       discard;

  assign last_output      = {1'b0, desc_first} + {1'b0, desc_outputs};
  assign static_invalid   = ({1'b0, desc_outputs} >= ROWS) | last_output[3];
  assign state_ok         = desc_decode ? (matrix_state == MATRIX_SOLVED) : (matrix_state == MATRIX_RAW);
  assign count_invalid    = desc_decode & (last_output >= solve_count_held);
  assign descriptor_error = static_invalid | (state_ok & count_invalid);
  assign matrix_error     = ~static_invalid & ~state_ok;
  assign discard          = static_invalid | ~state_ok | count_invalid;

  assign pass_start   = pass_take;
  assign pass_tiles   = {1'b0, desc_tiles} + 10'd1;
  assign fill_start   = pass_take & desc_release & ~discard;
  assign fill_span    = desc_span;
  // The fill runs on after the pass has left the queue, whose head then
  // holds the next descriptor, so its rule comes from the pass as taken.
  assign fill_exclude = pass_take ? desc_decode : pass_decode;

  // labels and row map of the outputs
  wire [3*ROWS-1:0] row_select_next;
  wire [ROWS-1:0]   row_enable_next;
  wire [9*ROWS-1:0] output_strips_next;
  wire [3*ROWS-1:0] output_indexes_next;

  genvar o;
  generate
    for (o = 0; o < ROWS; o = o + 1) begin : g_output
      localparam [2:0] OFFSET = o;
      wire [2:0] index;

      assign index                         = desc_first + OFFSET;
      assign output_indexes_next[3*o +: 3] = index;
      assign row_select_next[3*o +: 3]     = desc_decode ? pivot_map[3*index +: 3] : index;
      assign row_enable_next[o]            = (OFFSET <= desc_outputs);
      assign output_strips_next[9*o +: 9]  = desc_decode ? solve_erased_held[9*index +: 9] : desc_base + {6'd0, index};
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Pass engine
  // ------------------------------------------------------------------------

  wire pass_complete;
  wire drain_last;

  assign drain_issue   = (pass_state == PASS_DRAIN) & ~drain_all & drain_credit;
  assign drain_last    = (drain_word_count == 6'd63) & (drain_row_count == output_last);
  assign pass_complete = (pass_input & pass_last_word & pass_discard) | ((pass_state == PASS_DRAIN) & output_done);
  assign pass_finish   = pass_complete;
  assign drain_row     = drain_row_count;
  assign drain_word    = drain_word_count;

  always @(posedge core_clk) begin
    if (pass_take) begin
      row_select     <= row_select_next;
      row_enable     <= row_enable_next;
      output_strips  <= output_strips_next;
      output_indexes <= output_indexes_next;
      output_last    <= desc_outputs[1:0];
      pass_decode    <= desc_decode;
    end
  end

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      pass_state         <= PASS_IDLE;
      pass_discard       <= 1'b0;
      pass_release       <= 1'b0;
      buffer_enable      <= 1'b0;
      tiles_left         <= 10'd0;
      first_tile_pending <= 1'b0;
      tile_first         <= 1'b0;
      banks_lent         <= 1'b0;
      settle_count       <= 3'd0;
      drain_row_count    <= 2'd0;
      drain_word_count   <= 6'd0;
      drain_all          <= 1'b0;
    end else begin
      if (head_pop & head_first & ~head_matrix) begin
        tiles_left         <= tiles_left - 10'd1;
        tile_first         <= first_tile_pending;
        first_tile_pending <= 1'b0;
      end
      if (pass_input & (load_accept | solve_launch)) begin
        banks_lent <= 1'b1;
      end
      case (pass_state)
        PASS_IDLE: begin
          if (pass_take) begin
            pass_state         <= PASS_INPUT;
            pass_discard       <= discard;
            pass_release       <= desc_release & ~discard;
            buffer_enable      <= desc_release & ~discard;
            tiles_left         <= pass_tiles;
            first_tile_pending <= 1'b1;
            banks_lent         <= 1'b0;
          end
        end
        PASS_INPUT: begin
          if (pass_last_word) begin
            pass_release  <= 1'b0;
            buffer_enable <= 1'b0;
            if (pass_discard) begin
              pass_state <= PASS_IDLE;
            end else begin
              pass_state   <= PASS_SETTLE;
              settle_count <= SETTLE_CYCLES;
            end
          end
        end
        PASS_SETTLE: begin
          if (settle_count == 3'd0) begin
            pass_state       <= PASS_DRAIN;
            drain_row_count  <= 2'd0;
            drain_word_count <= 6'd0;
            drain_all        <= 1'b0;
          end else begin
            settle_count <= settle_count - 3'd1;
          end
        end
        default: begin
          if (drain_issue) begin
            drain_word_count <= drain_word_count + 6'd1;
            if (drain_last) begin
              drain_all <= 1'b1;
            end else if (drain_word_count == 6'd63) begin
              drain_row_count <= drain_row_count + 2'd1;
            end
          end
          if (output_done) begin
            pass_state <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Matrix loads
  // ------------------------------------------------------------------------

  wire load_complete;

  assign load_complete = load_valid & (load_address == 7'd127);

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      load_active <= 1'b0;
      load_frame  <= 1'b0;
    end else begin
      if (head_pop & matrix_head) begin
        load_frame <= load_accept;
      end
      if (head_pop & load_accept) begin
        load_active <= 1'b1;
      end else if (load_complete) begin
        load_active <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Solves
  // ------------------------------------------------------------------------

  assign solve_launch  = solve_waiting & ~solve_abort & (matrix_state == MATRIX_RAW) & ~load_active & ~matrix_head & banks_free & ~bank_write_hold;
  assign waiting_abort = solve_waiting & solve_abort;
  assign solve_count   = solve_count_held;
  assign solve_erased  = solve_erased_held;

  always @(posedge core_clk) begin
    if (solve_take & solve_count_ok) begin
      solve_count_held  <= desc_count;
      solve_erased_held <= desc_data[80:9];
    end
  end

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      solve_waiting    <= 1'b0;
      solve_running    <= 1'b0;
      solve_start      <= 1'b0;
      solver_abort     <= 1'b0;
    end else begin
      solve_start  <= solve_launch;
      solver_abort <= solve_abort & solve_running;
      if (solve_take & solve_count_ok) begin
        solve_waiting <= 1'b1;
      end else if (solve_launch | waiting_abort) begin
        solve_waiting <= 1'b0;
      end
      if (solve_launch) begin
        solve_running <= 1'b1;
      end else if (solve_done) begin
        solve_running <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Memory test
  // ------------------------------------------------------------------------

  wire mbist_accept;
  wire mbist_refuse;
  wire mbist_finish;

  assign mbist_accept = mbist_start & queue_empty & ~pass_busy & ~solve_waiting & ~solve_running & ~load_active & ~matrix_head & ~mbist_active & ~bank_write_hold;
  assign mbist_refuse = mbist_start & ~mbist_accept;
  assign mbist_finish = (mbist_phase == MBIST_RUN) & (bist_busy == 5'd0);
  assign bist_start   = (mbist_phase == MBIST_START);
  assign stream_stop  = mbist_accept | mbist_active;

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      mbist_phase <= MBIST_IDLE;
    end else begin
      case (mbist_phase)
        MBIST_IDLE: begin
          if (mbist_accept) begin
            mbist_phase <= MBIST_START;
          end
        end
        MBIST_START: begin
          mbist_phase <= MBIST_RUN;
        end
        default: begin
          if (mbist_finish) begin
            mbist_phase <= MBIST_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // APB bank access
  // ------------------------------------------------------------------------

  wire bank_refuse;
  wire bank_grant;
  wire write_refused;

  assign write_refused = load_active | matrix_head | solve_waiting | solve_running | pass_busy;
  assign bank_refuse   = (bank_state == BANK_IDLE) & bank_request & ~mbist_active & bank_write & write_refused;
  assign bank_grant    = (bank_state == BANK_FORWARD) & apb_grant;
  assign apb_request   = (bank_state == BANK_FORWARD);

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      bank_state   <= BANK_IDLE;
      bank_done    <= 1'b0;
      bank_refused <= 1'b0;
    end else begin
      bank_done    <= bank_refuse | bank_grant;
      bank_refused <= bank_refuse;
      case (bank_state)
        BANK_IDLE: begin
          if (bank_refuse) begin
            bank_state <= BANK_CLOSE;
          end else if (bank_request & ~mbist_active) begin
            bank_state <= BANK_FORWARD;
          end
        end
        BANK_FORWARD: begin
          if (apb_grant) begin
            bank_state <= BANK_CLOSE;
          end
        end
        default: begin
          if (!bank_request) begin
            bank_state <= BANK_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Matrix state
  // ------------------------------------------------------------------------

  // later lines win: a load that begins as another ends stays loading
  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      matrix_state <= MATRIX_INVALID;
    end else begin
      if (solve_done & ~solve_failed) begin
        matrix_state <= MATRIX_SOLVED;
      end
      if ((solve_done & solve_failed) | waiting_abort | (bank_grant & bank_write)) begin
        matrix_state <= MATRIX_INVALID;
      end
      if (load_complete) begin
        matrix_state <= MATRIX_RAW;
      end
      if (head_pop & load_accept) begin
        matrix_state <= MATRIX_LOADING;
      end
      if (mbist_accept) begin
        matrix_state <= MATRIX_INVALID;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Queue spacing
  // ------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      queue_wait <= 3'd0;
    end else if (desc_pop) begin
      queue_wait <= QUEUE_SPACING;
    end else if (queue_wait != 3'd0) begin
      queue_wait <= queue_wait - 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Events and status
  // ------------------------------------------------------------------------

  reg event_pass_done;
  reg event_solve_done;
  reg event_mbist_done;
  reg event_nomatrix;
  reg event_solve_error;
  reg event_matrix_error;
  reg event_frame_error;
  reg event_mbist_error;
  reg event_column_error;
  reg event_descriptor_error;

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      event_pass_done        <= 1'b0;
      event_solve_done       <= 1'b0;
      event_mbist_done       <= 1'b0;
      event_nomatrix         <= 1'b0;
      event_solve_error      <= 1'b0;
      event_matrix_error     <= 1'b0;
      event_frame_error      <= 1'b0;
      event_mbist_error      <= 1'b0;
      event_column_error     <= 1'b0;
      event_descriptor_error <= 1'b0;
    end else begin
      event_pass_done        <= pass_complete;
      event_solve_done       <= solve_done & ~solve_failed;
      event_mbist_done       <= mbist_finish;
      event_nomatrix         <= pass_take & matrix_error;
      event_solve_error      <= (solve_done & solve_failed) | waiting_abort;
      event_matrix_error     <= head_pop & load_drop;
      event_frame_error      <= frame_error;
      event_mbist_error      <= mbist_refuse;
      event_column_error     <= column_miss;
      event_descriptor_error <= (pass_take & descriptor_error) | (solve_take & ~solve_count_ok) | other_drop;
    end
  end

  // err_queue is raised on the APB side
  always @(*) begin
    event_pulse     = 16'd0;
    event_pulse[0]  = event_pass_done;
    event_pulse[1]  = event_solve_done;
    event_pulse[2]  = event_mbist_done;
    event_pulse[8]  = event_nomatrix;
    event_pulse[9]  = event_solve_error;
    event_pulse[10] = event_matrix_error;
    event_pulse[11] = event_frame_error;
    event_pulse[13] = event_mbist_error;
    event_pulse[14] = event_column_error;
    event_pulse[15] = event_descriptor_error;
  end

  // Status levels cross to apb_pclk through synchronizers, so each one
  // leaves a flip-flop here to avoid glitches from decoded state.
  reg status_pass_q;
  reg status_solve_q;
  reg status_valid_q;
  reg status_solved_q;
  reg status_mbist_q;

  always @(posedge core_clk) begin
    if (!logic_rst_n) begin
      status_pass_q   <= 1'b0;
      status_solve_q  <= 1'b0;
      status_valid_q  <= 1'b0;
      status_solved_q <= 1'b0;
      status_mbist_q  <= 1'b0;
    end else begin
      status_pass_q   <= pass_busy;
      status_solve_q  <= solve_waiting | solve_running;
      status_valid_q  <= matrix_state[1];
      status_solved_q <= (matrix_state == MATRIX_SOLVED);
      status_mbist_q  <= mbist_active;
    end
  end

  assign status_pass_active   = status_pass_q;
  assign status_solve_active  = status_solve_q;
  assign status_matrix_valid  = status_valid_q;
  assign status_matrix_solved = status_solved_q;
  assign status_mbist_busy    = status_mbist_q;

endmodule
