// Scan shift flush of every chain of a stitched gate netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  logic        clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Chain lengths, the netlist instance and one probe on every flop's QN
  `include "scan_dut.svh"

  localparam int FABRIC_CHAIN = 15;

  localparam int SEGMENT = LONGEST + 4;
  localparam int CYCLES = 4 * SEGMENT + LONGEST + 32;

  // STREAMS
  // A walking one, 0011 repeated with a phase that differs between chains,
  // its complement, and a pseudo-random tail that differs between chains.
  function automatic logic stream(input int chain, input int cycle);
    logic [31:0] hash;
    if (cycle < SEGMENT)
      return cycle == 0;
    if (cycle < 2 * SEGMENT)
      return 1'(((cycle + chain) >> 1) & 1);
    if (cycle < 3 * SEGMENT)
      return 1'(~((cycle + chain) >> 1) & 1);
    hash = (32'(cycle) ^ (32'(chain) << 20)) * 32'h9E37_79B1;
    hash = hash ^ (hash >> 15);
    return hash[7];
  endfunction

  // CLOCKS
  // Both run at 10 ns, the fabric clock 2.5 ns behind the core clock.
  always #5 clk = ~clk;

  initial begin
    #2.5;
    forever #5 fab_clk = ~fab_clk;
  end

  // SHIFT AND COMPARE
  // At falling edge m the chain has taken bits 0 to m - 1 of its stream, so
  // flop j holds bit m - 1 - j inverted j + 1 times and scan_out shows bit
  // m minus the chain length, with the chain's inversions.
  logic observed [CHAINS][CYCLES];
  int   out_misses [CHAINS];
  int   flop_misses = 0;
  int   wrong_flops = 0;
  bit   flagged [FLOPS];

  task automatic step(input bit fabric, input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == FABRIC_CHAIN) != fabric)
        continue;
      observed[chain][cycle] = scan_out[chain];
      if (cycle >= chain_length(chain)
          && scan_out[chain] !== (stream(chain, cycle - chain_length(chain)) ^ 1'(chain_inversions(chain) & 1)))
        out_misses[chain]++;
      for (int position = 0; position < chain_length(chain); position++) begin
        logic expected;
        if (cycle - 1 - position < 0)
          break;
        expected = stream(chain, cycle - 1 - position) ^ 1'((position + 1) & 1);
        if (probe[chain_offset(chain) + position] !== expected) begin
          flop_misses++;
          if (!flagged[chain_offset(chain) + position]) begin
            flagged[chain_offset(chain) + position] = 1;
            wrong_flops++;
            if (wrong_flops <= 20)
              $display("SCAN flop chain %0d position %0d holds %b at cycle %0d, expected %b",
                       chain, position, probe[chain_offset(chain) + position], cycle, expected);
          end
        end
      end
      scan_in[chain] = stream(chain, cycle);
    end
  endtask

  bit core_done = 0;
  bit fabric_done = 0;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      step(0, cycle);
    end
    core_done = 1;
  end

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge fab_clk);
      step(1, cycle);
    end
    fabric_done = 1;
  end

  // VERDICT
  // A chain that fails is matched against every delay and parity, so the
  // message gives the length and inversion that the netlist really has.
  initial begin
    int failed;
    int found;
    int parity;
    bit same;
    failed = 0;
    wait (core_done && fabric_done);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (out_misses[chain] == 0)
        continue;
      failed++;
      found = -1;
      parity = 0;
      for (int delay = 1; delay < CYCLES - 16 && found < 0; delay++)
        for (int flip = 0; flip < 2 && found < 0; flip++) begin
          same = 1;
          for (int cycle = delay; cycle < CYCLES && same; cycle++)
            same = observed[chain][cycle] === (stream(chain, cycle - delay) ^ 1'(flip));
          if (same) begin
            found = delay;
            parity = flip;
          end
        end
      if (found < 0)
        $display("SCAN chain %0d: scan_out missed %0d cycles, and no length or parity explains it (expected %0d flops, %0d inversions)",
                 chain, out_misses[chain], chain_length(chain), chain_inversions(chain));
      else
        $display("SCAN chain %0d: scan_out follows scan_in by %0d cycles%s, but the map gives %0d flops with %0d inversions",
                 chain, found, parity ? ", inverted" : "", chain_length(chain), chain_inversions(chain));
    end
    $display("SCAN %0d chains, %0d flops, %0d cycles a clock, %0d chains wrong at scan_out, %0d flops wrong in %0d samples",
             CHAINS, FLOPS, CYCLES, failed, wrong_flops, flop_misses);
    if (failed == 0 && flop_misses == 0)
      $display("SCAN RESULT PASS");
    else
      $display("SCAN RESULT FAIL");
    $finish;
  end

endmodule
