// Scan shift checker
`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int WIDTH = 4
) (
  input  logic             clock,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  `include "chains.svh"

  localparam int EXTRA = 32;
  localparam int REPORT_EVERY = 500;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[chain]) result = CHAIN_LENGTH[chain] > result ? CHAIN_LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = 2 * longest() + EXTRA;

  bit sent [CHAINS][$];
  int unsigned state [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];
  int cycle = 0;

  // Draw the next bit of every chain
  task automatic drive();
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] ^= state[chain] << 13;
      state[chain] ^= state[chain] >> 17;
      state[chain] ^= state[chain] << 5;
      sent[chain].push_back(state[chain][0]);
      scan_in[chain] = state[chain][0];
    end
  endtask

  // Compare every output with the bit sent its chain length earlier
  task automatic compare();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      if (cycle < CHAIN_LENGTH[chain]) begin
        if (!$isunknown(scan_out[chain])) early[chain]++;
        continue;
      end
      expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERT[chain];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        wrong[chain]++;
        if (wrong[chain] <= 3)
          $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                   expected);
      end
    end
  endtask

  initial begin
    automatic int failed = 0;
    if (WIDTH != CHAINS) $fatal(1, "scan shift: %0d scan ports but %0d traced chains", WIDTH, CHAINS);
    foreach (state[chain]) state[chain] = 32'h9e37_79b9 * (chain + 1) | 1;
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles", CHAINS, longest(), CYCLES);
    drive();

    // Shift, one bit a chain each cycle
    while (cycle < CYCLES) begin
      @(negedge clock);
      cycle++;
      compare();
      drive();
      if (cycle % REPORT_EVERY == 0) $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit pass = wrong[chain] == 0 && early[chain] == 0 && checked[chain] > CHAIN_LENGTH[chain];
      $display("scan shift: chain %0d, %0d flops, %s, %0d bits checked, %0d wrong, %0d known early: %s", chain,
               CHAIN_LENGTH[chain], CHAIN_INVERT[chain] ? "inverting" : "not inverting", checked[chain],
               wrong[chain], early[chain], pass ? "pass" : "FAIL");
      failed += !pass;
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $error("scan shift: %0d chains failed", failed);
    $finish;
  end

endmodule
