// Shifts a known stream through every scan chain of a netlist and checks each scan output.
`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain table and instance, written from the netlist for each run
  `include "scan_chains.svh"

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  localparam real HALF_PERIOD = 2.5;

  // STREAM
  // Zeros, a walking one, a walking zero, the chain's number in Manchester code, then
  // 0011 up to PATTERN bits, which is longer than the longest chain.
  function automatic logic stream_bit(int chain, int cycle);
    int at;
    at = cycle;
    if (at >= PATTERN) return 1'b0;
    if (at < 8) return 1'b0;
    at -= 8;
    if (at < 16) return at == 7;
    at -= 16;
    if (at < 16) return at != 7;
    at -= 16;
    if (at < 16) return 1'(chain >> (at / 2)) ^ 1'(at % 2);
    at -= 16;
    return 1'((at / 2) % 2);
  endfunction

  // CLOCKS
  // The link clock runs at the same period, a quarter period behind, so that a chain
  // shifted on the wrong clock would still be sampled at its own clock's edges.
  initial forever #(HALF_PERIOD) clk_core = ~clk_core;
  initial begin
    #(HALF_PERIOD / 2);
    forever #(HALF_PERIOD) clk_link = ~clk_link;
  end

  // SHIFT AND COMPARE
  // At each falling edge of its clock a chain's output is compared with the bit that
  // entered LENGTH cycles before, then the next bit is driven.
  int compared [CHAINS];
  int first_miss [CHAINS];
  logic expected_bit [CHAINS];
  logic seen_bit [CHAINS];
  int done_count = 0;

  task automatic shift_chain(int chain);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (ON_LINK[chain]) @(negedge clk_link);
      else @(negedge clk_core);
      if (cycle >= LENGTH[chain]) begin
        logic want;
        want = stream_bit(chain, cycle - LENGTH[chain]) ^ INVERT[chain];
        compared[chain]++;
        if (scan_out[chain] !== want && first_miss[chain] < 0) begin
          first_miss[chain] = cycle;
          expected_bit[chain] = want;
          seen_bit[chain] = scan_out[chain];
        end
      end
      scan_in[chain] = stream_bit(chain, cycle);
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_miss[chain] = -1;
      compared[chain] = 0;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        begin
          shift_chain(index);
          done_count++;
        end
      join_none
    end
    wait (done_count == CHAINS);
    report();
  end

  // REPORT
  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_miss[chain] < 0) begin
        $display("SCAN chain %0d length %0d %s: pass, %0d cycles compared", chain, LENGTH[chain],
                 ON_LINK[chain] ? "clk_link" : "clk_core", compared[chain]);
      end else begin
        failed++;
        $display("SCAN chain %0d length %0d %s: FAIL first mismatch at shift cycle %0d, expected %b, got %b",
                 chain, LENGTH[chain], ON_LINK[chain] ? "clk_link" : "clk_core", first_miss[chain],
                 expected_bit[chain], seen_bit[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #((CYCLES + 100) * 2 * HALF_PERIOD * 2);
    $display("SCAN SHIFT FAIL watchdog after %0d cycles", CYCLES + 100);
    $error("scan shift watchdog");
    $finish;
  end

endmodule
