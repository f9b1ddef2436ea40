module dg_color_hist_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pixel_valid = 1'b0;
  logic [47:0] pixel_data = '0;
  logic [9:0]  pixel_x = '0;
  logic [10:0] pixel_y = '0;
  logic        clear = 1'b0;
  logic        clear_busy;
  logic        read = 1'b0;
  logic [7:0]  bin = '0;
  logic [31:0] count;
  logic        count_valid;

  dg_color_hist dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .pixel_x     (pixel_x),
    .pixel_y     (pixel_y),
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

  // REFERENCE
  function automatic int color_class(logic [47:0] pair);
    int red;
    int green;
    int blue;
    int luma;
    int largest;
    int smallest;
    int hue;
    red = (int'(pair[23:16]) + int'(pair[47:40])) >> 1;
    green = (int'(pair[15:8]) + int'(pair[39:32])) >> 1;
    blue = (int'(pair[7:0]) + int'(pair[31:24])) >> 1;
    luma = (77 * red + 150 * green + 29 * blue + 128) >> 8;
    largest = red > green ? red : green;
    largest = blue > largest ? blue : largest;
    smallest = red < green ? red : green;
    smallest = blue < smallest ? blue : smallest;
    if (largest - smallest < 32) hue = 0;
    else if (blue >= green && blue >= red) hue = 1;
    else if (green >= red) hue = 2;
    else hue = 3;
    return hue * 4 + (luma >> 6);
  endfunction

  function automatic int band_of(int line);
    return ((line / 2) * 121) >> 12;
  endfunction

  // STIMULUS
  // kind 0: random colours, 1: one colour, 2: two colours alternating per counted pair
  function automatic logic [47:0] make_pair(int kind, int x, int line);
    logic [47:0] first;
    logic [47:0] second;
    first = 48'h20_30_E0_18_28_F0;
    second = 48'hF0_10_10_E8_08_18;
    case (kind)
      0: return {$urandom, $urandom};
      1: return first;
      default: return ((x / 2 + line / 2) % 2 == 0) ? first : second;
    endcase
  endfunction

  task automatic send_frame(int pairs, int lines, int kind, int gap_percent);
    logic [47:0] pair;
    for (int line = 0; line < lines; line++) begin
      for (int x = 0; x < pairs; x++) begin
        while ($urandom_range(99) < gap_percent) begin
          pixel_valid <= 1'b0;
          pixel_data <= {$urandom, $urandom};
          @(posedge clk) #1;
        end
        pair = make_pair(kind, x, line);
        pixel_valid <= 1'b1;
        pixel_data <= pair;
        pixel_x <= 10'(x);
        pixel_y <= 11'(line);
        if (x % 2 == 0 && line % 2 == 0) begin
          expected[band_of(line) * 16 + color_class(pair)]++;
        end
        @(posedge clk) #1;
      end
    end
    pixel_valid <= 1'b0;
  endtask

  // READ OUT
  // Reads go out every other cycle. Each bin is checked, and the second pass must find zeros.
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
    repeat (20) @(posedge clk) #1;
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

  task automatic start_clear();
    clear <= 1'b1;
    @(posedge clk) #1;
    clear <= 1'b0;
    for (int wait_cycles = 0; wait_cycles < 256; wait_cycles++) begin
      @(negedge clk);
      if (!clear_busy) begin
        $display("ERROR: clear ended after %0d cycles", wait_cycles);
        errors++;
        break;
      end
      @(posedge clk) #1;
    end
    @(negedge clk);
    if (clear_busy) begin
      $display("ERROR: clear still busy after 256 cycles");
      errors++;
    end
    @(posedge clk) #1;
  endtask

  initial begin
    int nonzero;
    repeat (3) @(posedge clk) #1;
    rst_n <= 1'b1;
    repeat (20) @(posedge clk) #1;
    if (!clear_busy) begin
      $display("ERROR: clear_busy low before the first clear");
      errors++;
    end

    // Pairs before the first clear are not counted
    send_frame(64, 4, 0, 0);
    foreach (expected[which]) expected[which] = 0;
    start_clear();
    read_all();

    // Full-height frames: random with gaps, one colour, alternating colours
    send_frame(64, 1080, 0, 30);
    nonzero = 0;
    foreach (expected[which]) nonzero += (expected[which] != 0);
    $display("random frame fills %0d bins", nonzero);
    read_all();
    read_all();
    send_frame(64, 1080, 1, 0);
    read_all();
    send_frame(64, 1080, 2, 0);
    read_all();
    send_frame(128, 200, 2, 50);
    read_all();

    // A clear in mid-frame drops what is counted and what is still in flight,
    // and pairs arriving during the clear are not counted
    send_frame(64, 39, 1, 0);
    foreach (expected[which]) expected[which] = 0;
    fork
      start_clear();
      send_frame(64, 3, 0, 10);
    join
    foreach (expected[which]) expected[which] = 0;
    read_all();

    $display("%0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #10ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
