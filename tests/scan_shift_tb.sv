// Scan shift bench around the instance that tests/scan_shift.py writes
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int HALF_PERIOD_NS = 5;
  localparam int REPORTED = 4;

  `include "scan_shift_dut.svh"

  logic [CHAINS-1:0] history [CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int seed;
  logic expected;

  initial begin
    shift_clock = 1'b0;
    forever #HALF_PERIOD_NS shift_clock = ~shift_clock;
  end

  // Inputs change on the falling edge, after the outputs are sampled
  task automatic drive(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_in[chain] = 1'($urandom);
    end
    for (int word = 0; word < NOISE_WORDS; word++) begin
      noise[32*word +: 32] = $urandom;
    end
    history[cycle] = chain_in;
  endtask

  // Each stage takes its scan input at the rising edge, so after cycle t the last
  // stage holds the bit driven at cycle t - length + 1, inverted by the chain's parity
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end
    drive(0);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain) - 1) begin
          expected = history[cycle - chain_length(chain) + 1][chain] ^ INVERT[chain];
          compared[chain]++;
          if ($isunknown(chain_out[chain])) begin
            unknowns[chain]++;
          end else if (chain_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (chain_out[chain] !== expected && mismatches[chain] + unknowns[chain] <= REPORTED) begin
            $display("MISMATCH %s cycle %0d scan_out %b expected %b", chain_name(chain), cycle,
                     chain_out[chain], expected);
          end
        end
      end
      if (cycle + 1 < CYCLES) begin
        drive(cycle + 1);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN_RESULT %0d compared %0d mismatches %0d unknown %0d", chain, compared[chain],
               mismatches[chain], unknowns[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
