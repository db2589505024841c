// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  // Both clocks share one 10 ns waveform in shift, so every chain moves
  // one bit a cycle whatever its clock.
  localparam real PERIOD = 10.0;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_shift_design.svh"

  always #(PERIOD / 2.0) shift_clk = ~shift_clk;

  // Fill with 0011, then walk a single one through. Each chain takes the
  // pattern rotated by its index and its one a cycle after the previous
  // chain's, so a swapped or shorted pair of chains also shows.
  localparam int FILL = LONGEST + 4;
  localparam int CYCLES = FILL + CHAINS + LONGEST + 8;

  function automatic logic pattern(int chain, int cycle);
    if (cycle < FILL) begin
      return 1'(((cycle + chain) >> 1) & 1);
    end
    return cycle == FILL + chain;
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];
  int ones [CHAINS];

  initial begin
    int failed;
    $display("scan shift: %0d chains, %0d cycles", CHAINS, CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      ones[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Drive just after the rising edge, sample just before the next one
      @(posedge shift_clk);
      #(PERIOD * 0.2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD * 0.6);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= latency(chain)) begin
          logic expected;
          expected = pattern(chain, cycle - latency(chain)) ^ inverting(chain);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end else if (cycle - latency(chain) == FILL + chain) begin
            ones[chain]++;
          end
        end
      end
      if (cycle % 2000 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && ones[chain] == 1 && checked[chain] >= latency(chain)) begin
        $display("scan shift: chain %0d length %0d, %0d bits checked, PASS", chain, latency(chain), checked[chain]);
      end else begin
        $display("scan shift: chain %0d length %0d, %0d bits checked, %0d wrong, FAIL", chain, latency(chain),
                 checked[chain], errors[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
