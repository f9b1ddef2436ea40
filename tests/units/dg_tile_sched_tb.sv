// Unit bench of the tile scheduler: tile order, partition choice, sweep barrier and residency count.
module dg_tile_sched_tb;
  import dg_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.35 clk = ~clk;

  logic                  tile_start = 1'b0;
  logic [10:0]           tile_pairs = '0;
  logic [10:0]           tile_lines = '0;
  logic                  tile_busy;
  logic                  tile_done;
  logic [15:0]           tile_cycles;
  logic                  dispatch_valid;
  logic                  dispatch_ready = 1'b0;
  logic [1:0]            dispatch_part;
  logic [4:0]            dispatch_tile_x;
  logic [4:0]            dispatch_tile_y;
  logic [1:0]            dispatch_sweep;
  logic [PART_COUNT-1:0] load_started = '0;
  logic [PART_COUNT-1:0] drain_done = '0;
  logic                  writes_idle = 1'b1;

  dg_tile_sched dut (.*);

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // PARTITION AND WRITER MODEL
  // A dispatched partition starts loading a few cycles later and drains after a random residency.
  // The writer stays busy for a while after every drain.
  int  columns;
  int  rows;
  bit  busy [PART_COUNT];
  int  load_at [PART_COUNT];
  int  drain_at [PART_COUNT];
  int  idle_since [PART_COUNT];
  int  loaded_at [PART_COUNT];
  int  writes_until = 0;
  int  expected_x = 0;
  int  expected_y = 0;
  int  expected_sweep = 0;
  int  longest = 0;
  int  dispatches = 0;
  bit  idle_seen = 1'b0;                 // writes_idle seen with every partition idle
  int  short_residency = 40;
  int  long_residency = 300;

  always @(posedge clk) begin
    load_started <= '0;
    drain_done <= '0;
    dispatch_ready <= $urandom_range(0, 3) != 0;
    writes_idle <= cycle >= writes_until;

    if (dispatch_valid && dispatch_ready) begin
      int p;
      p = int'(dispatch_part);
      if (busy[p]) begin
        $display("ERROR tile given to busy partition %0d", p);
        errors++;
      end
      for (int q = 0; q < p; q++) begin
        if (!busy[q] && cycle - idle_since[q] > 8) begin
          $display("ERROR partition %0d chosen while %0d idle", p, q);
          errors++;
        end
      end
      if (int'(dispatch_tile_x) != expected_x || int'(dispatch_tile_y) != expected_y
          || int'(dispatch_sweep) != expected_sweep) begin
        $display("ERROR tile (%0d,%0d) sweep %0d, expected (%0d,%0d) sweep %0d", dispatch_tile_x,
                 dispatch_tile_y, dispatch_sweep, expected_x, expected_y, expected_sweep);
        errors++;
      end
      if (expected_x == 0 && expected_y == 0 && expected_sweep > 0 && !idle_seen) begin
        $display("ERROR sweep %0d started before the barrier", expected_sweep);
        errors++;
      end
      busy[p] = 1'b1;
      load_at[p] = cycle + $urandom_range(3, 12);
      drain_at[p] = load_at[p] + $urandom_range(short_residency, long_residency);
      dispatches++;
      expected_x++;
      if (expected_x == columns) begin
        expected_x = 0;
        expected_y++;
        if (expected_y == rows) begin
          expected_y = 0;
          expected_sweep++;
          idle_seen = 1'b0;
        end
      end
    end

    for (int p = 0; p < PART_COUNT; p++) begin
      if (busy[p] && cycle == load_at[p]) begin
        load_started[p] <= 1'b1;
        loaded_at[p] = cycle;
      end
      if (busy[p] && cycle == drain_at[p]) begin
        drain_done[p] <= 1'b1;
        busy[p] = 1'b0;
        idle_since[p] = cycle;
        if (cycle - loaded_at[p] > longest) longest = cycle - loaded_at[p];
        writes_until = cycle + $urandom_range(1, 30);
      end
    end

    if (writes_idle && !busy[0] && !busy[1] && !busy[2] && !busy[3] && drain_done == '0) begin
      idle_seen = 1'b1;
    end
  end

  task automatic run_frame(int pairs, int lines);
    int started;
    @(negedge clk);
    tile_pairs = 11'(pairs);
    tile_lines = 11'(lines);
    columns = pairs / 32;
    rows = (lines / 2 + 31) / 32;
    expected_x = 0;
    expected_y = 0;
    expected_sweep = 0;
    dispatches = 0;
    tile_start = 1'b1;
    started = cycle;
    @(negedge clk);
    tile_start = 1'b0;
    while (!tile_done) begin
      @(negedge clk);
      if (!tile_busy && !tile_done) begin
        $display("ERROR tile_busy fell before tile_done");
        errors++;
        break;
      end
    end
    if (dispatches != 3 * columns * rows || expected_sweep != 3 || !idle_seen) begin
      $display("ERROR frame %0d x %0d ended after %0d dispatches", pairs, lines, dispatches);
      errors++;
    end
    @(negedge clk);
    if (tile_busy) begin
      $display("ERROR tile_busy after tile_done");
      errors++;
    end
    if (int'(tile_cycles) != (longest > 65535 ? 65535 : longest)) begin
      $display("ERROR tile_cycles %0d, longest residency %0d", tile_cycles, longest);
      errors++;
    end
    $display("frame %0d x %0d: %0d tiles in %0d cycles, tile_cycles %0d", pairs, lines, dispatches,
             cycle - started, tile_cycles);
  endtask

  initial begin
    for (int p = 0; p < PART_COUNT; p++) begin
      busy[p] = 1'b0;
      idle_since[p] = 0;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (tile_busy || tile_cycles != 0 || dispatch_valid) errors++;

    run_frame(128, 136);
    run_frame(64, 8);
    short_residency = 2;
    long_residency = 20;
    run_frame(960, 1080);
    short_residency = 70000;
    long_residency = 70000;
    run_frame(64, 8);
    if (tile_cycles != 16'hFFFF) begin
      $display("ERROR tile_cycles does not saturate");
      errors++;
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
