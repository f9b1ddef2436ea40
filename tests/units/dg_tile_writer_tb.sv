// Unit bench of the tile writer: every written sample of three sweeps is checked against the blend and its limit.
module dg_tile_writer_tb;
  import dg_pkg::*;

  localparam int PAIRS = 128;
  localparam int LINES = 136;
  localparam int W = PAIRS;
  localparam int H = LINES / 2;
  localparam int TX = W / 32;
  localparam int TY = (H + 31) / 32;
  localparam logic [19:0] WORK_BASE0 = 20'h00200;
  localparam logic [19:0] WORK_BASE1 = 20'h00400;
  localparam logic [19:0] DEPTH_BASE = 20'h00600;
  localparam logic [19:0] PREV_BASE = 20'h00800;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.35 clk = ~clk;

  // DUT
  logic                         dispatch_valid = 1'b0;
  logic                         dispatch_ready = 1'b0;
  logic [1:0]                   dispatch_part = '0;
  logic [4:0]                   dispatch_tile_x = '0;
  logic [4:0]                   dispatch_tile_y = '0;
  logic [1:0]                   dispatch_sweep = '0;
  logic [7:0]                   alpha = 8'd77;
  logic                         scene_change = 1'b0;
  logic [9:0]                   depth_min = 10'd0;
  logic [9:0]                   depth_max = 10'd1023;
  logic                         ar_valid;
  logic                         ar_ready = 1'b0;
  logic [AXI_ADDR_W-1:0]        ar_addr;
  logic [7:0]                   ar_len;
  logic                         r_valid = 1'b0;
  logic                         r_ready;
  logic [AXI_DATA_W-1:0]        r_data = '0;
  logic                         r_last = 1'b0;
  logic                         aw_valid;
  logic                         aw_ready = 1'b0;
  logic [AXI_ADDR_W-1:0]        aw_addr;
  logic                         w_valid;
  logic                         w_ready = 1'b0;
  logic [AXI_DATA_W-1:0]        w_data;
  logic                         w_last;
  logic                         b_done = 1'b0;
  logic [PART_COUNT*TOUT_W-1:0] tout_data = '0;
  logic [PART_COUNT-1:0]        tout_valid = '0;
  logic [PART_COUNT-1:0]        tout_ready;
  logic [PART_COUNT-1:0]        drain_done;
  logic                         writes_idle;

  dg_tile_writer dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .dispatch_valid    (dispatch_valid),
    .dispatch_ready    (dispatch_ready),
    .dispatch_part     (dispatch_part),
    .dispatch_tile_x   (dispatch_tile_x),
    .dispatch_tile_y   (dispatch_tile_y),
    .dispatch_sweep    (dispatch_sweep),
    .tile_pairs        (11'(PAIRS)),
    .tile_lines        (11'(LINES)),
    .tile_alpha        (alpha),
    .tile_scene_change (scene_change),
    .tile_work_base0   (WORK_BASE0),
    .tile_work_base1   (WORK_BASE1),
    .tile_depth_base   (DEPTH_BASE),
    .tile_prev_base    (PREV_BASE),
    .tile_depth_min    (depth_min),
    .tile_depth_max    (depth_max),
    .ar_valid          (ar_valid),
    .ar_ready          (ar_ready),
    .ar_addr           (ar_addr),
    .ar_len            (ar_len),
    .r_valid           (r_valid),
    .r_ready           (r_ready),
    .r_data            (r_data),
    .r_last            (r_last),
    .aw_valid          (aw_valid),
    .aw_ready          (aw_ready),
    .aw_addr           (aw_addr),
    .w_valid           (w_valid),
    .w_ready           (w_ready),
    .w_data            (w_data),
    .w_last            (w_last),
    .b_done            (b_done),
    .tout_data         (tout_data),
    .tout_valid        (tout_valid),
    .tout_ready        (tout_ready),
    .drain_done        (drain_done),
    .writes_idle       (writes_idle)
  );

  int errors = 0;
  int cycle = 0;
  int fixed_latency = 0;                 // 0: random 20 to 64 cycles
  bit random_stalls = 1'b1;
  always @(posedge clk) cycle <= cycle + 1;

  // EXPECTED VALUES
  function automatic int core_depth(int sweep, int x, int y);
    int h;
    h = (x * 53 + y * 97 + sweep * 301) ^ (x * y * 3);
    return (h ^ (h >> 4)) & 1023;
  endfunction

  function automatic int previous_state(int x, int y);
    return ((x * 2731 + y * 977) ^ (x * y * 131)) & 65535;
  endfunction

  function automatic int blend_sample(int sweep, int x, int y);
    int depth, diff, product;
    depth = core_depth(sweep, x, y);
    if (sweep < 2) return depth;
    if (scene_change) return depth << 6;
    diff = (depth << 6) - previous_state(x, y);
    product = int'(alpha) * diff;
    return previous_state(x, y) + ((product + 128) >>> 8);
  endfunction

  // Raised to MIN first and lowered to MAX second, in sweep 2 alone
  function automatic int expected_sample(int sweep, int x, int y);
    int state;
    state = blend_sample(sweep, x, y);
    if (sweep < 2) return state;
    if (state < 64 * int'(depth_min)) state = 64 * int'(depth_min);
    if (state > 64 * int'(depth_max) + 63) state = 64 * int'(depth_max) + 63;
    return state;
  endfunction

  // READ MODEL
  typedef struct {
    logic [31:0] address;
    int          due;
  } burst_t;

  burst_t bursts[$];
  int     read_beat = 0;
  int     prev_reads = 0;

  always @(posedge clk) begin
    if (ar_valid && ar_ready) begin
      burst_t b;
      int offset;
      b.address = ar_addr;
      b.due = cycle + (fixed_latency != 0 ? fixed_latency : $urandom_range(20, 64));
      offset = int'(ar_addr - {PREV_BASE, 12'd0});
      if (ar_len != 8'd3 || ar_addr[31:12] < PREV_BASE || (offset >> 11) >= H || scene_change) begin
        $display("ERROR D[prev] read at %h, length %0d", ar_addr, ar_len);
        errors++;
      end
      bursts.push_back(b);
      prev_reads++;
    end
    ar_ready <= !random_stalls || $urandom_range(0, 9) < 7;

    r_valid <= 1'b0;
    if (bursts.size() > 0 && cycle >= bursts[0].due && (!random_stalls || $urandom_range(0, 9) < 8)) begin
      int offset, x, y;
      offset = int'(bursts[0].address - {PREV_BASE, 12'd0});
      y = offset >> 11;
      x = ((offset & 2047) >> 1) + 8 * read_beat;
      for (int i = 0; i < 8; i++) begin
        r_data[16*i +: 16] <= 16'(previous_state(x + i, y));
      end
      r_valid <= 1'b1;
      r_last <= read_beat == 3;
      if (read_beat == 3) begin
        void'(bursts.pop_front());
        read_beat = 0;
      end else begin
        read_beat++;
      end
    end
    if (!r_ready) begin
      $display("ERROR r_ready low");
      errors++;
    end
  end

  // WRITE MODEL
  // Each plane keeps a count of writes per sample, so a lost, doubled or stray row shows.
  byte unsigned written [3][H][W];
  logic [31:0]  write_address[$];
  int           write_beat = 0;
  int           responses_due[$];
  int           row_writes = 0;
  int           raised = 0;                // samples that the limit moved
  int           lowered = 0;

  always @(posedge clk) begin
    b_done <= 1'b0;
    if (aw_valid && aw_ready) begin
      write_address.push_back(aw_addr);
    end
    if (w_valid && w_ready) begin
      int plane, offset, x, y, want;
      logic [31:0] address;
      if (write_address.size() == 0) begin
        $display("ERROR write data before its address");
        errors++;
      end else begin
        address = write_address[0];
        plane = address[31:12] >= DEPTH_BASE ? 2 : address[31:12] >= WORK_BASE1 ? 1 : 0;
        offset = int'(address - {plane == 2 ? DEPTH_BASE : plane == 1 ? WORK_BASE1 : WORK_BASE0, 12'd0});
        y = offset >> 11;
        x = ((offset & 2047) >> 1) + 8 * write_beat;
        if (y >= H || x >= W || address[5:0] != 0) begin
          $display("ERROR write outside the plane at %h", address);
          errors++;
        end else begin
          for (int i = 0; i < 8; i++) begin
            want = expected_sample(plane, x + i, y);
            if (want > blend_sample(plane, x + i, y)) raised++;
            if (want < blend_sample(plane, x + i, y)) lowered++;
            if (int'(w_data[16*i +: 16]) != want) begin
              if (errors < 20) begin
                $display("ERROR plane %0d sample (%0d,%0d): %h, expected %h", plane, x + i, y,
                         w_data[16*i +: 16], want);
              end
              errors++;
            end
            written[plane][y][x + i]++;
          end
        end
        if (w_last != (write_beat == 3)) begin
          $display("ERROR w_last on beat %0d", write_beat);
          errors++;
        end
        if (write_beat == 3) begin
          void'(write_address.pop_front());
          responses_due.push_back(cycle + $urandom_range(4, 40));
          write_beat = 0;
          row_writes++;
        end else begin
          write_beat++;
        end
      end
    end
    if (responses_due.size() > 0 && cycle >= responses_due[0]) begin
      void'(responses_due.pop_front());
      b_done <= 1'b1;
    end
    aw_ready <= !random_stalls || $urandom_range(0, 9) < 6;
    w_ready <= !random_stalls || $urandom_range(0, 9) < 7;
  end

  // PARTITION SENDERS
  // Each sender launches a beat only while the ready it captured is high, as the partition does.
  int  link_tile_x [PART_COUNT];
  int  link_tile_y [PART_COUNT];
  int  link_sweep [PART_COUNT];
  int  link_start [PART_COUNT];
  int  link_beat [PART_COUNT];
  bit  link_busy [PART_COUNT];
  logic [PART_COUNT-1:0] ready_seen = '0;
  int  longest_drain = 0;
  int  drains = 0;
  bit  paced = 1'b0;                     // eight beats in nine cycles, as the partition drains

  always @(posedge clk) begin
    for (int p = 0; p < PART_COUNT; p++) begin
      ready_seen[p] <= tout_ready[p];
      tout_valid[p] <= 1'b0;
      if (link_busy[p] && cycle >= link_start[p] && link_beat[p] < CORE_BEATS && ready_seen[p]
          && (!random_stalls || $urandom_range(0, 9) < 8) && !(paced && cycle % 9 == 8)) begin
        int r, c;
        r = link_beat[p] / 8;
        c = 4 * (link_beat[p] % 8);
        for (int k = 0; k < 4; k++) begin
          tout_data[TOUT_W*p + 10*k +: 10] <= 10'(core_depth(link_sweep[p], 32 * link_tile_x[p] + c + k,
                                                              32 * link_tile_y[p] + r));
        end
        tout_valid[p] <= 1'b1;
        link_beat[p]++;
      end
      if (drain_done[p]) begin
        if (!link_busy[p] || link_beat[p] != CORE_BEATS) begin
          $display("ERROR drain_done[%0d] at beat %0d", p, link_beat[p]);
          errors++;
        end
        if (cycle - link_start[p] > longest_drain) longest_drain = cycle - link_start[p];
        drains++;
        link_busy[p] = 1'b0;
      end
    end
  end

  // DISPATCH
  // The writer sees the same handshake as the loader; the partition starts draining some time later.
  task automatic run_sweep(int sweep, int compute, int gap);
    int p;
    for (int ty = 0; ty < TY; ty++) begin
      for (int tx = 0; tx < TX; tx++) begin
        @(negedge clk);
        while (link_busy[0] && link_busy[1] && link_busy[2] && link_busy[3]) @(negedge clk);
        repeat (gap + $urandom_range(0, 3)) @(negedge clk);
        do p = $urandom_range(0, PART_COUNT - 1); while (link_busy[p]);
        link_tile_x[p] = tx;
        link_tile_y[p] = ty;
        link_sweep[p] = sweep;
        link_beat[p] = 0;
        link_start[p] = cycle + compute + (gap == 0 ? $urandom_range(0, compute) : 0);
        link_busy[p] = 1'b1;
        dispatch_valid = 1'b1;
        dispatch_ready = 1'b1;
        dispatch_part = 2'(p);
        dispatch_tile_x = 5'(tx);
        dispatch_tile_y = 5'(ty);
        dispatch_sweep = 2'(sweep);
        @(negedge clk);
        dispatch_valid = 1'b0;
        dispatch_ready = 1'b0;
      end
    end
    for (int q = 0; q < PART_COUNT; q++) begin
      while (link_busy[q]) @(negedge clk);
    end
    @(negedge clk);
    while (!writes_idle) @(negedge clk);
    if (responses_due.size() != 0 || write_address.size() != 0) begin
      $display("ERROR writes_idle with writes in flight");
      errors++;
    end
  endtask

  task automatic check_plane(int plane);
    for (int y = 0; y < H; y++) begin
      for (int x = 0; x < W; x++) begin
        if (written[plane][y][x] != 1) begin
          if (errors < 20) $display("ERROR plane %0d sample (%0d,%0d) written %0d times", plane, x, y,
                                    written[plane][y][x]);
          errors++;
        end
        written[plane][y][x] = 0;
      end
    end
  endtask

  // A limited sweep 2 must have moved samples both ways.
  task automatic check_limited(string what);
    if (raised == 0 || lowered == 0) begin
      $display("ERROR %s: the limit raised %0d and lowered %0d samples", what, raised, lowered);
      errors++;
    end
    raised = 0;
    lowered = 0;
  endtask

  initial begin
    for (int p = 0; p < PART_COUNT; p++) link_busy[p] = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Stalls everywhere, partitions draining together
    run_sweep(0, 40, 0);
    check_plane(0);
    run_sweep(1, 40, 0);
    check_plane(1);
    scene_change = 1'b1;
    run_sweep(2, 40, 0);
    check_plane(2);
    scene_change = 1'b0;
    run_sweep(2, 40, 0);
    check_plane(2);
    alpha = 8'd255;
    run_sweep(2, 300, 0);
    check_plane(2);
    if (raised != 0 || lowered != 0) begin
      $display("ERROR limits at their reset value moved %0d samples", raised + lowered);
      errors++;
    end

    // Depth limits, which sweeps 0 and 1 must ignore
    depth_min = 10'd300;
    depth_max = 10'd700;
    alpha = 8'd77;
    run_sweep(0, 40, 0);
    check_plane(0);
    run_sweep(1, 40, 0);
    check_plane(1);
    scene_change = 1'b1;
    run_sweep(2, 40, 0);
    check_plane(2);
    check_limited("scene change");
    scene_change = 1'b0;
    run_sweep(2, 40, 0);
    check_plane(2);
    check_limited("blend");
    depth_min = 10'd512;
    depth_max = 10'd512;
    run_sweep(2, 40, 0);
    check_plane(2);
    check_limited("MIN equal to MAX");
    depth_min = 10'd800;
    depth_max = 10'd200;
    run_sweep(2, 40, 0);
    check_plane(2);
    check_limited("MIN above MAX");
    depth_min = 10'd0;
    depth_max = 10'd1023;

    // Drain time against a fixed 64-cycle latency, with the loads spread as the loader spreads them
    random_stalls = 1'b0;
    paced = 1'b1;
    fixed_latency = 64;
    alpha = 8'd1;
    for (int sweep = 0; sweep < 3; sweep++) begin
      longest_drain = 0;
      run_sweep(sweep, 3000, 550);
      check_plane(sweep);
      $display("FIGURE drain_cycles_sweep%0d %0d", sweep, longest_drain);
      if (longest_drain > 500) begin
        $display("ERROR drain of %0d cycles in sweep %0d", longest_drain, sweep);
        errors++;
      end
    end

    $display("drains %0d, rows written %0d, D[prev] reads %0d", drains, row_writes, prev_reads);
    if (drains != 14 * TX * TY) errors++;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
