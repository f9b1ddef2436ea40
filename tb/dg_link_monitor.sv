`timescale 1ns/1ps
module dg_link_monitor
  import dg_pkg::*;
  import dg_tb_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic [TIN_W-1:0]  tin_data,
  input logic              tin_valid,
  input logic              tin_ready,
  input logic [TOUT_W-1:0] tout_data,
  input logic              tout_valid,
  input logic              tout_ready
);

  localparam int TIN_BEATS = TILE_WORDS + 2;
  localparam int SKID = 4;
  localparam int READY_EDGE = 3;               // clk edge after the rst_n rise that raises tin_ready
  localparam int FAIL_LIMIT = 4;

  string name;
  int    failures = 0;

  // LINK STATE
  int                edges;                    // clk edges since rst_n rose, up to READY_EDGE
  logic [1:0]        tin_ready_seen;           // tin_ready one and two cycles ago
  logic [1:0]        tout_ready_seen;
  int                tin_late;                 // beats since tin_ready was last high
  int                tout_late;
  int                tin_beats;
  int                tout_beats;
  bit                held;                     // from the last tile-in beat to the last tile-out beat
  int                since_tin;                // cycles since the last tile-in beat
  bit                released;                 // the last tile-out beat was in the cycle before
  bit                tout_seen;
  logic [TOUT_W-1:0] tout_last;

  // TILE
  logic [63:0]       lut_word;
  int                lambda;
  int                x_first;
  int                x_last;
  int                y_first;
  int                y_last;
  int                sweep;
  int                tile_x;
  int                tile_y;
  logic [DEPTH_W-1:0] tile_depth [TILE][TILE];
  logic [GUIDE_W-1:0] tile_guide [TILE][TILE];
  logic [DEPTH_W-1:0] expected [TILE][TILE];

  initial begin
    name = $sformatf("%m");
    for (int i = name.len() - 1; i > 0; i--)
      if (name[i] == ".") begin
        name = name.substr(0, i - 1);
        break;
      end
  end

  task automatic report(input string message);
    failures++;
    $error("LINK FAIL %s %s (at %0.1f ns)", name, message, $realtime);
    if (failures >= FAIL_LIMIT)
      $finish;
  endtask

  function automatic bit inside_window(input int row, input int column);
    return row >= y_first && row <= y_last && column >= x_first && column <= x_last;
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  // DIFFUSION REFERENCE
  function automatic void diffuse();
    logic [DEPTH_W-1:0] current [TILE][TILE];
    // Element copies in one flat loop keep the simulator from unrolling whole-array copies.
    for (int i = 0; i < TILE * TILE; i++) begin
      current[i/TILE][i%TILE] = tile_depth[i/TILE][i%TILE];
      expected[i/TILE][i%TILE] = tile_depth[i/TILE][i%TILE];
    end
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int y = y_first; y <= y_last; y++) begin
        for (int x = x_first; x <= x_last; x++) begin
          int total;
          int depth;
          total = 0;
          for (int dy = -1; dy <= 1; dy++) begin
            for (int dx = -1; dx <= 1; dx++) begin
              int weight;
              int difference;
              if ((dy == 0 && dx == 0) || !inside_window(y + dy, x + dx))
                continue;
              difference = int'(tile_guide[y+dy][x+dx]) - int'(tile_guide[y][x]);
              if (difference < 0)
                difference = -difference;
              weight = int'(lut_word[4 * (difference >> 2) +: 4]);
              if (dy != 0 && dx != 0)
                weight = weight >> 1;
              total += weight * (int'(current[y+dy][x+dx]) - int'(current[y][x]));
            end
          end
          depth = int'(current[y][x]) + ((lambda * total + 1024) >>> 11);
          expected[y][x] = DEPTH_W'(clamp(depth, 0, 1023));
        end
      end
      for (int i = 0; i < TILE * TILE; i++)
        current[i/TILE][i%TILE] = expected[i/TILE][i%TILE];
    end
  endfunction

  // TILE-IN
  function automatic int sample_key(input int plane, input int row, input int column);
    return (plane << 20) | ((CORE * tile_y - HALO + row) << 10) | (CORE * tile_x - HALO + column);
  endfunction

  task automatic take_header(input logic [TIN_W-1:0] word);
    lambda = int'(word[H1_LAMBDA_LSB +: LAMBDA_W]);
    x_first = int'(word[H1_X_FIRST_LSB +: 6]);
    x_last = int'(word[H1_X_LAST_LSB +: 6]);
    y_first = int'(word[H1_Y_FIRST_LSB +: 6]);
    y_last = int'(word[H1_Y_LAST_LSB +: 6]);
    sweep = int'(word[H1_SWEEP_LSB +: 2]);
    tile_x = int'(word[H1_TILE_X_LSB +: 5]);
    tile_y = int'(word[H1_TILE_Y_LSB +: 5]);
    if (sweep >= SWEEPS || tile_x >= MAX_TILES_X || tile_y >= MAX_TILES_Y)
      report($sformatf("header 1 %016h: sweep %0d, tile (%0d, %0d) out of range", word, sweep, tile_x, tile_y));
    if (x_first != (tile_x == 0 ? HALO : 0) || y_first != (tile_y == 0 ? HALO : 0) || x_first > x_last
        || y_first > y_last || x_last >= TILE || y_last >= TILE)
      report($sformatf("header 1 %016h: window x %0d to %0d, y %0d to %0d does not fit tile (%0d, %0d)", word,
                       x_first, x_last, y_first, y_last, tile_x, tile_y));

    // A sweep 0 header after any other sweep starts the tile phase of a new frame.
    if (sweep == 0 && link_sweep != 0) begin
      link_samples.delete();
      link_results.delete();
      link_lut = lut_word;
      link_lambda = lambda;
    end else if (sweep != link_sweep && sweep != link_sweep + 1) begin
      report($sformatf("tile (%0d, %0d) of sweep %0d follows a tile of sweep %0d", tile_x, tile_y, sweep,
                       link_sweep));
    end
    link_sweep = sweep;
    if (lut_word != link_lut || lambda != link_lambda)
      report($sformatf("tile (%0d, %0d) of sweep %0d has LUT %016h and LAMBDA %0d, the tile phase started with %016h and %0d",
                       tile_x, tile_y, sweep, lut_word, lambda, link_lut, link_lambda));
  endtask

  task automatic take_samples(input int word_index, input logic [TIN_W-1:0] word);
    int row;
    int column;
    row = word_index / WORDS_PER_ROW;
    column = SAMPLES_PER_WORD * (word_index % WORDS_PER_ROW);
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      tile_depth[row][column+k] = word[SAMPLE_W*k +: DEPTH_W];
      tile_guide[row][column+k] = word[SAMPLE_W*k+DEPTH_W +: GUIDE_W];
    end
  endtask

  // Samples outside the window repeat the nearest edge sample. Inside it, a sample agrees with the
  // same frame sample in every other tile of its sweep, keeps the guide of sweep 0, and in sweeps 1
  // and 2 carries the depth that the sweep before sent out.
  task automatic check_tile_in();
    int bad;
    bad = 0;
    for (int row = 0; row < TILE && bad < 3; row++) begin
      for (int column = 0; column < TILE && bad < 3; column++) begin
        int edge_row;
        int edge_column;
        int key;
        logic [15:0] sample;
        sample = {tile_guide[row][column], tile_depth[row][column]};
        edge_row = clamp(row, y_first, y_last);
        edge_column = clamp(column, x_first, x_last);
        if (!inside_window(row, column)) begin
          if (sample != {tile_guide[edge_row][edge_column], tile_depth[edge_row][edge_column]}) begin
            report($sformatf("sweep %0d tile (%0d, %0d) sample (%0d, %0d) = %04h, not its edge sample (%0d, %0d) %04h",
                             sweep, tile_x, tile_y, row, column, sample, edge_row, edge_column,
                             {tile_guide[edge_row][edge_column], tile_depth[edge_row][edge_column]}));
            bad++;
          end
          continue;
        end
        key = sample_key(sweep, row, column);
        if (link_samples.exists(key) && link_samples[key] != sample) begin
          report($sformatf("sweep %0d tile (%0d, %0d) sample (%0d, %0d) = %04h, another tile had %04h", sweep,
                           tile_x, tile_y, row, column, sample, link_samples[key]));
          bad++;
        end
        link_samples[key] = sample;
        if (sweep == 0)
          continue;
        key = sample_key(0, row, column);
        if (!link_samples.exists(key) || link_samples[key][15:10] != tile_guide[row][column]) begin
          report($sformatf("sweep %0d tile (%0d, %0d) sample (%0d, %0d) guide %0d differs from sweep 0", sweep, tile_x,
                           tile_y, row, column, tile_guide[row][column]));
          bad++;
        end
        key = sample_key(sweep - 1, row, column);
        if (!link_results.exists(key) || link_results[key] != tile_depth[row][column]) begin
          report($sformatf("sweep %0d tile (%0d, %0d) sample (%0d, %0d) depth %0d, sweep %0d sent %s", sweep, tile_x,
                           tile_y, row, column, tile_depth[row][column], sweep - 1,
                           link_results.exists(key) ? $sformatf("%0d", link_results[key]) : "none"));
          bad++;
        end
      end
    end
  endtask

  task automatic take_tile_in(input logic [TIN_W-1:0] word);
    if (held) begin
      report($sformatf("tile-in beat %016h while tile (%0d, %0d) of sweep %0d is held", word, tile_x, tile_y, sweep));
      return;
    end
    if (tin_beats == 0)
      lut_word = word;
    else if (tin_beats == 1)
      take_header(word);
    else
      take_samples(tin_beats - 2, word);
    tin_beats++;
    if (tin_beats == TIN_BEATS) begin
      check_tile_in();
      diffuse();
      held = 1'b1;
      tout_beats = 0;
    end
  endtask

  // TILE-OUT
  task automatic take_tile_out(input logic [TOUT_W-1:0] word);
    int row;
    int column;
    logic [TOUT_W-1:0] want;
    if (!held) begin
      report($sformatf("tile-out beat %010h with no tile held (%0d tile-in beats so far)", word, tin_beats));
      return;
    end
    row = HALO + tout_beats / (CORE / SAMPLES_PER_WORD);
    column = HALO + SAMPLES_PER_WORD * (tout_beats % (CORE / SAMPLES_PER_WORD));
    for (int j = 0; j < SAMPLES_PER_WORD; j++)
      want[DEPTH_W*j +: DEPTH_W] = expected[row][column+j];
    if (word != want)
      report($sformatf("sweep %0d tile (%0d, %0d) tile-out beat %0d (row %0d, columns %0d to %0d) = %010h, expected %010h",
                       sweep, tile_x, tile_y, tout_beats, row, column, column + 3, word, want));
    for (int j = 0; j < SAMPLES_PER_WORD; j++) begin
      int key;
      if (!inside_window(row, column + j))
        continue;
      key = sample_key(sweep, row, column + j);
      if (link_results.exists(key))
        report($sformatf("sweep %0d tile (%0d, %0d) sends frame sample (%0d, %0d) a second time", sweep, tile_x, tile_y,
                         CORE * tile_y - HALO + row, CORE * tile_x - HALO + column + j));
      link_results[key] = word[DEPTH_W*j +: DEPTH_W];
    end
    tout_beats++;
    if (tout_beats == CORE_BEATS) begin
      held = 1'b0;
      released = 1'b1;
      tin_beats = 0;
    end
  endtask

  // CYCLE RULES
  // The check starts at the second clk edge of a reset, because at power-on the flops may start
  // with random values and an internal reset that is already low, so no edge resets them before it.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && reset_seen && (tin_ready || tout_valid))
      report($sformatf("tin_ready %0b and tout_valid %0b while rst_n is low", tin_ready, tout_valid));
    reset_seen = !rst_n;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges = 0;
      tin_ready_seen = '0;
      tout_ready_seen = '0;
      tin_late = 0;
      tout_late = 0;
      tin_beats = 0;
      tout_beats = 0;
      held = 1'b0;
      since_tin = 0;
      released = 1'b0;
      tout_seen = 1'b0;
      link_sweep = -1;
      link_samples.delete();
      link_results.delete();
    end else begin
      // reset release
      if (edges < READY_EDGE && tin_ready)
        report($sformatf("tin_ready high after clk edge %0d from the rst_n rise, expected low until edge %0d", edges,
                         READY_EDGE));
      if (edges == READY_EDGE && !tin_ready)
        report($sformatf("tin_ready low after clk edge %0d from the rst_n rise", READY_EDGE));
      if (edges <= READY_EDGE)
        edges++;

      // tile-in link
      if (tin_valid && !tin_ready_seen[1])
        report("tin_valid without tin_ready two cycles before");
      tin_late = tin_ready ? 0 : tin_late + int'(tin_valid);
      if (tin_late > SKID)
        report($sformatf("%0d tile-in beats after tin_ready fell", tin_late));
      if (held && tin_ready && since_tin > 1)
        report($sformatf("tin_ready high while tile (%0d, %0d) of sweep %0d is held", tile_x, tile_y, sweep));
      if (released && !tin_ready)
        report($sformatf("tin_ready low in the cycle after the last tile-out beat of tile (%0d, %0d)", tile_x, tile_y));
      since_tin = tin_valid ? 0 : since_tin + 1;
      if (tin_valid)
        take_tile_in(tin_data);

      // tile-out link
      if (tout_valid && !tout_ready_seen[1])
        report("tout_valid without tout_ready two cycles before");
      tout_late = tout_ready ? 0 : tout_late + int'(tout_valid);
      if (tout_late > SKID)
        report($sformatf("%0d tile-out beats after tout_ready fell", tout_late));
      // tout_data settles in the cycle after the last beat, and then holds until the next tile is in.
      if (!held && !released && tout_seen && tout_data != tout_last)
        report($sformatf("tout_data changed from %010h to %010h between tiles", tout_last, tout_data));
      released = 1'b0;
      if (tout_valid)
        take_tile_out(tout_data);
      tout_seen = 1'b1;
      tout_last = tout_data;

      tin_ready_seen = {tin_ready_seen[0], tin_ready};
      tout_ready_seen = {tout_ready_seen[0], tout_ready};
    end
  end

endmodule

bind dg_diffuse dg_link_monitor u_link_monitor (
  .clk        (clk),
  .rst_n      (rst_n),
  .tin_data   (tin_data),
  .tin_valid  (tin_valid),
  .tin_ready  (tin_ready),
  .tout_data  (tout_data),
  .tout_valid (tout_valid),
  .tout_ready (tout_ready)
);
