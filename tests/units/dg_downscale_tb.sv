module dg_downscale_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pixel_valid = 1'b0;
  logic [15:0] pixel_luma = '0;
  logic [9:0]  pixel_x = '0;
  logic [10:0] pixel_y = '0;
  logic        down_valid;
  logic [7:0]  down_luma;
  logic [9:0]  down_x;
  logic [9:0]  down_y;

  dg_downscale dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .pixel_valid (pixel_valid),
    .pixel_luma  (pixel_luma),
    .pixel_x     (pixel_x),
    .pixel_y     (pixel_y),
    .down_valid  (down_valid),
    .down_luma   (down_luma),
    .down_x      (down_x),
    .down_y      (down_y),
    .scan_en     (1'b0)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int checked = 0;
  logic [15:0] even_line [960];

  // Expected samples in raster order
  logic [7:0] expected_luma [$];
  logic [9:0] expected_x [$];
  logic [9:0] expected_y [$];

  always @(posedge clk) begin
    if (down_valid) begin
      if (expected_luma.size() == 0) begin
        $display("ERROR: unexpected sample (%0d, %0d)", down_x, down_y);
        errors++;
      end else begin
        logic [7:0] luma;
        logic [9:0] x;
        logic [9:0] y;
        luma = expected_luma.pop_front();
        x = expected_x.pop_front();
        y = expected_y.pop_front();
        if (down_luma !== luma || down_x !== x || down_y !== y) begin
          $display("ERROR: sample (%0d, %0d) = %0d, expected (%0d, %0d) = %0d", down_x, down_y, down_luma, x, y, luma);
          errors++;
        end
        checked++;
      end
    end
  end

  task automatic send_lines(int pairs, int first_line, int lines, int gap_percent);
    logic [15:0] luma;
    for (int line = first_line; line < first_line + lines; line++) begin
      for (int x = 0; x < pairs; x++) begin
        while ($urandom_range(99) < gap_percent) begin
          pixel_valid <= 1'b0;
          pixel_luma <= 16'($urandom);
          @(posedge clk) #1;
        end
        luma = 16'($urandom);
        pixel_valid <= 1'b1;
        pixel_luma <= luma;
        pixel_x <= 10'(x);
        pixel_y <= 11'(line);
        if (line % 2 == 0) begin
          even_line[x] = luma;
        end else begin
          expected_luma.push_back(8'((int'(even_line[x][7:0]) + int'(even_line[x][15:8]) + int'(luma[7:0]) + int'(luma[15:8]) + 2) >> 2));
          expected_x.push_back(10'(x));
          expected_y.push_back(10'(line / 2));
        end
        @(posedge clk) #1;
      end
    end
    pixel_valid <= 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk) #1;
    rst_n <= 1'b1;
    @(posedge clk) #1;

    send_lines(960, 0, 6, 0);
    send_lines(64, 0, 8, 40);
    send_lines(320, 1070, 10, 10);
    // A dropped frame can stop on an even line, the next one starts at line 0
    send_lines(128, 0, 3, 0);
    send_lines(128, 0, 4, 60);

    repeat (10) @(posedge clk) #1;
    if (expected_luma.size() != 0) begin
      $display("ERROR: %0d samples missing", expected_luma.size());
      errors++;
    end
    $display("%0d samples, %0d errors", checked, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
