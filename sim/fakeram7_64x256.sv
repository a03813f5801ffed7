// ==========================================================================
// fakeram7_64x256.sv -- simulation model of the kit's 64 x 256 SRAM
// ==========================================================================

module fakeram7_64x256 (
  output reg  [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  localparam int WORDS    = 64;
  localparam int BITS     = 256;
  localparam int COUPLING = 4;

  reg [255:0] mem [0:63];

  // ------------------------------------------------------------------------
  // Fault injection for the memory test
  // ------------------------------------------------------------------------

  // Stuck-at: +sram_fault=SUFFIX forces read bit +sram_fault_bit=N (default
  // 0) to 1 in every instance whose hierarchical name ends with SUFFIX.
  //
  // Coupling: +sram_couplingK=SUFFIX:AGGRESSOR:VICTIM:BIT:KIND, K = 0 to 3.
  // A write that takes bit BIT of word AGGRESSOR from 0 to 1 (KIND rise0 or
  // rise1) or from 1 to 0 (fall0 or fall1) forces bit BIT of word VICTIM to
  // the last digit of KIND. March C- finds such a fault only when it visits
  // the two words in the right order.
  string fault_suffix;
  string coupling_text;
  string own_name;
  int    fault_bit;
  bit    faulty;

  bit    coupled     [COUPLING];
  int    aggressor   [COUPLING];
  int    victim      [COUPLING];
  int    couple_bit  [COUPLING];
  bit    couple_rise [COUPLING];
  bit    couple_value[COUPLING];

  function automatic bit name_matches(string suffix);
    if (suffix.len() == 0 || suffix.len() > own_name.len()) return 1'b0;
    return own_name.substr(own_name.len() - suffix.len(), own_name.len() - 1) == suffix;
  endfunction

  // split SUFFIX:AGGRESSOR:VICTIM:BIT:KIND at its colons
  function automatic void parse_coupling(int index, string text);
    string field [5];
    string number;
    string kind;
    int    count;
    int    start;
    count = 0;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ":") begin
        if (count < 5) field[count] = text.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    end
    if (count != 5) begin
      $error("%m: +sram_coupling%0d=%s is not SUFFIX:AGGRESSOR:VICTIM:BIT:KIND", index, text);
      return;
    end
    if (!name_matches(field[0])) return;

    // a method of an array element crashes Icarus, so each field is copied
    number = field[1];
    aggressor[index] = number.atoi();
    number = field[2];
    victim[index] = number.atoi();
    number = field[3];
    couple_bit[index] = number.atoi();
    kind = field[4];
    if (kind == "rise0" || kind == "rise1") begin
      couple_rise[index] = 1'b1;
    end else if (kind == "fall0" || kind == "fall1") begin
      couple_rise[index] = 1'b0;
    end else begin
      $error("%m: +sram_coupling%0d=%s has no kind rise0, rise1, fall0 or fall1", index, text);
      return;
    end
    couple_value[index] = (kind == "rise1" || kind == "fall1");
    if (aggressor[index] == victim[index] || aggressor[index] >= WORDS || victim[index] >= WORDS ||
        couple_bit[index] >= BITS) begin
      $error("%m: +sram_coupling%0d=%s names no valid fault", index, text);
      return;
    end
    coupled[index] = 1'b1;
  endfunction

  initial begin
    faulty = 1'b0;
    fault_bit = 0;
    own_name = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_suffix)) faulty = name_matches(fault_suffix);
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    for (int k = 0; k < COUPLING; k++) begin
      coupled[k] = 1'b0;
      if ($value$plusargs($sformatf("sram_coupling%0d=%%s", k), coupling_text)) parse_coupling(k, coupling_text);
    end
  end

  // ------------------------------------------------------------------------
  // Enable trace for the testbench's power window
  // ------------------------------------------------------------------------

  // Only the testbench defines RS_TB_SRAM_TRACE, so that the other
  // simulations of the netlists need no testbench package.
`ifdef RS_TB_SRAM_TRACE
  int trace_index;

  initial trace_index = rs_tb_pkg::sram_register($sformatf("%m"), 1'b1);

  always @(posedge clk) rs_tb_pkg::sram_sample(trace_index, ce_in);
`endif

  // ------------------------------------------------------------------------
  // Port
  // ------------------------------------------------------------------------

  // write, or read with the old contents
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        for (int k = 0; k < COUPLING; k++) begin
          if (coupled[k] && int'(addr_in) == aggressor[k] && mem[addr_in][couple_bit[k]] != couple_rise[k] &&
              wd_in[couple_bit[k]] == couple_rise[k]) begin
            mem[victim[k]][couple_bit[k]] <= couple_value[k];
          end
        end
      end else begin
        rd_out <= mem[addr_in] | (faulty ? (256'(1) << fault_bit) : 256'(0));
      end
    end
  end

endmodule
