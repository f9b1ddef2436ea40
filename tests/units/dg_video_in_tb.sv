module dg_video_in_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [47:0] vid_data = '0;
  logic        vid_valid = 1'b0;
  logic        vid_sof = 1'b0;
  logic        vid_eol = 1'b0;
  logic        run = 1'b0;
  logic        front_ready;
  logic [10:0] frame_pairs = 11'd64;
  logic [10:0] frame_lines = 11'd8;
  logic        pixel_valid;
  logic [47:0] pixel_data;
  logic [15:0] pixel_luma;
  logic [9:0]  pixel_x;
  logic [10:0] pixel_y;
  logic        frame_accepted;
  logic        frame_complete;
  logic        frame_error;
  logic        sof_overrun;
  logic        frame_active;

  dg_video_in dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vid_data       (vid_data),
    .vid_valid      (vid_valid),
    .vid_sof        (vid_sof),
    .vid_eol        (vid_eol),
    .run            (run),
    .front_ready    (front_ready),
    .frame_pairs    (frame_pairs),
    .frame_lines    (frame_lines),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_luma     (pixel_luma),
    .pixel_x        (pixel_x),
    .pixel_y        (pixel_y),
    .frame_accepted (frame_accepted),
    .frame_complete (frame_complete),
    .frame_error    (frame_error),
    .sof_overrun    (sof_overrun),
    .frame_active   (frame_active),
    .scan_en        (1'b0)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int pixels = 0;

  // SCENE MODEL
  // front_ready falls the cycle after a frame end and stays low while the frame-end work runs.
  int  busy_cycles = 0;
  logic hold_busy = 1'b0;

  always @(posedge clk) begin
    if (frame_complete || frame_error) busy_cycles <= 40;
    else if (busy_cycles > 0) busy_cycles <= busy_cycles - 1;
  end

  assign front_ready = rst_n && busy_cycles == 0 && !hold_busy;

  // REFERENCE
  // Events in order: P pixel, C complete, E error, A accepted, O overrun.
  byte         expected_event [$];
  logic [47:0] expected_data [$];
  logic [9:0]  expected_x [$];
  logic [10:0] expected_y [$];
  bit          model_active = 0;
  int          model_x;
  int          model_y;

  function automatic logic [7:0] luma_of(logic [23:0] pixel);
    return 8'((77 * int'(pixel[23:16]) + 150 * int'(pixel[15:8]) + 29 * int'(pixel[7:0]) + 128) >> 8);
  endfunction

  // Position checks of one pair inside the frame
  function automatic void model_pair(logic [47:0] data, bit eol);
    if (model_x == frame_pairs || (eol && model_x != frame_pairs - 1)) begin
      expected_event.push_back("E");
      model_active = 0;
      return;
    end
    expected_event.push_back("P");
    expected_data.push_back(data);
    expected_x.push_back(10'(model_x));
    expected_y.push_back(11'(model_y));
    if (eol) begin
      if (model_y == frame_lines - 1) begin
        expected_event.push_back("C");
        model_active = 0;
      end
      model_x = 0;
      model_y++;
    end else begin
      model_x++;
    end
  endfunction

  // ready: what the video input will find at this start of frame
  function automatic void model_input(logic [47:0] data, bit sof, bit eol, bit ready);
    if (sof) begin
      if (model_active) begin
        expected_event.push_back("E");
        model_active = 0;
      end else if (run) begin
        if (ready) begin
          expected_event.push_back("A");
          model_active = 1;
          model_x = 0;
          model_y = 0;
          model_pair(data, eol);
        end else begin
          expected_event.push_back("O");
        end
      end
    end else if (model_active) begin
      model_pair(data, eol);
    end
  endfunction

  // CHECKER
  function automatic void check_event(byte seen);
    byte want;
    if (expected_event.size() == 0) begin
      $display("ERROR: unexpected event %c", seen);
      errors++;
      return;
    end
    want = expected_event.pop_front();
    if (want != seen) begin
      $display("ERROR: event %c, expected %c", seen, want);
      errors++;
    end
  endfunction

  always @(posedge clk) begin
    if (pixel_valid) begin
      check_event("P");
      if (expected_data.size() > 0) begin
        logic [47:0] data;
        logic [9:0]  x;
        logic [10:0] y;
        data = expected_data.pop_front();
        x = expected_x.pop_front();
        y = expected_y.pop_front();
        if (pixel_data !== data || pixel_x !== x || pixel_y !== y
            || pixel_luma !== {luma_of(data[47:24]), luma_of(data[23:0])}) begin
          $display("ERROR: pixel (%0d, %0d) %h luma %h, expected (%0d, %0d) %h", pixel_x, pixel_y, pixel_data, pixel_luma, x, y, data);
          errors++;
        end
      end
      if (!frame_active) begin
        $display("ERROR: pixel outside an active frame");
        errors++;
      end
      pixels++;
    end
    if (frame_complete) check_event("C");
    if (frame_error) check_event("E");
    if (frame_accepted) check_event("A");
    if (sof_overrun) check_event("O");
  end

  // STIMULUS
  task automatic send_pair(bit sof, bit eol, int gap_percent, bit ready = 1);
    logic [47:0] data;
    while ($urandom_range(99) < gap_percent) begin
      vid_valid <= 1'b0;
      vid_sof <= 1'($urandom);
      vid_eol <= 1'($urandom);
      vid_data <= {$urandom, $urandom};
      @(posedge clk) #1;
    end
    data = {$urandom, $urandom};
    vid_valid <= 1'b1;
    vid_sof <= sof;
    vid_eol <= eol;
    vid_data <= data;
    model_input(data, sof, eol, ready);
    @(posedge clk) #1;
    vid_valid <= 1'b0;
  endtask

  // Line lengths may differ from the geometry to provoke errors; a length of 0 sends no eol
  task automatic send_frame(int pairs, int lines, int gap_percent, int bad_line = -1, int bad_length = 0, bit ready = 1);
    for (int line = 0; line < lines; line++) begin
      int length;
      length = (line == bad_line) ? bad_length : pairs;
      for (int x = 0; x < (length == 0 ? pairs + 3 : length); x++) begin
        send_pair(line == 0 && x == 0, length != 0 && x == length - 1, gap_percent, ready);
      end
    end
  endtask

  task automatic idle(int cycles);
    vid_valid <= 1'b0;
    repeat (cycles) @(posedge clk) #1;
    if (cycles > 10 && frame_active) begin
      $display("ERROR: frame_active high between frames");
      errors++;
    end
  endtask

  initial begin
    repeat (3) @(posedge clk) #1;
    rst_n <= 1'b1;
    @(posedge clk) #1;

    // Pairs before any start of frame, and a frame while RUN is 0, are ignored
    send_pair(0, 0, 0);
    send_pair(0, 1, 0);
    send_frame(64, 8, 0);
    idle(50);
    run <= 1'b1;

    // Normal frames, with and without gaps, then trailing pairs that must be ignored
    send_frame(64, 8, 0);
    idle(50);
    send_frame(64, 8, 40);
    send_pair(0, 0, 0);
    send_pair(0, 1, 0);
    idle(50);
    frame_pairs <= 11'd960;
    frame_lines <= 11'd4;
    send_frame(960, 4, 0);
    idle(50);
    frame_pairs <= 11'd64;
    frame_lines <= 11'd8;

    // Geometry errors: short line, long line, early start of frame
    send_frame(64, 8, 10, 3, 63);
    idle(50);
    send_frame(64, 8, 10, 5, 65);
    idle(50);
    send_frame(64, 8, 10, 2, 0);
    idle(50);
    send_frame(64, 5, 10);
    send_frame(64, 8, 10, -1, 0, 0);
    idle(50);
    send_frame(64, 1, 0, 0, 1);
    idle(50);

    // A start of frame while the frame-end work runs is an overrun
    hold_busy <= 1'b1;
    send_frame(64, 8, 0, -1, 0, 0);
    hold_busy <= 1'b0;
    idle(50);
    send_frame(64, 8, 0);
    send_frame(64, 2, 0, -1, 0, 0);
    idle(50);
    send_frame(64, 8, 0);
    idle(1);
    send_frame(64, 2, 0, -1, 0, 0);
    idle(50);
    send_frame(64, 8, 5);
    idle(50);

    // Reset in mid-frame: the next frame starts clean
    send_frame(64, 3, 0, -1, 0);
    rst_n <= 1'b0;
    model_active = 0;
    run <= 1'b0;
    @(posedge clk) #1;
    rst_n <= 1'b1;
    run <= 1'b1;
    expected_event.delete();
    expected_data.delete();
    expected_x.delete();
    expected_y.delete();
    idle(5);
    send_frame(64, 8, 20);
    idle(50);

    if (expected_event.size() != 0) begin
      $display("ERROR: %0d events missing, next %c", expected_event.size(), expected_event[0]);
      errors++;
    end
    $display("%0d pixels, %0d errors", pixels, errors);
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
