`timescale 1ns/1ps

module scan_shift_tb;
  import netsim_pkg::*;

  // chain lengths, inversions, clocks and groups traced from the netlist
  `include "scan_expect.svh"

  localparam int TAIL = 64;

  // both shift clocks at 10 ns, their edges 2.5 ns apart
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  logic [SCAN_WIDTH-1:0]    scan_in = '0;
  logic [SCAN_WIDTH-1:0]    scan_out;
  logic [CONTROL_COUNT-1:0] control;

  // shift mode, resets inactive
  netsim_dut u_dut (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .stimulus   (STIMULUS_IDLE),
    .observed   (),
    .control    (control)
  );

  // bit of chain at shift step, a hash so that no two chains and no two shifts agree by design
  function automatic logic pattern(int chain, int step);
    int unsigned value;
    value = (chain + 1) * 32'h9E3779B1;
    value = value ^ (step * 32'h85EBCA77);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    value = value * 32'h297A2D39;
    value = value ^ (value >> 15);
    return value[0];
  endfunction

  int compared [CHAIN_COUNT];
  int wrong [CHAIN_COUNT];
  int unknown [CHAIN_COUNT];
  int first_bad [CHAIN_COUNT];
  logic first_got [CHAIN_COUNT];
  logic first_expected [CHAIN_COUNT];

  function automatic int steps_of(bit ring);
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      if (CHAIN_RING[chain] == ring && CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest == 0 ? 0 : longest + TAIL;
  endfunction

  // at each falling edge, compare what left every chain of the clock, then drive the next bit
  task automatic shift(bit ring);
    int steps = steps_of(ring);
    for (int step = 0; step < steps; step++) begin
      if (ring)
        @(negedge ring_clk);
      else
        @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_RING[chain] != ring)
          continue;
        if (step >= CHAIN_LENGTH[chain]) begin
          logic expected;
          logic got;
          expected = pattern(chain, step - CHAIN_LENGTH[chain]) ^ CHAIN_INVERT[chain];
          got = scan_out[chain];
          compared[chain]++;
          if (got !== expected) begin
            if ($isunknown(got))
              unknown[chain]++;
            else
              wrong[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = step;
              first_got[chain] = got;
              first_expected[chain] = expected;
            end
          end
        end
        scan_in[chain] = pattern(chain, step);
      end
    end
  endtask

  initial begin
    automatic int failed_chains = 0;

    if (CHAIN_COUNT != SCAN_WIDTH)
      $fatal(1, "FAIL scan shift: %0d chains traced, the level has %0d scan outputs", CHAIN_COUNT, SCAN_WIDTH);
    for (int chain = 0; chain < CHAIN_COUNT; chain++)
      first_bad[chain] = -1;

    fork
      shift(1'b0);
      shift(1'b1);
    join

    // one line a group
    for (int group = 0; group < GROUP_COUNT; group++) begin
      automatic int chains = 0;
      automatic int passed = 0;
      automatic int shortest = 0;
      automatic int longest = 0;
      automatic int bits = 0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_GROUP[chain] != group)
          continue;
        chains++;
        bits += compared[chain];
        if (chains == 1 || CHAIN_LENGTH[chain] < shortest)
          shortest = CHAIN_LENGTH[chain];
        if (CHAIN_LENGTH[chain] > longest)
          longest = CHAIN_LENGTH[chain];
        if (compared[chain] >= TAIL && wrong[chain] == 0 && unknown[chain] == 0)
          passed++;
      end
      failed_chains += chains - passed;
      $display("%s %s: %s, %0d bits compared, %0d failing", passed == chains ? "pass" : "FAIL", GROUP_NAME[group],
               shortest == longest ? $sformatf("%0d flops", longest) : $sformatf("%0d to %0d flops", shortest, longest),
               bits, chains - passed);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (compared[chain] < TAIL)
        $display("  chain %0d: only %0d bits compared", chain, compared[chain]);
      else if (wrong[chain] != 0 || unknown[chain] != 0)
        $display("  chain %0d (%0d flops): %0d wrong and %0d unknown of %0d bits, first at shift %0d (%b, expected %b)",
                 chain, CHAIN_LENGTH[chain], wrong[chain], unknown[chain], compared[chain], first_bad[chain],
                 first_got[chain], first_expected[chain]);
    end

    if (failed_chains == 0)
      $display("PASS scan shift: %0d chains", CHAIN_COUNT);
    else begin
      $display("FAIL scan shift: %0d of %0d chains", failed_chains, CHAIN_COUNT);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
