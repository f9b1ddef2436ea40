`timescale 1ns/1ps
package dg_tb_pkg;

  // RANDOM NUMBERS
  // A xorshift generator per bench unit keeps the stimulus identical in every simulator.
  function automatic int unsigned random_seed(input int seed, input int stream);
    int unsigned state;
    state = int'(seed) * 32'd2654435761 + int'(stream) * 32'd40503 + 32'd12345;
    if (state == 0)
      state = 32'd1;
    return state;
  endfunction

  function automatic int unsigned random_next(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    int unsigned value;
    value = random_next(state);
    if (high <= low)
      return low;
    return low + int'(value % int'(high - low + 1));
  endfunction

  function automatic bit random_chance(inout int unsigned state, input int percent);
    return random_range(state, 0, 99) < percent;
  endfunction

  // LINK MONITORS
  // Shared by the monitors of all partitions for the tile phase in progress. Keys are
  // (sweep << 20) | (row << 10) | column in frame samples.
  int              link_sweep = -1;            // sweep of the last tile-in header
  logic [63:0]     link_lut;                   // range LUT and LAMBDA of the tile phase
  int              link_lambda;
  logic [15:0]     link_samples [int];         // tile-in samples, {guide, depth}
  logic [9:0]      link_results [int];         // tile-out depths

  // FAILURE
  // The caller is held after $finish, so that nothing it would print next follows the failure.
  task automatic fail(input string message);
    $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
    $finish;
    #1;
  endtask

endpackage
