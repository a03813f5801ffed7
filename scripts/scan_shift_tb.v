// ==========================================================================
// scan_shift_tb.v -- pattern shift through every scan chain
// ==========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  parameter CHAINS  = 2;
  parameter LONGEST = 1;

  // The longest chain is filled once to flush the unknown start state, and
  // every bit that then leaves a chain has passed each of its flops.
  localparam EXTRA  = 256;
  localparam CYCLES = LONGEST + EXTRA;
  localparam PERIOD = 10.0;

  reg               clock       = 1'b0;
  reg               scan_enable = 1'b1;
  reg  [CHAINS-1:0] scan_in     = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

`include "instance.vh"

  // --------------------------------------------------------------------------
  // Pattern and observation
  // --------------------------------------------------------------------------

  reg [CYCLES-1:0] pattern  [0:CHAINS-1];
  reg [CYCLES:0]   observed [0:CHAINS-1];
  reg [CYCLES:0]   known    [0:CHAINS-1];
  reg [31:0]       expected_length [0:CHAINS-1];
  integer          seed     [0:CHAINS-1];

  integer chain;
  integer cycle;
  integer draw;
  reg [1023:0] lengths_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN SHIFT FAIL: no +lengths file");
      $finish;
    end
    $readmemh(lengths_file, expected_length);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      seed[chain] = 32'h5ca1_0000 + chain;
    end

    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        draw = seed[chain];
        pattern[chain][cycle] = $random(draw);
        seed[chain] = draw;
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        observed[chain][cycle + 1] = scan_out[chain];
        known[chain][cycle + 1]    = (scan_out[chain] === 1'b0) || (scan_out[chain] === 1'b1);
      end
    end

    judge;
  end

  // --------------------------------------------------------------------------
  // Judgement
  // --------------------------------------------------------------------------

  // Every flop's QN feeds the next SI, so a chain of odd length inverts.
  // The length is the number of shifts after which the output first leaves
  // X, because no flop holds a known value before the pattern reaches it.
  task judge;
    integer length;
    integer shifts;
    integer checked;
    integer mismatches;
    integer failures;
    reg     inversion;
    reg     expected;
    begin
      failures = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = 0;
        for (shifts = CYCLES; shifts >= 1; shifts = shifts - 1) begin
          if (known[chain][shifts]) begin
            length = shifts;
          end
        end

        checked    = 0;
        mismatches = 0;
        inversion  = expected_length[chain][0];
        if (length > 0) begin
          for (shifts = length; shifts <= CYCLES; shifts = shifts + 1) begin
            expected = pattern[chain][shifts - length] ^ inversion;
            checked = checked + 1;
            if (observed[chain][shifts] !== expected) begin
              mismatches = mismatches + 1;
            end
          end
        end

        if (length == 0 || length != expected_length[chain] || mismatches != 0 || checked <= EXTRA) begin
          failures = failures + 1;
          $display("chain %0d  length %0d  expected %0d  bits %0d  mismatches %0d  FAIL",
                   chain, length, expected_length[chain], checked, mismatches);
        end else begin
          $display("chain %0d  length %0d  expected %0d  bits %0d  mismatches %0d  PASS",
                   chain, length, expected_length[chain], checked, mismatches);
        end
      end

      if (failures == 0) begin
        $display("SCAN SHIFT PASS");
      end else begin
        $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      end
      $finish;
    end
  endtask

endmodule
