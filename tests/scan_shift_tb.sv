`timescale 1ns/10ps

module scan_shift_tb;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  `include "scan_shift_chains.svh"

  localparam int TICKS_MAX = 2 * LONGEST + 2 * RUN + WINDOW;

  int ticks [0:CHAIN_COUNT-1];
  logic [LONGEST-1:0] misplaced [0:CHAIN_COUNT-1];
  logic [TICKS_MAX-1:0] observed [0:CHAIN_COUNT-1];

  // pattern
  function automatic int pattern_length(input int chain);
    return chain_length(chain) + 2 * RUN + WINDOW;
  endfunction

  function automatic logic pattern_bit(input int index);
    if (index < 0)
      return 1'bx;
    if (index < RUN)
      return 1'b1;
    if (index < 2 * RUN)
      return 1'b0;
    return RANDOM[index - 2 * RUN];
  endfunction

  // flop contents
  task automatic check_flop(input int chain, input int position, input int tick, input logic value, input string name);
    logic expected;
    expected = pattern_bit(tick - 1 - position);
    if (value !== expected && !misplaced[chain][position]) begin
      misplaced[chain][position] = 1'b1;
      if ($countones(misplaced[chain]) <= 8)
        $display("scan_shift: chain %0d position %0d (%s) holds %b before shift %0d, %b expected",
                 chain, position, name, value, tick, expected);
    end
  endtask

  // shift
  int steps;
  initial begin
    steps = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      ticks[chain] = 0;
      misplaced[chain] = '0;
      observed[chain] = 'x;
      scan_in[chain] = pattern_bit(0);
      if (chain_divider(chain) * (pattern_length(chain) + chain_length(chain)) > steps)
        steps = chain_divider(chain) * (pattern_length(chain) + chain_length(chain));
    end

    for (int step = 0; step < steps; step++) begin
      #20;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (step % chain_divider(chain) == 0 && ticks[chain] < pattern_length(chain) + chain_length(chain)) begin
          observed[chain][ticks[chain]] = scan_out[chain];
          if (ticks[chain] >= pattern_length(chain) - WINDOW && ticks[chain] < pattern_length(chain))
            check_positions(chain, ticks[chain]);
        end
      end

      #5;
      core_clk = 1'b1;
      reg_clk = step % 2 == 0;

      #25;
      core_clk = 1'b0;
      reg_clk = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (step % chain_divider(chain) == 0) begin
          ticks[chain]++;
          scan_in[chain] = ticks[chain] < pattern_length(chain) ? pattern_bit(ticks[chain]) : 1'b0;
        end
      end
    end

    report();
  end

  // scan_out against the pattern delayed by the chain length
  task automatic compare(input int chain, input int delay, output int errors, output int unknown, output int compared);
    errors = 0;
    unknown = 0;
    compared = 0;
    for (int tick = delay; tick < delay + pattern_length(chain) && tick < pattern_length(chain) + chain_length(chain); tick++) begin
      compared++;
      if (observed[chain][tick] !== pattern_bit(tick - delay))
        errors++;
      if ($isunknown(observed[chain][tick]))
        unknown++;
    end
  endtask

  task automatic report();
    int failed;
    int compared;
    int errors;
    int unknown;
    int misplaced_count;
    int arrival;
    int differing;
    int checked;
    string result;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      compare(chain, chain_length(chain), errors, unknown, compared);
      misplaced_count = $countones(misplaced[chain]);
      if (errors == 0 && misplaced_count == 0) begin
        result = "pass";
      end else if (errors == 0) begin
        result = $sformatf("fail, %0d flops out of place", misplaced_count);
      end else begin
        // find the shift count at which the pattern does arrive
        arrival = 0;
        for (int delay = 1; delay < TICKS_MAX - RUN && arrival == 0; delay++) begin
          compare(chain, delay, differing, unknown, checked);
          if (differing == 0 && checked > 2 * RUN)
            arrival = delay;
        end
        compare(chain, chain_length(chain), errors, unknown, compared);
        result = $sformatf("fail, %0d bits differ (%0d unknown)", errors, unknown);
        if (arrival != 0)
          result = $sformatf("%s, the pattern arrives after %0d shifts", result, arrival);
        else
          result = $sformatf("%s, the pattern arrives after no shift count", result);
        if (misplaced_count != 0)
          result = $sformatf("%s, %0d flops out of place", result, misplaced_count);
      end
      if (result != "pass")
        failed++;
      $display("scan_shift: chain %0d %s length %0d bits %0d %s",
               chain, chain_clock(chain), chain_length(chain), compared, result);
    end

    if (failed == 0)
      $display("scan_shift: pass");
    else
      $display("scan_shift: fail, %0d of %0d chains", failed, CHAIN_COUNT);
    $finish(0);
  endtask

endmodule
