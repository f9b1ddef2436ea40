module dg_edge_hist_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        down_valid = 1'b0;
  logic [7:0]  down_luma = '0;
  logic [9:0]  down_x = '0;
  logic [9:0]  down_y = '0;
  logic        clear = 1'b0;
  logic        clear_busy;
  logic        read = 1'b0;
  logic [7:0]  bin = '0;
  logic [31:0] count;
  logic        count_valid;

  dg_edge_hist dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .frame_pairs (11'd64),
    .frame_lines (11'd1080),
    .down_valid  (down_valid),
    .down_luma   (down_luma),
    .down_x      (down_x),
    .down_y      (down_y),
    .clear       (clear),
    .clear_busy  (clear_busy),
    .read        (read),
    .bin         (bin),
    .count       (count),
    .count_valid (count_valid)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int expected [256];
  logic [7:0] image [540][960];

  // REFERENCE
  function automatic int magnitude_class(int x, int y);
    int gx;
    int gy;
    int size;
    gx = (image[y-1][x+1] + 2 * image[y][x+1] + image[y+1][x+1]) - (image[y-1][x-1] + 2 * image[y][x-1] + image[y+1][x-1]);
    gy = (image[y+1][x-1] + 2 * image[y+1][x] + image[y+1][x+1]) - (image[y-1][x-1] + 2 * image[y-1][x] + image[y-1][x+1]);
    size = (gx < 0 ? -gx : gx) + (gy < 0 ? -gy : gy);
    return size >> 4 > 15 ? 15 : size >> 4;
  endfunction

  // STIMULUS
  // kind 0: random, 1: flat, 2: black and white, 3: smooth ramp
  task automatic send_image(int width, int height, int kind, int gap_percent);
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        case (kind)
          0: image[y][x] = 8'($urandom);
          1: image[y][x] = 8'd90;
          2: image[y][x] = $urandom_range(1) ? 8'd255 : 8'd0;
          default: image[y][x] = 8'(x * 3 + y);
        endcase
      end
    end
    for (int y = 1; y <= height - 2; y++) begin
      for (int x = 2; x <= width - 2; x += 2) begin
        expected[(((y * 121) >> 12) << 4) + magnitude_class(x, y)]++;
      end
    end

    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        while ($urandom_range(99) < gap_percent) begin
          down_valid <= 1'b0;
          down_luma <= 8'($urandom);
          @(posedge clk) #1;
        end
        down_valid <= 1'b1;
        down_luma <= image[y][x];
        down_x <= 10'(x);
        down_y <= 10'(y);
        @(posedge clk) #1;
      end
      // Even input lines give no downscaled samples
      down_valid <= 1'b0;
      repeat ($urandom_range(3)) @(posedge clk) #1;
    end
    down_valid <= 1'b0;
  endtask

  // READ OUT
  int read_bins [$];

  always @(posedge clk) begin
    if (count_valid) begin
      if (read_bins.size() == 0) begin
        $display("ERROR: count without a read");
        errors++;
      end else begin
        int which;
        which = read_bins.pop_front();
        if (count !== 32'(expected[which])) begin
          $display("ERROR: bin %0d counts %0d, expected %0d", which, count, expected[which]);
          errors++;
        end
        expected[which] = 0;
      end
    end
  end

  task automatic read_all();
    repeat (30) @(posedge clk) #1;
    for (int which = 0; which < 256; which++) begin
      read <= 1'b1;
      bin <= 8'(which);
      read_bins.push_back(which);
      @(posedge clk) #1;
      read <= 1'b0;
      bin <= 8'($urandom);
      @(posedge clk) #1;
    end
    repeat (6) @(posedge clk) #1;
  endtask

  initial begin
    int nonzero;
    repeat (3) @(posedge clk) #1;
    rst_n <= 1'b1;
    repeat (5) @(posedge clk) #1;
    clear <= 1'b1;
    @(posedge clk) #1;
    clear <= 1'b0;
    while (clear_busy) @(posedge clk) #1;
    read_all();

    send_image(64, 540, 0, 20);
    nonzero = 0;
    foreach (expected[which]) nonzero += (expected[which] != 0);
    $display("random image fills %0d bins", nonzero);
    read_all();
    send_image(64, 540, 1, 0);
    read_all();
    send_image(64, 540, 2, 0);
    read_all();
    send_image(192, 80, 3, 40);
    read_all();
    send_image(960, 12, 0, 0);
    read_all();

    // A clear right after the last sample drops the updates still in flight
    send_image(64, 30, 2, 0);
    clear <= 1'b1;
    @(posedge clk) #1;
    clear <= 1'b0;
    while (clear_busy) @(posedge clk) #1;
    foreach (expected[which]) expected[which] = 0;
    read_all();

    $display("%0d errors", errors);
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
