`timescale 1ns / 1ps

// Shifts a pseudo-random pattern through all 16 chains at once, each chain on
// its own clock, and expects scan_out to return it after exactly the listed
// length. Every SDFH stage inverts, so an odd chain returns the pattern
// inverted.
module scan_shift_tb;

`include "scan_ports.svh"

  lecce_rfe dut (.*);

  localparam int CHAINS = 16;
  localparam int FAB_CHAIN = 15;
  localparam int PATTERN = 256;
  localparam int LONGEST = 65536;

  int length [CHAINS];
  int failures = 0;
  bit started = 1'b0;
  int finished = 0;

  // sent[c][i] goes in before shift i + 1, seen[c][i] comes out after it
  logic sent [CHAINS][LONGEST];
  logic seen [CHAINS][LONGEST];

  // clocks, of unrelated periods
  initial core_clk = 1'b0;
  always #5 core_clk = ~core_clk;
  initial fab_clk = 1'b0;
  always #18 fab_clk = ~fab_clk;

  // shift mode
  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    scan_in = '0;
  end

  function automatic bit [31:0] step(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  function automatic string clock_name(int chain);
    return chain == FAB_CHAIN ? "fab_clk" : "core_clk";
  endfunction

  // bits that differ from the pattern delayed by a given number of shifts
  function automatic int misses(int chain, int shifts);
    int count = 0;
    for (int i = shifts - 1; i < length[chain] + PATTERN; i++)
      if (seen[chain][i] !== (sent[chain][i + 1 - shifts] ^ shifts[0]))
        count++;
    return count;
  endfunction

  function automatic int unknown(int chain);
    int count = 0;
    for (int i = length[chain] - 1; i < length[chain] + PATTERN; i++)
      if (seen[chain][i] !== 1'b0 && seen[chain][i] !== 1'b1)
        count++;
    return count;
  endfunction

  task automatic shift_chain(int chain);
    int n = length[chain];
    bit [31:0] state = 32'h1 + 32'h9e3779b9 * (chain + 1);
    int wrong;
    int found = 0;

    for (int i = 0; i < n + PATTERN; i++) begin
      state = step(state);
      sent[chain][i] = state[0];
      scan_in[chain] = state[0];
      if (chain == FAB_CHAIN) begin
        @(posedge fab_clk);
        @(negedge fab_clk);
      end else begin
        @(posedge core_clk);
        @(negedge core_clk);
      end
      seen[chain][i] = scan_out[chain];
    end

    wrong = misses(chain, n);
    if (wrong == 0) begin
      $display("chain %0d (%s): %0d bits returned after %0d shifts, %s",
               chain, clock_name(chain), PATTERN + 1, n, n % 2 ? "inverted" : "not inverted");
      return;
    end
    failures++;
    if (unknown(chain) != 0) begin
      $display("FAIL chain %0d (%s): %0d of %0d bits unknown after %0d shifts",
               chain, clock_name(chain), unknown(chain), PATTERN + 1, n);
      return;
    end

    // name the length that the chain really has, if any
    for (int shifts = 1; shifts <= n + PATTERN / 2 && found == 0; shifts++)
      if (shifts != n && misses(chain, shifts) == 0)
        found = shifts;
    if (found != 0)
      $display("FAIL chain %0d (%s): listed with %0d flip-flops, but the pattern returns after %0d shifts",
               chain, clock_name(chain), n, found);
    else
      $display("FAIL chain %0d (%s): %0d of %0d bits wrong after %0d shifts, and no other length up to %0d returns the pattern",
               chain, clock_name(chain), wrong, PATTERN + 1, n, n + PATTERN / 2);
  endtask

  for (genvar chain = 0; chain < CHAINS; chain++) begin : shifter
    initial begin
      wait (started);
      shift_chain(chain);
      finished++;
    end
  end

  initial begin
    string path;
    int file;
    int chain;
    int count;

    if (!$value$plusargs("lengths=%s", path))
      $fatal(1, "FAIL no +lengths=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "FAIL cannot open %s", path);
    for (chain = 0; chain < CHAINS; chain++) begin
      count = $fscanf(file, "%d", length[chain]);
      if (count != 1)
        $fatal(1, "FAIL %s holds %0d lengths, expected %0d", path, chain, CHAINS);
      if (length[chain] <= 0 || length[chain] + PATTERN > LONGEST)
        $fatal(1, "FAIL chain %0d has length %0d", chain, length[chain]);
    end
    $fclose(file);

    // the clock gates' latches open while the clocks are low
    #2;
    started = 1'b1;
    wait (finished == CHAINS);

    if (failures != 0)
      $fatal(1, "FAIL scan shift: %0d of %0d chains", failures, CHAINS);
    $display("PASS scan shift: %0d chains, pattern of %0d bits returned after each chain's length",
             CHAINS, PATTERN + 1);
    $finish;
  end

endmodule
