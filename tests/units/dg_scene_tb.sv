module dg_scene_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_accepted = 1'b0;
  logic        frame_complete = 1'b0;
  logic        frame_error = 1'b0;
  logic        sof_overrun = 1'b0;
  logic        luma_overflow = 1'b0;
  logic        luma_writes_pending = 1'b0;
  logic        tile_busy = 1'b0;
  logic        template_lock = 1'b0;
  logic [19:0] frame_scene_threshold = 20'h8000;

  logic        color_clear;
  logic        color_clear_busy;
  logic        color_read;
  logic [7:0]  color_bin;
  logic [31:0] color_count;
  logic        color_count_valid;
  logic        edge_clear;
  logic        edge_clear_busy;
  logic        edge_read;
  logic [7:0]  edge_bin;
  logic [31:0] edge_count;
  logic        edge_count_valid;

  logic        builder_request;
  logic        builder_write;
  logic [7:0]  builder_point;
  logic [15:0] builder_prior;
  logic        builder_grant;
  logic        builder_valid;
  logic        host_request = 1'b0;
  logic        host_write = 1'b0;
  logic [7:0]  host_point = '0;
  logic [47:0] host_data = '0;
  logic        host_grant;
  logic        host_valid;
  logic        loader_grant;
  logic        loader_valid;
  logic [63:0] template_read_data;

  logic        front_ready;
  logic        tile_start;
  logic        tile_scene_change;
  logic        scene_update;
  logic        scene_change;
  logic [26:0] scene_weights;
  logic        drop_geometry;
  logic        drop_overrun;
  logic        drop_luma;

  dg_scene dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .frame_accepted        (frame_accepted),
    .frame_complete        (frame_complete),
    .frame_error           (frame_error),
    .sof_overrun           (sof_overrun),
    .luma_overflow         (luma_overflow),
    .luma_writes_pending   (luma_writes_pending),
    .tile_busy             (tile_busy),
    .template_lock         (template_lock),
    .frame_scene_threshold (frame_scene_threshold),
    .color_clear           (color_clear),
    .color_clear_busy      (color_clear_busy),
    .color_read            (color_read),
    .color_bin             (color_bin),
    .color_count           (color_count),
    .color_count_valid     (color_count_valid),
    .edge_clear            (edge_clear),
    .edge_clear_busy       (edge_clear_busy),
    .edge_read             (edge_read),
    .edge_bin              (edge_bin),
    .edge_count            (edge_count),
    .edge_count_valid      (edge_count_valid),
    .template_request      (builder_request),
    .template_write        (builder_write),
    .template_point        (builder_point),
    .template_prior        (builder_prior),
    .template_grant        (builder_grant),
    .template_valid        (builder_valid),
    .template_read_data    (template_read_data),
    .front_ready           (front_ready),
    .tile_start            (tile_start),
    .tile_scene_change     (tile_scene_change),
    .scene_update          (scene_update),
    .scene_change          (scene_change),
    .scene_weights         (scene_weights),
    .drop_geometry         (drop_geometry),
    .drop_overrun          (drop_overrun),
    .drop_luma             (drop_luma),
    .scan_en               (1'b0)
  );

  dg_template_store store (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .loader_request  (1'b0),
    .loader_point    (8'd0),
    .loader_grant    (loader_grant),
    .loader_valid    (loader_valid),
    .builder_request (builder_request),
    .builder_write   (builder_write),
    .builder_point   (builder_point),
    .builder_prior   (builder_prior),
    .builder_grant   (builder_grant),
    .builder_valid   (builder_valid),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_point      (host_point),
    .host_data       (host_data),
    .host_grant      (host_grant),
    .host_valid      (host_valid),
    .read_data       (template_read_data),
    .scan_en         (1'b0)
  );

  always #5 clk = ~clk;

  int errors = 0;

  // HISTOGRAM MODELS
  // Same read latency and clear length as the histogram units.
  int   color_bins [256];
  int   edge_bins [256];
  int   color_clear_left = 0;
  int   edge_clear_left = 0;
  bit   color_never_cleared = 1;
  bit   edge_never_cleared = 1;
  logic [2:0]  color_stage = '0;
  logic [2:0]  edge_stage = '0;
  logic [31:0] color_value [3];
  logic [31:0] edge_value [3];
  int   last_read = -10;
  int   cycle = 0;
  bit   frame_open = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    color_stage <= {color_stage[1:0], color_read};
    edge_stage <= {edge_stage[1:0], edge_read};
    color_value[1] <= color_value[0];
    color_value[2] <= color_value[1];
    edge_value[1] <= edge_value[0];
    edge_value[2] <= edge_value[1];

    if (color_read) begin
      if (color_clear_busy || frame_open || cycle - last_read < 2) begin
        $display("ERROR cycle %0d: colour read while busy, in a frame or too soon", cycle);
        errors++;
      end
      color_value[0] <= color_bins[color_bin];
      color_bins[color_bin] = 0;
      last_read = cycle;
    end
    if (edge_read) begin
      edge_value[0] <= edge_bins[edge_bin];
      edge_bins[edge_bin] = 0;
    end

    if (color_clear && rst_n) begin
      color_clear_left <= 256;
      color_never_cleared <= 0;
      foreach (color_bins[which]) color_bins[which] = 0;
    end else if (color_clear_left > 0) begin
      color_clear_left <= color_clear_left - 1;
    end
    if (edge_clear && rst_n) begin
      edge_clear_left <= 256;
      edge_never_cleared <= 0;
      foreach (edge_bins[which]) edge_bins[which] = 0;
    end else if (edge_clear_left > 0) begin
      edge_clear_left <= edge_clear_left - 1;
    end
  end

  assign color_clear_busy = color_never_cleared || color_clear_left > 0;
  assign edge_clear_busy = edge_never_cleared || edge_clear_left > 0;
  assign color_count_valid = color_stage[2];
  assign edge_count_valid = edge_stage[2];
  assign color_count = color_count_valid ? color_value[2] : 32'hDEAD_BEEF;
  assign edge_count = edge_count_valid ? edge_value[2] : 32'hDEAD_BEEF;

  // EVENT COUNTERS
  int collisions = 0;
  int tile_starts = 0;
  int updates = 0;
  int geometry_drops = 0;
  int overrun_drops = 0;
  int luma_drops = 0;
  int clears = 0;

  always @(posedge clk) begin
    tile_starts += tile_start;
    collisions += dut.overrun_pending & dut.drop_now;
    updates += scene_update;
    geometry_drops += drop_geometry;
    overrun_drops += drop_overrun;
    luma_drops += drop_luma;
    clears += rst_n & color_clear;
    if (color_clear != edge_clear) begin
      $display("ERROR: histogram clears apart");
      errors++;
    end
    if (tile_start != scene_update) begin
      $display("ERROR: tile_start and scene_update apart");
      errors++;
    end
    if (int'(drop_geometry) + int'(drop_overrun) + int'(drop_luma) > 1) begin
      $display("ERROR: two drop pulses in one cycle");
      errors++;
    end
    if (front_ready && (color_clear_busy || edge_clear_busy)) begin
      $display("ERROR: front_ready during a clear");
      errors++;
    end
  end

  // LUMA WRITES PENDING
  // A test raises luma_writes_pending before its frame and lowers it pending_hold cycles after
  // frame_complete. No tile_start may come in a cycle with pending high or just after one.
  int     pending_hold = -1;
  int     pending_fall = -1;
  int     pending_errors = 0;
  logic   pending_before = 1'b0;
  int     complete_cycle = 0;
  int     start_cycle = 0;
  int     store_cycle = 0;              // last prior write of point 255
  int     weights_cycle = 0;            // weights output first equal to the expected value
  logic [26:0] weights_expected = '0;

  always @(posedge clk) begin
    if (frame_complete) begin
      complete_cycle = cycle;
      weights_cycle = -1;
      if (pending_hold >= 0) pending_fall = cycle + pending_hold;
    end
    if (cycle == pending_fall) luma_writes_pending <= 1'b0;
    if (tile_start) begin
      start_cycle = cycle;
      if (pending_before || luma_writes_pending) begin
        $display("ERROR cycle %0d: tile_start with luma writes pending", cycle);
        pending_errors++;
      end
    end
    pending_before = luma_writes_pending;
    if (builder_write && builder_grant && builder_point == 8'd255) store_cycle = cycle;
    if (weights_cycle < 0 && scene_weights == weights_expected) weights_cycle = cycle;
  end

  // RESET
  // The pulses to the register block stay low while rst_n is low and until the first edge after
  // it rises, so that the register block counts no drop or result across a core reset.
  logic released = 1'b0;
  int   reset_checks = 0;

  always @(posedge clk or negedge rst_n) begin
    released <= rst_n;
  end

  always @(negedge clk) begin
    if (!rst_n || !released) begin
      reset_checks++;
      if (drop_geometry || drop_overrun || drop_luma || scene_update || tile_start) begin
        $display("ERROR cycle %0d: drop_geometry %b, drop_overrun %b, drop_luma %b, scene_update %b, tile_start %b in reset",
                 cycle, drop_geometry, drop_overrun, drop_luma, scene_update, tile_start);
        errors++;
      end
    end
  end

  // HOST ACCESS TO THE TEMPLATES
  logic [47:0] templates [256];
  logic [15:0] priors [256];

  task automatic host_access(input logic write, input logic [7:0] point, input logic [47:0] data, output logic [63:0] value);
    host_request <= 1'b1;
    host_write <= write;
    host_point <= point;
    host_data <= data;
    @(negedge clk);
    while (!host_grant) @(negedge clk);
    @(posedge clk) #1;
    host_request <= 1'b0;
    if (!write) begin
      while (!host_valid) @(negedge clk);
      value = template_read_data;
      @(posedge clk) #1;
    end
  endtask

  task automatic check_priors(string label);
    logic [63:0] value;
    int wrong;
    wrong = 0;
    for (int point = 0; point < 256; point++) begin
      host_access(1'b0, 8'(point), '0, value);
      if (value[47:0] !== templates[point] || value[63:48] !== priors[point]) begin
        if (wrong < 4) $display("ERROR %s: point %0d holds %h, expected %h", label, point, value, {priors[point], templates[point]});
        wrong++;
      end
    end
    errors += wrong;
  endtask

  // REFERENCE
  // latency is the last kept frame's count of cycles from frame_complete to tile_start.
  int latency;

  // A negative threshold is taken relative to the difference: -1 puts it at the difference, -2 just below.
  int signature_previous [16];
  bit first_kept = 1;

  task automatic kept_frame(int scale, bit lock, int threshold, output bit change_seen, input int hold = -1);
    longint sky;
    longint ground;
    longint wall;
    longint total;
    int sky_weight;
    int ground_weight;
    int wall_weight;
    int signature [16];
    longint difference;
    bit expected_change;
    int starts_before;

    // A scale of -1 puts the largest legal counts (960 x 1080 input) into one sky and one ground bin
    for (int which = 0; which < 256; which++) begin
      color_bins[which] = scale < 0 ? 0 : $urandom_range(scale);
      edge_bins[which] = scale < 0 ? 0 : $urandom_range(scale);
    end
    if (scale < 0) begin
      color_bins[6] = 259200;
      edge_bins[255] = 257702;
    end
    sky = 0;
    ground = 0;
    wall = 0;
    foreach (signature[k]) signature[k] = 0;
    for (int band = 0; band < 16; band++) begin
      for (int k = 0; k < 16; k++) begin
        int color;
        int edge_value_bin;
        color = color_bins[band * 16 + k];
        edge_value_bin = edge_bins[band * 16 + k];
        if (band <= 5 && (k == 6 || k == 7)) sky += color;
        if (band <= 5 && k == 0) sky += edge_value_bin;
        if (band >= 10 && k >= 2) ground += edge_value_bin;
        if (band <= 9 && k >= 2) wall += edge_value_bin;
        if (band >= 6 && band <= 9 && k <= 3) wall += color;
        signature[k] += color;
      end
    end
    total = sky + ground + wall + 3;
    sky_weight = int'(((sky + 1) * 256) / total);
    ground_weight = int'(((ground + 1) * 256) / total);
    wall_weight = 256 - sky_weight - ground_weight;
    difference = 0;
    foreach (signature[k]) begin
      difference += signature[k] > signature_previous[k] ? signature[k] - signature_previous[k] : signature_previous[k] - signature[k];
      signature_previous[k] = signature[k];
    end
    if (threshold < 0) threshold = int'(difference) + threshold + 1;
    expected_change = first_kept || difference > threshold;
    if (!lock || first_kept) begin
      for (int point = 0; point < 256; point++) begin
        priors[point] = 16'((sky_weight * templates[point][15:0] + ground_weight * templates[point][31:16]
                            + wall_weight * templates[point][47:32] + 128) >> 8);
      end
    end

    template_lock <= lock;
    frame_scene_threshold <= 20'(threshold);
    weights_expected = {9'(wall_weight), 9'(ground_weight), 9'(sky_weight)};
    pending_hold = hold;
    luma_writes_pending <= hold >= 0;
    starts_before = tile_starts;
    run_frame(0, 0);
    while (tile_starts == starts_before) @(posedge clk) #1;
    pending_hold = -1;
    latency = start_cycle - complete_cycle;
    if (scene_weights !== {9'(wall_weight), 9'(ground_weight), 9'(sky_weight)}) begin
      $display("ERROR: weights %0d %0d %0d, expected %0d %0d %0d", scene_weights[8:0], scene_weights[17:9],
               scene_weights[26:18], sky_weight, ground_weight, wall_weight);
      errors++;
    end
    if (scene_change !== expected_change || tile_scene_change !== expected_change) begin
      $display("ERROR: scene change %b, expected %b (difference %0d, threshold %0d)", scene_change, expected_change, difference, threshold);
      errors++;
    end
    foreach (color_bins[which]) begin
      if (color_bins[which] != 0 || edge_bins[which] != 0) begin
        $display("ERROR: bin %0d not read", which);
        errors++;
        break;
      end
    end
    change_seen = scene_change;
    first_kept = 0;
    check_priors("prior build");
  endtask

  // One frame from acceptance to completion, with the luma writer and tile phase state of the moment
  task automatic run_frame(bit overflow_in_frame, bit busy_at_end);
    while (!front_ready) @(posedge clk) #1;
    frame_accepted <= 1'b1;
    frame_open = 1;
    @(posedge clk) #1;
    frame_accepted <= 1'b0;
    repeat (30) @(posedge clk) #1;
    luma_overflow <= overflow_in_frame;
    @(posedge clk) #1;
    luma_overflow <= 1'b0;
    repeat (30) @(posedge clk) #1;
    frame_complete <= 1'b1;
    tile_busy <= busy_at_end;
    frame_open = 0;
    @(posedge clk) #1;
    frame_complete <= 1'b0;
    @(negedge clk);
    if (front_ready) begin
      $display("ERROR: front_ready during frame-end work");
      errors++;
    end
    @(posedge clk) #1;
    tile_busy <= 1'b0;
  endtask

  task automatic expect_drops(int geometry, int overrun, int luma, int clear_count);
    repeat (300) @(posedge clk) #1;
    if (geometry_drops != geometry || overrun_drops != overrun || luma_drops != luma || clears != clear_count) begin
      $display("ERROR: drops %0d %0d %0d and %0d clears, expected %0d %0d %0d and %0d", geometry_drops, overrun_drops,
               luma_drops, clears, geometry, overrun, luma, clear_count);
      errors++;
    end
  endtask

  initial begin
    logic [63:0] value;
    bit change_seen;
    int starts_before;

    repeat (3) @(posedge clk) #1;
    rst_n <= 1'b1;

    // Post-reset clear, then the host fills the templates
    @(posedge clk) #1;
    if (front_ready) begin
      $display("ERROR: front_ready before the first clear");
      errors++;
    end
    for (int point = 0; point < 256; point++) begin
      templates[point] = {$urandom, $urandom};
      host_access(1'b1, 8'(point), templates[point], value);
    end
    while (!front_ready) @(posedge clk) #1;
    if (clears != 1) begin
      $display("ERROR: %0d clears after reset", clears);
      errors++;
    end

    // First kept frame: scene change and a build even under the lock
    kept_frame(1000, 1, 20'hFFFFF, change_seen);
    // Small frames compared with a threshold just at and just below the difference
    kept_frame(20, 0, -1, change_seen);
    kept_frame(20, 0, -2, change_seen);
    // The lock keeps the priors
    kept_frame(1000, 1, 20'h8000, change_seen);
    kept_frame(-1, 0, 20'h8000, change_seen);
    // Extremes: all bins empty
    kept_frame(0, 0, 20'h8000, change_seen);

    // Tile start after the last luma write response, on the prior-build path and under the lock.
    // With nothing pending the start follows the last prior write by two cycles and the weights by
    // one. A start follows a fall of luma_writes_pending by one cycle, and a fall before the
    // analysis ends does not delay it.
    for (int path = 0; path < 2; path++) begin
      bit lock;
      int natural;
      int anchor;
      int gap;
      int holds [7];
      string name;
      string anchor_name;
      lock = path == 1;
      name = lock ? "under the lock" : "with the prior build";
      anchor_name = lock ? "weights" : "last prior write";
      kept_frame(800, lock, 20'h8000, change_seen);
      natural = latency;
      anchor = lock ? weights_cycle : store_cycle;
      gap = lock ? 1 : 2;
      $display("tile start %0d cycles after frame_complete %s, %0d after the %s", natural, name,
               start_cycle - anchor, anchor_name);
      if (start_cycle - anchor != gap || anchor <= complete_cycle) begin
        $display("ERROR: tile start %0d cycles after the %s %s, expected %0d", start_cycle - anchor, anchor_name,
                 name, gap);
        errors++;
      end
      holds = '{natural / 2, natural - 3, natural - 2, natural - 1, natural, natural + 1, natural + 400};
      foreach (holds[which]) begin
        int hold;
        int expected;
        hold = holds[which];
        expected = hold + 2 > natural ? hold + 2 : natural;
        kept_frame(800, lock, 20'h8000, change_seen, hold);
        if (latency != expected) begin
          $display("ERROR: tile start %0d cycles after frame_complete %s with pending falling at %0d, expected %0d",
                   latency, name, hold, expected);
          errors++;
        end
      end
    end

    // Drops: geometry, luma, overrun at the end and at the start of frame
    while (!front_ready) @(posedge clk) #1;
    frame_accepted <= 1'b1;
    @(posedge clk) #1;
    frame_accepted <= 1'b0;
    repeat (10) @(posedge clk) #1;
    frame_error <= 1'b1;
    @(posedge clk) #1;
    frame_error <= 1'b0;
    @(negedge clk);
    if (front_ready) begin
      $display("ERROR: front_ready after a geometry error");
      errors++;
    end
    expect_drops(1, 0, 0, 2);
    run_frame(1, 0);
    expect_drops(1, 0, 1, 3);
    run_frame(1, 1);
    expect_drops(1, 0, 2, 4);
    run_frame(0, 1);
    expect_drops(1, 1, 2, 5);

    // An overrun at a start of frame in the same cycle as a decided drop counts twice
    run_frame(0, 1);
    repeat (29) @(posedge clk) #1;
    sof_overrun <= 1'b1;
    @(posedge clk) #1;
    sof_overrun <= 1'b0;
    expect_drops(1, 3, 2, 6);
    if (collisions == 0) begin
      $display("ERROR: the drop collision was not reached");
      errors++;
    end
    sof_overrun <= 1'b1;
    @(posedge clk) #1;
    sof_overrun <= 1'b0;
    expect_drops(1, 4, 2, 6);

    // A kept frame after drops still builds, and no tile phase started on the drops
    starts_before = tile_starts;
    kept_frame(500, 0, 20'h8000, change_seen);
    if (tile_starts != starts_before + 1 || updates != tile_starts) begin
      $display("ERROR: %0d tile starts", tile_starts);
      errors++;
    end

    // Core reset in the cycle of a geometry drop pulse, then a kept frame counts as the first, which
    // builds its prior under the lock and waits for the luma writes
    while (!front_ready) @(posedge clk) #1;
    frame_accepted <= 1'b1;
    @(posedge clk) #1;
    frame_accepted <= 1'b0;
    repeat (10) @(posedge clk) #1;
    frame_error <= 1'b1;
    @(posedge clk) #1;
    frame_error <= 1'b0;
    if (!drop_geometry) begin
      $display("ERROR: no drop pulse to reset in");
      errors++;
    end
    rst_n <= 1'b0;
    #1;
    if (drop_geometry) begin
      $display("ERROR: drop_geometry still high after rst_n fell");
      errors++;
    end
    repeat (8) @(posedge clk) #1;
    rst_n <= 1'b1;
    expect_drops(1, 4, 2, 7);
    first_kept = 1;
    kept_frame(300, 1, 20'hFFFFF, change_seen, 5000);
    if (latency != 5002) begin
      $display("ERROR: first tile start after the reset %0d cycles after frame_complete, expected 5002", latency);
      errors++;
    end
    if (reset_checks < 10) begin
      $display("ERROR: only %0d cycles checked in reset", reset_checks);
      errors++;
    end

    errors += pending_errors;
    $display("%0d tile starts, %0d errors", tile_starts, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
