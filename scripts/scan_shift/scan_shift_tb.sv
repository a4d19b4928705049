`timescale 1ns/1ps

module scan_shift_tb;

  logic shift_clock = 1'b0;

  always #5.0 shift_clock = ~shift_clock;

  // ports, chain lengths and inversions found in the netlist
  `include "chains.svh"

  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];

  // inputs change after the falling edge, and after rising edge k a chain's
  // output holds the bit shifted in at edge k - length + 1
  initial begin
    int seed = 7;
    int failed = 0;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < CYCLES; cycle++)
        pattern[chain][cycle] = $random(seed);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        shift_in[chain] = pattern[chain][cycle];
      @(posedge shift_clock);
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[chain][cycle - length[chain] + 1] ^ invert[chain];
          compared[chain]++;
          if (shift_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3)
              $display("SCAN chain %0d cycle %0d: out %b, expected %b", chain, cycle, shift_out[chain], expected);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] == 0)
        failed++;
    end
    if (failed != 0)
      $display("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
