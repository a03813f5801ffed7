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

  reg [255:0] mem [0:63];

  // fault injection for the memory test
  // +sram_fault=SUFFIX forces read bit +sram_fault_bit=N (default 0) to 1
  // in the instance whose hierarchical name ends with SUFFIX.
  string fault_suffix;
  string own_name;
  int    fault_bit;
  bit    faulty;

  initial begin
    faulty = 1'b0;
    fault_bit = 0;
    own_name = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_suffix)) begin
      if (fault_suffix.len() <= own_name.len()) begin
        if (own_name.substr(own_name.len() - fault_suffix.len(), own_name.len() - 1) == fault_suffix) begin
          faulty = 1'b1;
        end
      end
    end
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
  end

  // write, or read with the old contents
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in] | (faulty ? (256'(1) << fault_bit) : 256'(0));
      end
    end
  end

endmodule
