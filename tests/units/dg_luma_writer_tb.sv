module dg_luma_writer_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frame_accepted = 1'b0;
  logic [19:0]  frame_luma_base = '0;
  logic         down_valid = 1'b0;
  logic [7:0]   down_luma = '0;
  logic [9:0]   down_x = '0;
  logic [9:0]   down_y = '0;
  logic         aw_valid;
  logic         aw_ready = 1'b0;
  logic [31:0]  aw_addr;
  logic         w_valid;
  logic         w_ready = 1'b0;
  logic [127:0] w_data;
  logic         w_last;
  logic         overflow;

  dg_luma_writer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .frame_accepted  (frame_accepted),
    .frame_luma_base (frame_luma_base),
    .down_valid      (down_valid),
    .down_luma       (down_luma),
    .down_x          (down_x),
    .down_y          (down_y),
    .aw_valid        (aw_valid),
    .aw_ready        (aw_ready),
    .aw_addr         (aw_addr),
    .w_valid         (w_valid),
    .w_ready         (w_ready),
    .w_data          (w_data),
    .w_last          (w_last),
    .overflow        (overflow),
    .scan_en         (1'b0)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int overflows = 0;
  int bursts = 0;
  logic [7:0] expected [int];
  logic [7:0] memory [int];

  // FABRIC MODEL
  // An address waits aw_stall cycles for its ready; w_ready drops at random when w_random is set.
  int aw_stall = 0;
  bit w_random = 0;
  int waited = 0;
  bit in_burst = 0;
  int burst_address;
  int beat_index;

  always @(posedge clk) begin
    if (overflow) overflows++;

    if (aw_valid && aw_ready) begin
      if (in_burst) begin
        $display("ERROR: address during a burst");
        errors++;
      end
      in_burst = 1;
      burst_address = aw_addr;
      beat_index = 0;
      waited = 0;
      if (aw_addr[5:0] != 0) begin
        $display("ERROR: burst address %h not 64-byte aligned", aw_addr);
        errors++;
      end
    end else if (aw_valid) begin
      waited++;
    end

    if (w_valid && w_ready) begin
      if (!in_burst) begin
        $display("ERROR: data beat before its address");
        errors++;
      end
      for (int byte_index = 0; byte_index < 16; byte_index++) begin
        memory[burst_address + 16 * beat_index + byte_index] = w_data[8*byte_index +: 8];
      end
      if (w_last != (beat_index == 3)) begin
        $display("ERROR: w_last on beat %0d", beat_index);
        errors++;
      end
      beat_index++;
      if (beat_index == 4) begin
        in_burst = 0;
        bursts++;
      end
    end
  end

  always @(negedge clk) begin
    aw_ready <= aw_valid && waited >= aw_stall;
    w_ready <= !w_random || $urandom_range(3) != 0;
  end

  // STIMULUS
  // One downscaled row a line pair: samples back to back on the odd line, then a gap.
  task automatic send_frame(int width, int height, logic [19:0] base, int gap_percent, int stop_row = -1);
    frame_luma_base <= base;
    frame_accepted <= 1'b1;
    @(posedge clk) #1;
    frame_accepted <= 1'b0;
    for (int y = 0; y < height; y++) begin
      if (y == stop_row) break;
      for (int x = 0; x < width; x++) begin
        logic [7:0] luma;
        while ($urandom_range(99) < gap_percent) begin
          down_valid <= 1'b0;
          @(posedge clk) #1;
        end
        luma = 8'($urandom);
        down_valid <= 1'b1;
        down_luma <= luma;
        down_x <= 10'(x);
        down_y <= 10'(y);
        expected[{base, 12'h0} + 1024 * y + x] = luma;
        @(posedge clk) #1;
      end
      down_valid <= 1'b0;
      repeat (width + 20) @(posedge clk) #1;
    end
    down_valid <= 1'b0;
  endtask

  task automatic drain_and_check(bit complete);
    int missing;
    repeat (400) @(posedge clk) #1;
    missing = 0;
    foreach (expected[address]) begin
      if (!memory.exists(address)) begin
        missing++;
      end else if (memory[address] !== expected[address]) begin
        $display("ERROR: byte at %h is %h, expected %h", address, memory[address], expected[address]);
        errors++;
      end
    end
    foreach (memory[address]) begin
      if (!expected.exists(address)) begin
        $display("ERROR: write outside the plane at %h", address);
        errors++;
        break;
      end
    end
    if (complete && missing != 0) begin
      $display("ERROR: %0d bytes never written", missing);
      errors++;
    end
    if (!complete && missing == 0) begin
      $display("ERROR: nothing was discarded");
      errors++;
    end
    expected.delete();
    memory.delete();
  endtask

  initial begin
    repeat (3) @(posedge clk) #1;
    rst_n <= 1'b1;
    @(posedge clk) #1;

    // Full rate on 960-wide rows, with a fabric that answers after 56 cycles
    aw_stall = 56;
    send_frame(960, 6, 20'h12345, 0);
    drain_and_check(1);
    if (overflows != 0) begin
      $display("ERROR: overflow with a 56-cycle stall");
      errors++;
    end

    // Random gaps and data backpressure, other base
    aw_stall = 3;
    w_random = 1;
    send_frame(64, 20, 20'h00ABC, 30);
    drain_and_check(1);
    send_frame(192, 8, 20'hFFF00, 0);
    drain_and_check(1);

    // A long stall overflows once and drops the rest of the frame
    aw_stall = 300;
    w_random = 0;
    send_frame(960, 3, 20'h40000, 0);
    drain_and_check(0);
    if (overflows != 1) begin
      $display("ERROR: %0d overflow pulses, expected 1", overflows);
      errors++;
    end

    // The next frame is written in full again
    aw_stall = 0;
    send_frame(320, 4, 20'h50000, 10);
    drain_and_check(1);

    // A frame cut short, then a complete one: the partial burst is never sent
    send_frame(128, 4, 20'h60000, 0, 2);
    down_valid <= 1'b1;
    down_x <= 10'd0;
    down_y <= 10'd2;
    @(posedge clk) #1;
    down_valid <= 1'b0;
    repeat (400) @(posedge clk) #1;
    foreach (memory[address]) begin
      if (!expected.exists(address)) begin
        $display("ERROR: partial burst written at %h", address);
        errors++;
        break;
      end
    end
    expected.delete();
    memory.delete();
    send_frame(128, 4, 20'h60000, 0);
    drain_and_check(1);

    $display("%0d bursts, %0d errors", bursts, errors);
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
