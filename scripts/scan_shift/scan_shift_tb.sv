`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  // shift at 200 MHz
  localparam realtime PERIOD = 5.0;
  localparam int PATTERN_LENGTH = 50;

  logic clock = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  scan_dut dut (
    .clock(clock),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // walking one, walking zero, alternating bits, the chain number, pairs
  function automatic bit pattern(int chain, int index);
    bit [PATTERN_LENGTH-1:0] bits;
    bits = {9'b000010000, 9'b111101111, 16'h5555, 8'(chain), 8'b00110011};
    return bits[PATTERN_LENGTH - 1 - index];
  endfunction

  int longest;
  int errors = 0;
  logic seen [CHAINS][$];

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end

    // at each falling edge, sample every scan_out and then drive the next bit
    for (int cycle = 0; cycle < longest + PATTERN_LENGTH; cycle++) begin
      @(negedge clock);
      foreach (LENGTH[chain]) begin
        seen[chain].push_back(scan_out[CHAIN_INDEX[chain]]);
        scan_in[CHAIN_INDEX[chain]] <= cycle < PATTERN_LENGTH ? pattern(chain, cycle) : 1'b0;
      end
    end

    // bit i of the pattern must leave after exactly LENGTH cycles
    foreach (LENGTH[chain]) begin
      automatic int chain_errors = 0;
      for (int index = 0; index < PATTERN_LENGTH; index++) begin
        logic expected;
        logic actual;
        expected = pattern(chain, index) ^ INVERTED[chain];
        actual = seen[chain][index + LENGTH[chain]];
        if (actual !== expected) begin
          if (chain_errors < 5) begin
            $display("chain %0d: bit %0d of the pattern left as %b, expected %b", CHAIN_INDEX[chain], index, actual, expected);
          end
          chain_errors++;
        end
      end
      $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong", CHAIN_INDEX[chain], LENGTH[chain],
               INVERTED[chain] ? "inverting" : "not inverting", chain_errors, PATTERN_LENGTH);
      errors += chain_errors;
    end

    if (errors == 0) begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end else begin
      $error("scan shift: FAIL, %0d bits wrong", errors);
    end
    $finish;
  end

endmodule
