`timescale 1ns/1ps

// Shift a pseudo-random pattern through every chain and compare the far end
module scan_shift_tb;

  // Sizes and the design instance, written by scripts/scan_shift.py
  `include "scan_shift_setup.svh"

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  logic sent [CHAINS][CYCLES];
  logic [31:0] pattern [CHAINS];
  int first [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];

  // Pattern source, one xorshift generator a chain
  function automatic logic [31:0] next_pattern(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h2545_F491 ^ (32'(chain + 1) * 32'h9E37_79B9) ^ 32'(SEED);
      first[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Every flop starts unknown, and the clock gates take their test enable
    // while the clock is low, so the clock stays low for a while first.
    #20;

    // Sample each output just before shift number cycle, then drive the next bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic observed;
        int length;
        observed = scan_out[chain];
        if (first[chain] < 0 && !$isunknown(observed))
          first[chain] = cycle;
        length = LENGTHS[32*chain +: 32];
        if (cycle >= length) begin
          compared[chain]++;
          if (observed !== (sent[chain][cycle - length] ^ INVERTED[chain]))
            mismatches[chain]++;
        end
        pattern[chain] = next_pattern(pattern[chain]);
        sent[chain][cycle] = pattern[chain][0];
        scan_in[chain] = pattern[chain][0];
      end
      #5 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d first %0d compared %0d mismatches %0d",
               chain, first[chain], compared[chain], mismatches[chain]);
    $display("shift done");
    $finish;
  end

endmodule
