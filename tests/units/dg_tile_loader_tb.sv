// Unit bench of the tile loader: every tile-in beat is checked, on a small frame and at the edges of a full-size one.
module dg_tile_loader_tb;
  import dg_pkg::*;

  int W = 128;                                // downscaled frame, set per phase
  int H = 68;
  localparam logic [19:0] LUMA_BASE = 20'h00100;
  localparam logic [19:0] WORK_BASE0 = 20'h00200;
  localparam logic [19:0] WORK_BASE1 = 20'h00400;
  localparam int TEMPLATE_LATENCY = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #4.35 clk = ~clk;

  // DUT
  logic                        dispatch_valid = 1'b0;
  logic                        dispatch_ready;
  logic [1:0]                  dispatch_part = '0;
  logic [4:0]                  dispatch_tile_x = '0;
  logic [4:0]                  dispatch_tile_y = '0;
  logic [1:0]                  dispatch_sweep = '0;
  logic [63:0]                 lut = 64'h0123_4567_89AB_CDEF;
  logic [3:0]                  lambda = 4'd9;
  logic [7:0]                  gain_luma;
  logic [7:0]                  gain_contrast;
  logic                        template_request;
  logic [7:0]                  template_point;
  logic                        template_grant = 1'b0;
  logic                        template_valid = 1'b0;
  logic [63:0]                 template_read_data = '0;
  logic                        ar_valid;
  logic                        ar_ready = 1'b0;
  logic [AXI_ADDR_W-1:0]       ar_addr;
  logic [7:0]                  ar_len;
  logic                        r_valid = 1'b0;
  logic                        r_ready;
  logic [AXI_DATA_W-1:0]       r_data = '0;
  logic                        r_last = 1'b0;
  logic [PART_COUNT*TIN_W-1:0] tin_data;
  logic [PART_COUNT-1:0]       tin_valid;
  logic [PART_COUNT-1:0]       tin_ready = '0;
  logic [PART_COUNT-1:0]       load_started;

  dg_tile_loader dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .dispatch_valid     (dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .dispatch_part      (dispatch_part),
    .dispatch_tile_x    (dispatch_tile_x),
    .dispatch_tile_y    (dispatch_tile_y),
    .dispatch_sweep     (dispatch_sweep),
    .tile_pairs         (11'(W)),
    .tile_lines         (11'(2 * H)),
    .tile_lut           (lut),
    .tile_lambda        (lambda),
    .tile_gain_luma     (gain_luma),
    .tile_gain_contrast (gain_contrast),
    .tile_luma_base     (LUMA_BASE),
    .tile_work_base0    (WORK_BASE0),
    .tile_work_base1    (WORK_BASE1),
    .template_request   (template_request),
    .template_point     (template_point),
    .template_grant     (template_grant),
    .template_valid     (template_valid),
    .template_read_data (template_read_data),
    .ar_valid           (ar_valid),
    .ar_ready           (ar_ready),
    .ar_addr            (ar_addr),
    .ar_len             (ar_len),
    .r_valid            (r_valid),
    .r_ready            (r_ready),
    .r_data             (r_data),
    .r_last             (r_last),
    .tin_data           (tin_data),
    .tin_valid          (tin_valid),
    .tin_ready          (tin_ready),
    .load_started       (load_started)
  );

  int errors = 0;
  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // FRAME CONTENT
  logic [15:0] prior_field [256];

  function automatic int luma(int x, int y);
    int h;
    h = (x * 37 + y * 91) ^ (x * y * 5) ^ ((x >> 3) * 611);
    return (h ^ (h >> 5)) & 255;
  endfunction

  function automatic int work(int plane, int x, int y);
    return ((x * 131 + y * 29 + plane * 517) ^ (x * y)) & 1023;
  endfunction

  function automatic int clampi(int v, int lo, int hi);
    return v < lo ? lo : (v > hi ? hi : v);
  endfunction

  function automatic int lum(int x, int y);
    return luma(clampi(x, 0, W - 1), clampi(y, 0, H - 1));
  endfunction

  function automatic int prior(int x, int y);
    longint top, bottom, i, fx, j, fy;
    i = x >> 6;
    fx = x & 63;
    j = y / 36;
    fy = ((y % 36) * 455) >> 8;
    top = longint'(prior_field[j * 16 + i]) * (64 - fx) + longint'(prior_field[j * 16 + i + 1]) * fx;
    bottom = longint'(prior_field[(j + 1) * 16 + i]) * (64 - fx) + longint'(prior_field[(j + 1) * 16 + i + 1]) * fx;
    return int'((top * (64 - fy) + bottom * fy + (1 << 17)) >>> 18);
  endfunction

  function automatic int initial_depth(int x, int y);
    int gx, gy, m, d, gl, gc;
    gx = (lum(x + 1, y - 1) + 2 * lum(x + 1, y) + lum(x + 1, y + 1))
         - (lum(x - 1, y - 1) + 2 * lum(x - 1, y) + lum(x - 1, y + 1));
    gy = (lum(x - 1, y + 1) + 2 * lum(x, y + 1) + lum(x + 1, y + 1))
         - (lum(x - 1, y - 1) + 2 * lum(x, y - 1) + lum(x + 1, y - 1));
    m = (gx < 0 ? -gx : gx) + (gy < 0 ? -gy : gy);
    if (m > 255) m = 255;
    gl = int'($signed(gain_luma));
    gc = int'($signed(gain_contrast));
    d = prior(x, y) + ((gl * (luma(x, y) - 128)) >>> 6) + ((gc * m) >>> 6);
    return clampi(d, 0, 1023);
  endfunction

  function automatic logic [63:0] expected_word(int sweep, int tx, int ty, int beat);
    logic [63:0] word;
    int r, w, x, y, d;
    if (beat == 0) return lut;
    if (beat == 1) begin
      word = '0;
      word[3:0] = lambda;
      word[13:8] = 6'(tx == 0 ? 6 : 0);
      word[21:16] = 6'(clampi(W - 1 - (32 * tx - 6), 0, 43));
      word[29:24] = 6'(ty == 0 ? 6 : 0);
      word[37:32] = 6'(clampi(H - 1 - (32 * ty - 6), 0, 43));
      word[41:40] = 2'(sweep);
      word[52:48] = 5'(tx);
      word[60:56] = 5'(ty);
      return word;
    end
    r = (beat - 2) / 11;
    w = (beat - 2) % 11;
    for (int k = 0; k < 4; k++) begin
      x = clampi(32 * tx - 6 + 4 * w + k, 0, W - 1);
      y = clampi(32 * ty - 6 + r, 0, H - 1);
      d = sweep == 0 ? initial_depth(x, y) : work(sweep - 1, x, y);
      word[16*k +: 16] = {6'(luma(x, y) >> 2), 10'(d)};
    end
    return word;
  endfunction

  // MEMORY MODEL
  // Bytes outside the programmed planes, and rows at or below H, are reported.
  function automatic logic [7:0] memory_byte(logic [31:0] address);
    int offset, x, y, plane;
    logic [15:0] sample;
    if (address[31:12] >= LUMA_BASE && address[31:12] < WORK_BASE0) begin
      offset = int'(address - {LUMA_BASE, 12'd0});
      y = offset >> 10;
      x = offset & 1023;
      if (y >= H) begin
        $display("ERROR luma read at row %0d", y);
        errors++;
      end
      return x < W ? 8'(luma(x, y)) : 8'hA5;
    end
    plane = address[31:12] >= WORK_BASE1 ? 1 : 0;
    offset = int'(address - {plane == 1 ? WORK_BASE1 : WORK_BASE0, 12'd0});
    y = offset >> 11;
    x = (offset & 2047) >> 1;
    if (y >= H) begin
      $display("ERROR depth read at row %0d", y);
      errors++;
    end
    sample = x < W ? {6'b101101, 10'(work(plane, x, y))} : 16'hFFFF;
    return offset[0] ? sample[15:8] : sample[7:0];
  endfunction

  typedef struct {
    logic [31:0] address;
    int          beats;
    int          due;
  } burst_t;

  burst_t bursts[$];
  int     latency_least = 20;
  int     latency_most = 64;
  int     beat_gaps = 1;                      // the memory leaves one cycle in ten empty
  int     reads_outstanding = 0;
  int     reads_peak = 0;
  int     read_beat = 0;

  always @(posedge clk) begin
    if (ar_valid && ar_ready) begin
      burst_t b;
      b.address = ar_addr;
      b.beats = int'(ar_len) + 1;
      b.due = cycle + $urandom_range(latency_least, latency_most);
      if (ar_addr[3:0] != 0 || (ar_addr[11:0] + 16 * b.beats) > 4096) begin
        $display("ERROR burst at %h crosses 4 KB or is unaligned", ar_addr);
        errors++;
      end
      bursts.push_back(b);
    end
    ar_ready <= ($urandom_range(0, 9) < 8);

    if (r_valid && r_ready) begin
      read_beat++;
      if (r_last) begin
        void'(bursts.pop_front());
        read_beat = 0;
      end
      r_valid <= 1'b0;
    end
    if ((!r_valid || r_ready) && bursts.size() > 0 && cycle >= bursts[0].due
        && !(r_valid && r_ready && r_last && bursts.size() == 0)) begin
      if (beat_gaps == 0 || $urandom_range(0, 9) < 9) begin
        for (int i = 0; i < 16; i++) begin
          r_data[8*i +: 8] <= memory_byte(bursts[0].address + 32'(16 * read_beat + i));
        end
        r_last <= read_beat == bursts[0].beats - 1;
        r_valid <= 1'b1;
      end
    end
    reads_outstanding = bursts.size();
    if (reads_outstanding > reads_peak) reads_peak = reads_outstanding;
  end

  // TEMPLATE STORE MODEL
  int template_wait[$];
  logic [7:0] template_pending[$];

  always @(posedge clk) begin
    template_grant <= 1'b0;
    template_valid <= 1'b0;
    template_read_data <= {$urandom, $urandom};
    if (template_request && !template_grant && $urandom_range(0, 3) != 0) begin
      template_grant <= 1'b1;
      template_pending.push_back(template_point);
      template_wait.push_back(cycle + TEMPLATE_LATENCY);
    end
    if (template_wait.size() > 0 && cycle >= template_wait[0]) begin
      void'(template_wait.pop_front());
      template_valid <= 1'b1;
      template_read_data <= {prior_field[template_pending.pop_front()], 48'hDEAD_BEEF_0123};
    end
  end

  // PARTITION RECEIVERS
  // Each receiver captures the link in flip-flops, keeps four entries of skid room and takes
  // beats at random, so ready falls and rises throughout.
  int           tile_of_link_x [PART_COUNT];
  int           tile_of_link_y [PART_COUNT];
  int           sweep_of_link [PART_COUNT];
  int           beats_of_link [PART_COUNT];
  int           first_cycle [PART_COUNT];
  logic [63:0]  held [PART_COUNT][$];
  logic [PART_COUNT-1:0] pin_valid = '0;
  logic [63:0]  pin_data [PART_COUNT];
  bit           link_busy [PART_COUNT];
  int           tiles_done = 0;
  int           longest_load = 0;
  longint       load_total = 0;
  int           loads = 0;
  bit           stall_links = 1'b1;

  always @(posedge clk) begin
    for (int p = 0; p < PART_COUNT; p++) begin
      pin_valid[p] <= tin_valid[p];
      pin_data[p] <= tin_data[64*p +: 64];
      if (pin_valid[p]) begin
        held[p].push_back(pin_data[p]);
      end
      if (held[p].size() > 4) begin
        $display("ERROR link %0d holds %0d beats", p, held[p].size());
        errors++;
      end
      if (held[p].size() > 0 && (!stall_links || $urandom_range(0, 9) < 8)) begin
        logic [63:0] got, want;
        got = held[p].pop_front();
        if (!link_busy[p]) begin
          $display("ERROR beat on idle link %0d", p);
          errors++;
        end
        want = expected_word(sweep_of_link[p], tile_of_link_x[p], tile_of_link_y[p], beats_of_link[p]);
        if (got !== want) begin
          if (errors < 20) begin
            $display("ERROR sweep %0d tile (%0d,%0d) beat %0d: %h, expected %h", sweep_of_link[p],
                     tile_of_link_x[p], tile_of_link_y[p], beats_of_link[p], got, want);
          end
          errors++;
        end
        beats_of_link[p]++;
        if (beats_of_link[p] == TILE_WORDS + 2) begin
          link_busy[p] = 1'b0;
          tiles_done++;
          if (cycle - first_cycle[p] > longest_load) longest_load = cycle - first_cycle[p];
          load_total += cycle - first_cycle[p];
          loads++;
        end
      end
      tin_ready[p] <= held[p].size() == 0;
      if (load_started[p] && rst_n) begin
        if (!tin_valid[p] || beats_of_link[p] != 0) begin
          $display("ERROR load_started[%0d] away from the first beat", p);
          errors++;
        end
        first_cycle[p] = cycle;
      end
    end
  end

  // SWEEP 2 SPACING
  // Tile starts are taken at the dispatch handshake, since the first beat of a load follows
  // it by a read latency that varies from tile to tile.
  localparam int SPACING = 950;

  int last_start = 0;
  int last_sweep = -1;
  int spaced_starts = 0;
  int closest_start = 0;

  always @(posedge clk) begin
    if (rst_n && dispatch_valid && dispatch_ready) begin
      if (dispatch_sweep == 2'd2 && last_sweep == 2) begin
        if (cycle - last_start < SPACING) begin
          $display("ERROR sweep 2 tile (%0d,%0d) started %0d cycles after the one before, expected %0d or more",
                   dispatch_tile_x, dispatch_tile_y, cycle - last_start, SPACING);
          errors++;
        end
        if (spaced_starts == 0 || cycle - last_start < closest_start) closest_start = cycle - last_start;
        spaced_starts++;
      end
      last_start = cycle;
      last_sweep = int'(dispatch_sweep);
    end
  end

  // DISPATCH
  task automatic send_tile(int sweep, int tx, int ty, inout int p);
    @(negedge clk);
    while (link_busy[p]) @(negedge clk);
    tile_of_link_x[p] = tx;
    tile_of_link_y[p] = ty;
    sweep_of_link[p] = sweep;
    beats_of_link[p] = 0;
    link_busy[p] = 1'b1;
    while (!dispatch_ready) @(negedge clk);
    dispatch_valid = 1'b1;
    dispatch_part = 2'(p);
    dispatch_tile_x = 5'(tx);
    dispatch_tile_y = 5'(ty);
    dispatch_sweep = 2'(sweep);
    @(negedge clk);
    dispatch_valid = 1'b0;
    p = (p + 1) % PART_COUNT;
  endtask

  task automatic drain_links();
    for (int q = 0; q < PART_COUNT; q++) begin
      while (link_busy[q]) @(posedge clk);
    end
  endtask

  task automatic run_sweep(int sweep, bit stall);
    int p;
    stall_links = stall;
    p = 0;
    for (int ty = 0; ty < (H + 31) / 32; ty++) begin
      for (int tx = 0; tx < W / 32; tx++) begin
        send_tile(sweep, tx, ty, p);
      end
    end
    drain_links();
  endtask

  // Tiles of a full-size frame: both edges, the grid column that is clamped at 15, and
  // tile row 8, whose rows reach into three grid rows.
  task automatic run_corners(int sweep);
    int p;
    stall_links = 1'b1;
    p = 0;
    foreach (corner_x[i]) begin
      send_tile(sweep, corner_x[i], corner_y[i], p);
    end
    drain_links();
  endtask

  int corner_x [8] = '{0, 1, 14, 28, 29, 29, 0, 15};
  int corner_y [8] = '{0, 8, 8, 8, 8, 16, 16, 3};
  int tiles_expected = 0;

  initial begin
    // Give the asynchronous reset an edge, so that registers that power up at random clear
    #1 rst_n = 1'b0;
    for (int i = 0; i < 256; i++) prior_field[i] = 16'($urandom);
    prior_field[17] = 16'hFFFF;
    prior_field[18] = 16'hFFFF;
    gain_luma = 8'sd37;
    gain_contrast = -8'sd50;
    for (int p = 0; p < PART_COUNT; p++) link_busy[p] = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Small frame, all tiles
    run_sweep(0, 1'b1);
    run_sweep(1, 1'b1);
    run_sweep(2, 1'b1);
    longest_load = 0;
    gain_luma = -8'sd128;
    gain_contrast = 8'sd127;
    run_sweep(0, 1'b0);
    run_sweep(2, 1'b0);
    tiles_expected += 5 * (W / 32) * ((H + 31) / 32);
    $display("tiles %0d, longest load %0d cycles with free links, reads outstanding at most %0d",
             tiles_done, longest_load, reads_peak);

    // Full-size frame, selected tiles
    W = MAX_WIDTH;
    H = MAX_HEIGHT;
    gain_luma = 8'sd100;
    gain_contrast = -8'sd7;
    run_corners(0);
    run_corners(1);
    run_corners(2);
    tiles_expected += 3 * $size(corner_x);

    // Load time at a fixed read latency of 64 cycles, free links and no gaps in the data
    latency_least = 64;
    beat_gaps = 0;
    for (int sweep = 0; sweep < 3; sweep += 2) begin
      longest_load = 0;
      load_total = 0;
      loads = 0;
      run_sweep(sweep, 1'b0);
      tiles_expected += (W / 32) * ((H + 31) / 32);
      $display("sweep %0d at 64 cycles of read latency: load %0d cycles on average, %0d at most",
               sweep, int'(load_total / loads), longest_load);
    end

    if (tiles_done != tiles_expected) begin
      $display("ERROR %0d tiles done, %0d expected", tiles_done, tiles_expected);
      errors++;
    end
    if (reads_peak > MAX_READS) errors++;
    $display("sweep 2 starts after another: %0d, closest %0d cycles apart", spaced_starts, closest_start);
    if (spaced_starts == 0) begin
      $display("ERROR no sweep 2 start followed another");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
