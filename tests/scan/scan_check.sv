`timescale 1ns / 1ps

module scan_check #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic              start,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Chain lengths from the database: CHAIN_COUNT, LONGEST and chain_length()
  `include "scan_chains.svh"

  // The pattern runs this many cycles past the longest chain, so every chain
  // delivers at least that many bits, and a learnt delay rests on as many.
  localparam int EXTRA = 128;
  localparam int CYCLES = LONGEST + EXTRA;

  logic [CHAINS-1:0] sent [0:CYCLES-1];
  logic [CHAINS-1:0] seen [0:CYCLES-1];
  logic [31:0]       state [0:CHAINS-1];

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // Smallest delay at which the bits seen on one chain's scan_out repeat what went
  // into a source chain, or 0.
  function automatic int learnt_delay(input int source, input int chain, input logic inverted);
    int delay;
    int cycle;
    logic match;
    for (delay = 1; delay <= CYCLES - EXTRA / 2; delay++) begin
      match = 1'b1;
      for (cycle = delay; cycle < CYCLES && match; cycle++)
        match = seen[cycle][chain] === (sent[cycle - delay][source] ^ inverted);
      if (match)
        return delay;
    end
    return 0;
  endfunction

  // SHIFT
  // New bits go in at the falling edge, and scan_out is sampled there first, so a
  // chain of L flops shows at cycle n the bit that went in at cycle n - L.
  int cycle;
  int chain;

  initial begin
    scan_in = '0;
    for (chain = 0; chain < CHAINS; chain++)
      state[chain] = (32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1))) | 32'h1;
    wait (start === 1'b1);
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][16];
      end
      sent[cycle] = scan_in;
    end
    @(negedge clk);
    report();
  end

  // REPORT
  // A chain without a length from the database fails, and its bits from LONGEST on
  // are still counted and explained.
  task automatic report();
    int failures;
    int length;
    int first;
    int bits;
    int wrong;
    int unknown;
    int ones;
    int delay;
    int source;
    string verdict;
    failures = 0;
    if (CHAIN_COUNT != CHAINS)
      $display("FAIL the database lists %0d chains and the ports carry %0d", CHAIN_COUNT, CHAINS);
    for (int index = 0; index < CHAINS; index++) begin
      length = chain_length(index);
      first = length > 0 ? length : LONGEST;
      bits = CYCLES - first;
      wrong = 0;
      unknown = 0;
      ones = 0;
      for (int tick = first; tick < CYCLES; tick++) begin
        if (seen[tick][index] !== sent[tick - first][index])
          wrong++;
        if (seen[tick][index] === 1'bx || seen[tick][index] === 1'bz)
          unknown++;
        if (seen[tick][index] === 1'b1)
          ones++;
      end
      if (length > 0 && wrong == 0) begin
        $display("chain %0d: %0d cycles, %0d bits PASS", index, length, bits);
        continue;
      end

      failures++;
      if (length > 0)
        verdict = $sformatf("%0d cycles FAIL, %0d of %0d bits wrong, %0d unknown", length, wrong, bits, unknown);
      else
        verdict = $sformatf("FAIL, no length from the database, %0d of %0d bits unknown", unknown, bits);
      delay = learnt_delay(index, index, 1'b0);
      if (delay > 0)
        verdict = {verdict, $sformatf(", the pattern comes out after %0d cycles", delay)};
      else begin
        delay = learnt_delay(index, index, 1'b1);
        if (delay > 0)
          verdict = {verdict, $sformatf(", the pattern comes out inverted after %0d cycles", delay)};
      end
      for (source = 0; source < CHAINS && delay == 0; source++)
        if (source != index) begin
          delay = learnt_delay(source, index, 1'b0);
          if (delay > 0)
            verdict = {verdict, $sformatf(", the pattern of chain %0d comes out after %0d cycles", source, delay)};
        end
      if (delay == 0) begin
        if (unknown == bits)
          verdict = {verdict, ", unknown throughout"};
        else if (unknown == 0 && ones == 0)
          verdict = {verdict, ", stuck at 0"};
        else if (unknown == 0 && ones == bits)
          verdict = {verdict, ", stuck at 1"};
        else
          verdict = {verdict, ", the pattern never comes out"};
      end
      $display("chain %0d: %s", index, verdict);
    end

    if (failures == 0 && CHAIN_COUNT == CHAINS) begin
      $display("SCAN SHIFT PASS %0d chains", CHAINS);
      $finish;
    end
    else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
  endtask

endmodule
