// ==========================================================================
// rs_tb_pkg.sv -- field arithmetic, records and model of the testbench
// ==========================================================================

`timescale 1ns/1ps

package rs_tb_pkg;

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CTRL          = 12'h004;
  localparam bit [11:0] REG_STATUS        = 12'h008;
  localparam bit [11:0] REG_EVENT         = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE    = 12'h010;
  localparam bit [11:0] REG_PASS_COUNT    = 12'h014;
  localparam bit [11:0] REG_SOLVE_COUNT   = 12'h018;
  localparam bit [11:0] REG_DESC0         = 12'h020;
  localparam bit [11:0] REG_DESC1         = 12'h024;
  localparam bit [11:0] REG_DESC2         = 12'h028;
  localparam bit [11:0] REG_MBIST_CTRL    = 12'h030;
  localparam bit [11:0] REG_MBIST_RESULT  = 12'h034;
  localparam bit [11:0] REG_BANK_ADDR     = 12'h040;
  localparam bit [11:0] REG_BANK_WDATA_LO = 12'h044;
  localparam bit [11:0] REG_BANK_WDATA_HI = 12'h048;
  localparam bit [11:0] REG_BANK_CMD      = 12'h04C;
  localparam bit [11:0] REG_BANK_RDATA_LO = 12'h050;
  localparam bit [11:0] REG_BANK_RDATA_HI = 12'h054;

  // STATUS bits
  localparam int ST_QUEUE_EMPTY   = 0;
  localparam int ST_QUEUE_FULL    = 1;
  localparam int ST_PASS_ACTIVE   = 2;
  localparam int ST_SOLVE_ACTIVE  = 3;
  localparam int ST_MATRIX_VALID  = 4;
  localparam int ST_MATRIX_SOLVED = 5;
  localparam int ST_MBIST_BUSY    = 6;
  localparam int ST_CORE_RESET    = 7;

  // EVENT bits
  localparam int EV_PASS_DONE      = 0;
  localparam int EV_SOLVE_DONE     = 1;
  localparam int EV_MBIST_DONE     = 2;
  localparam int EV_ERR_NOMATRIX   = 8;
  localparam int EV_ERR_SOLVE      = 9;
  localparam int EV_ERR_MATRIX     = 10;
  localparam int EV_ERR_FRAME      = 11;
  localparam int EV_ERR_QUEUE      = 12;
  localparam int EV_ERR_MBIST      = 13;
  localparam int EV_ERR_COLUMN     = 14;
  localparam int EV_ERR_DESCRIPTOR = 15;

  localparam bit [31:0] EVENT_ERRORS = 32'h0000_FF00;
  localparam bit [31:0] EVENT_ALL    = 32'h0000_FF07;

  // ------------------------------------------------------------------------
  // Bench records
  // ------------------------------------------------------------------------

  typedef struct packed {
    bit [95:0] value;
    bit [31:0] wait_gate;
    bit [31:0] open_gate;
    bit [1:0]  expect_error;   // 0 accepted, 1 refused, 2 either
    bit [31:0] id;
  } descriptor_job_t;

  localparam bit [1:0] KIND_DATA   = 2'd0;
  localparam bit [1:0] KIND_MATRIX = 2'd1;

  typedef struct packed {
    bit [511:0] data;
    bit [15:0]  user;
    bit         last;
    bit [15:0]  gap;
    bit [31:0]  wait_gate;
    bit [31:0]  open_gate;
    bit [1:0]   kind;
    bit         first;
    bit [15:0]  tag;
  } stream_word_t;

  localparam int MAX_TAGS = 4096;

  typedef struct packed {
    bit [511:0] data;
    bit [15:0]  user;
    bit         last;
    bit [15:0]  tag;
  } expect_word_t;

  // framing faults of one tile or load
  localparam int FRAME_OK           = 0;
  localparam int FRAME_EARLY_LAST   = 1;
  localparam int FRAME_NO_LAST      = 2;
  localparam int FRAME_FLAG_FLIP    = 3;

  // ------------------------------------------------------------------------
  // GF(2^8) and GF((2^8)^2)
  // ------------------------------------------------------------------------

  function automatic bit [7:0] gf8_mul(bit [7:0] a, bit [7:0] b);
    bit [7:0] product;
    bit [7:0] shifted;
    product = 8'h00;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic bit [7:0] gf8_inv(bit [7:0] a);
    bit [7:0] result;
    bit [7:0] power;
    // a^254
    result = 8'h01;
    power = a;
    for (int i = 0; i < 8; i++) begin
      if (i != 0) result = gf8_mul(result, power);
      power = gf8_mul(power, power);
    end
    return result;
  endfunction

  function automatic bit [15:0] gf16_mul(bit [15:0] a, bit [15:0] b);
    bit [7:0] high_high;
    bit [7:0] high;
    bit [7:0] low;
    high_high = gf8_mul(a[15:8], b[15:8]);
    high = high_high ^ gf8_mul(a[15:8], b[7:0]) ^ gf8_mul(a[7:0], b[15:8]);
    low = gf8_mul(a[7:0], b[7:0]) ^ gf8_mul(8'h20, high_high);
    return {high, low};
  endfunction

  // Inverse through the conjugate a1 y + (a0 + a1), whose product with a
  // is the norm a0^2 + a0 a1 + 0x20 a1^2 in GF(2^8).
  function automatic bit [15:0] gf16_inv(bit [15:0] a);
    bit [7:0] norm;
    bit [7:0] norm_inv;
    norm = gf8_mul(a[7:0], a[7:0]) ^ gf8_mul(a[7:0], a[15:8]) ^ gf8_mul(8'h20, gf8_mul(a[15:8], a[15:8]));
    norm_inv = gf8_inv(norm);
    return {gf8_mul(a[15:8], norm_inv), gf8_mul(a[7:0] ^ a[15:8], norm_inv)};
  endfunction

  // ------------------------------------------------------------------------
  // Data patterns
  // ------------------------------------------------------------------------

  function automatic bit [63:0] mix64(bit [63:0] x);
    bit [63:0] z;
    z = x + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // word w of strip j in the data set named by seed
  function automatic bit [511:0] pattern_word(int unsigned seed, int strip, int word);
    bit [511:0] data;
    for (int lane = 0; lane < 8; lane++) begin
      data[64 * lane +: 64] = mix64({seed, 7'(strip >> 9), 9'(strip), 7'(word), 1'b0, 4'(lane), 4'h0});
    end
    return data;
  endfunction

  // ------------------------------------------------------------------------
  // Descriptors
  // ------------------------------------------------------------------------

  function automatic bit [95:0] pass_descriptor(int tiles, int outputs, int first, bit decode, bit release_window,
                                                int base, int span);
    bit [95:0] value;
    value = '0;
    value[1:0]   = 2'd0;
    value[10:2]  = 9'(tiles - 1);
    value[13:11] = 3'(outputs - 1);
    value[16:14] = 3'(first);
    value[17]    = decode;
    value[18]    = release_window;
    value[27:19] = 9'(base);
    value[40:32] = 9'(span);
    return value;
  endfunction

  function automatic bit [95:0] solve_descriptor(int count, int erased[8]);
    bit [95:0] value;
    value = '0;
    value[1:0] = 2'd1;
    value[5:2] = 4'(count);
    for (int t = 0; t < 8; t++) begin
      if (t < count) value[9 * t + 9 +: 9] = 9'(erased[t]);
    end
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // SRAM enable trace
  // ------------------------------------------------------------------------

  // The SRAM models report their chip enables here, since the testbench
  // does not reach inside the design. Each registers its instance name and
  // records its enable at every core_clk edge up to SRAM_TRACE_CYCLES - 1.
  localparam int SRAM_MODELS       = 32;
  localparam int SRAM_TRACE_CYCLES = 131072;

  string  sram_name   [SRAM_MODELS];
  bit     sram_wide   [SRAM_MODELS];
  longint sram_seen   [SRAM_MODELS];
  bit     sram_active [SRAM_MODELS][SRAM_TRACE_CYCLES];
  int     sram_models     = 0;
  int     sram_misaligned = 0;
  longint sram_cycle      = 0;

  function automatic int sram_register(string name, bit wide);
    int index;
    index = sram_models;
    sram_models++;
    if (index < SRAM_MODELS) begin
      sram_name[index] = name;
      sram_wide[index] = wide;
      sram_seen[index] = -1;
    end
    return index;
  endfunction

  // sram_cycle is set by the testbench clock before the edge acts, so every
  // model must see each cycle number once and in order
  function automatic void sram_sample(int index, bit enable);
    if (index >= SRAM_MODELS) return;
    if (sram_seen[index] >= 0 && sram_cycle != sram_seen[index] + 1) sram_misaligned++;
    sram_seen[index] = sram_cycle;
    if (sram_cycle >= 0 && sram_cycle < SRAM_TRACE_CYCLES) sram_active[index][sram_cycle] = enable;
  endfunction

  // ------------------------------------------------------------------------
  // Engine model: matrix, elimination, tiles and accumulators
  // ------------------------------------------------------------------------

  localparam int STATE_INVALID = 0;
  localparam int STATE_LOADING = 1;
  localparam int STATE_RAW     = 2;
  localparam int STATE_SOLVED  = 3;

  class rs_tb_model;

    bit [15:0]   matrix [8][512];
    bit [15:0]   staged [8][512];
    int          state;
    int          pivot_row [8];
    int          erased_strip [8];
    int          erased_count;

    bit [15:0]   mul_low  [256];
    bit [15:0]   mul_high [256];

    bit [511:0]  tile_words [64];
    bit [15:0]   tile_symbols [2048];

    bit          code_active;
    int          code_k;
    int          code_m;
    int unsigned code_seed;
    bit [15:0]   parity_symbols [8][2048];

    bit [15:0]   coefficient [8][512];
    bit [15:0]   accumulator [8][2048];

    function new();
      state = STATE_INVALID;
      erased_count = 0;
      code_active = 1'b0;
      code_k = 0;
      code_m = 0;
      code_seed = 0;
      for (int r = 0; r < 8; r++) begin
        pivot_row[r] = r;
        erased_strip[r] = 0;
      end
      stage_zero();
      for (int r = 0; r < 8; r++) for (int c = 0; c < 512; c++) matrix[r][c] = 16'h0;
    endfunction

    // c * s = mul_low[s[7:0]] ^ mul_high[s[15:8]]
    function void build_tables(bit [15:0] value);
      bit [15:0] basis [16];
      for (int b = 0; b < 16; b++) basis[b] = gf16_mul(value, 16'(1) << b);
      mul_low[0] = 16'h0;
      mul_high[0] = 16'h0;
      for (int x = 1; x < 256; x++) begin
        int low_bit;
        low_bit = 0;
        while (((x >> low_bit) & 1) == 0) low_bit++;
        mul_low[x] = mul_low[x & (x - 1)] ^ basis[low_bit];
        mul_high[x] = mul_high[x & (x - 1)] ^ basis[low_bit + 8];
      end
    endfunction

    function void stage_zero();
      for (int r = 0; r < 8; r++) for (int c = 0; c < 512; c++) staged[r][c] = 16'h0;
    endfunction

    // H = [C | I] of a k+m code
    function void stage_cauchy(int k, int m);
      stage_zero();
      for (int i = 0; i < m; i++) begin
        for (int j = 0; j < k; j++) staged[i][j] = gf16_inv(16'(i) ^ 16'(8 + j));
        staged[i][k + i] = 16'h0001;
      end
    endfunction

    // nonzero random coefficients everywhere
    function void stage_random(int unsigned seed);
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 512; c += 4) begin
          bit [63:0] value;
          value = mix64({seed, 16'(r), 16'(c)});
          for (int i = 0; i < 4; i++) staged[r][c + i] = (value[16 * i +: 16] == 16'h0) ? 16'h0001 : value[16 * i +: 16];
        end
      end
    endfunction

    // word a of a matrix load of the staged matrix
    function bit [511:0] load_word(int address);
      bit [511:0] data;
      for (int r = 0; r < 8; r++) begin
        for (int c = 0; c < 4; c++) data[64 * r + 16 * c +: 16] = staged[r][4 * address + c];
      end
      return data;
    endfunction

    function void take_staged();
      for (int r = 0; r < 8; r++) for (int c = 0; c < 512; c++) matrix[r][c] = staged[r][c];
      state = STATE_RAW;
    endfunction

    function bit [63:0] bank_word(int bank, int address);
      return {matrix[bank][4 * address + 3], matrix[bank][4 * address + 2], matrix[bank][4 * address + 1],
              matrix[bank][4 * address]};
    endfunction

    // Gauss-Jordan elimination as the engine defines it; 0 when a step finds no pivot
    function bit eliminate(int count, int erased[8]);
      bit used [8];
      for (int r = 0; r < 8; r++) used[r] = 1'b0;
      for (int t = 0; t < count; t++) begin
        int column;
        int pivot;
        column = erased[t];
        pivot = -1;
        for (int r = 0; r < 8; r++) begin
          if (pivot < 0 && !used[r] && matrix[r][column] != 16'h0) pivot = r;
        end
        if (pivot < 0) return 1'b0;
        build_tables(gf16_inv(matrix[pivot][column]));
        for (int c = 0; c < 512; c++) matrix[pivot][c] = mul_low[matrix[pivot][c][7:0]] ^ mul_high[matrix[pivot][c][15:8]];
        for (int r = 0; r < 8; r++) begin
          if (r != pivot && matrix[r][column] != 16'h0) begin
            build_tables(matrix[r][column]);
            for (int c = 0; c < 512; c++) begin
              matrix[r][c] ^= mul_low[matrix[pivot][c][7:0]] ^ mul_high[matrix[pivot][c][15:8]];
            end
          end
        end
        used[pivot] = 1'b1;
        pivot_row[t] = pivot;
      end
      erased_count = count;
      for (int t = 0; t < 8; t++) erased_strip[t] = erased[t];
      return 1'b1;
    endfunction

    // data of one strip: the pattern, or a stored parity strip of the codeword
    function void fill_tile(int unsigned data_seed, int strip);
      if (code_active && data_seed == code_seed && strip >= code_k && strip < code_k + code_m) begin
        for (int w = 0; w < 64; w++) begin
          for (int i = 0; i < 32; i++) tile_words[w][16 * i +: 16] = parity_symbols[strip - code_k][32 * w + i];
        end
      end else begin
        for (int w = 0; w < 64; w++) tile_words[w] = pattern_word(data_seed, strip, w);
      end
      for (int w = 0; w < 64; w++) begin
        for (int i = 0; i < 32; i++) tile_symbols[32 * w + i] = tile_words[w][16 * i +: 16];
      end
    endfunction

    // a k+m codeword: data strips from the pattern, parity from C
    function void make_codeword(int unsigned data_seed, int k, int m);
      code_active = 1'b0;
      for (int o = 0; o < 8; o++) for (int s = 0; s < 2048; s++) parity_symbols[o][s] = 16'h0;
      for (int j = 0; j < k; j++) begin
        fill_tile(data_seed, j);
        for (int o = 0; o < m; o++) begin
          build_tables(gf16_inv(16'(o) ^ 16'(8 + j)));
          for (int s = 0; s < 2048; s++) begin
            parity_symbols[o][s] ^= mul_low[tile_symbols[s][7:0]] ^ mul_high[tile_symbols[s][15:8]];
          end
        end
      end
      code_active = 1'b1;
      code_k = k;
      code_m = m;
      code_seed = data_seed;
    endfunction

    // output o of a pass takes the coefficients of one matrix row
    function void start_output(int output_index, int row);
      for (int c = 0; c < 512; c++) coefficient[output_index][c] = matrix[row][c];
      for (int s = 0; s < 2048; s++) accumulator[output_index][s] = 16'h0;
    endfunction

    // add the current tile, as strip j, to output o
    function void accumulate(int output_index, int strip);
      bit [15:0] value;
      value = coefficient[output_index][strip];
      if (value == 16'h0) return;
      build_tables(value);
      for (int s = 0; s < 2048; s++) begin
        accumulator[output_index][s] ^= mul_low[tile_symbols[s][7:0]] ^ mul_high[tile_symbols[s][15:8]];
      end
    endfunction

    function bit [511:0] output_word(int output_index, int word);
      bit [511:0] data;
      for (int i = 0; i < 32; i++) data[16 * i +: 16] = accumulator[output_index][32 * word + i];
      return data;
    endfunction

    // first symbol where output o differs from the current tile, or -1
    function int differs_from_tile(int output_index);
      for (int s = 0; s < 2048; s++) if (accumulator[output_index][s] != tile_symbols[s]) return s;
      return -1;
    endfunction

  endclass

endpackage
