// ============================================================================
// scan_shift_tb.sv : shift test of every traced scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int PATTERN_MAX = 4096;
  localparam int MARGIN      = 16;
  localparam real HALF_PERIOD = 5.0;

  logic [1:0]  clock = '0;
  logic [63:0] scan_in = '0;
  wire  [63:0] scan_out;

  int chain_port   [0:63];
  int chain_length [0:63];
  int chain_parity [0:63];
  int chain_clock  [0:63];
  bit pattern      [0:63][0:PATTERN_MAX-1];
  int errors       [0:63];
  int first_error  [0:63];

  `include "scan_shift_dut.svh"

  int unsigned state;
  int cycles;
  int expected;
  int failed;

  // Ones, zeros, then a random stream
  function automatic bit pattern_bit(int index);
    if (index < MARGIN / 2)
      return 1'b1;
    if (index < MARGIN)
      return 1'b0;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction


  initial begin
    #1;

    for (int slot = 0; slot < CHAIN_TOTAL; slot++) begin
      state = 32'h9E37_79B9 ^ (chain_port[slot] * 32'h0101_0101 + 1);
      for (int index = 0; index < PATTERN_MAX; index++)
        pattern[slot][index] = pattern_bit(index);
      errors[slot] = 0;
      first_error[slot] = -1;
    end

    // One clock at a time, so that a chain shifts only on its own clock
    for (int domain = 0; domain < 2; domain++) begin
      cycles = 0;
      for (int slot = 0; slot < CHAIN_TOTAL; slot++)
        if (chain_clock[slot] == domain)
          cycles = (2 * chain_length[slot] + MARGIN > cycles) ? 2 * chain_length[slot] + MARGIN : cycles;

      for (int edge_index = 0; edge_index < cycles; edge_index++) begin
        for (int slot = 0; slot < CHAIN_TOTAL; slot++)
          if (chain_clock[slot] == domain)
            scan_in[chain_port[slot]] = (edge_index < chain_length[slot] + MARGIN) ? pattern[slot][edge_index] : 1'b0;

        #(HALF_PERIOD) clock[domain] = 1'b1;
        #(HALF_PERIOD / 2);

        // Bit k of the pattern leaves after exactly chain_length edges
        for (int slot = 0; slot < CHAIN_TOTAL; slot++) begin
          if (chain_clock[slot] != domain)
            continue;
          if (edge_index < chain_length[slot] - 1 || edge_index >= 2 * chain_length[slot] + MARGIN - 1)
            continue;
          expected = pattern[slot][edge_index - chain_length[slot] + 1] ^ chain_parity[slot];
          if (scan_out[chain_port[slot]] !== expected[0]) begin
            if (errors[slot] == 0)
              first_error[slot] = edge_index - chain_length[slot] + 1;
            errors[slot]++;
          end
        end

        #(HALF_PERIOD / 2) clock[domain] = 1'b0;
      end
    end

    failed = (CHAIN_TOTAL == 0);
    for (int slot = 0; slot < CHAIN_TOTAL; slot++) begin
      if (errors[slot] == 0)
        $display("PASS chain_%0d  %4d flops  %-7s  parity %0d  %4d bits back intact",
          chain_port[slot], chain_length[slot], chain_clock[slot] ? "reg_clk" : "clk",
          chain_parity[slot], chain_length[slot] + MARGIN);
      else
        $display("FAIL chain_%0d  %4d flops  %-7s  parity %0d  %4d of %0d bits wrong, first bit %0d",
          chain_port[slot], chain_length[slot], chain_clock[slot] ? "reg_clk" : "clk",
          chain_parity[slot], errors[slot], chain_length[slot] + MARGIN, first_error[slot]);
      failed |= (errors[slot] != 0);
    end
    if (failed)
      $display("SCAN SIMULATION FAIL");
    else
      $display("SCAN SIMULATION PASS");
    $finish;
  end

endmodule
