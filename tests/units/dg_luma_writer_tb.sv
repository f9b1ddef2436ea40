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
  logic         b_done = 1'b0;
  logic         overflow;
  logic         writes_pending;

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
    .b_done          (b_done),
    .overflow        (overflow),
    .writes_pending  (writes_pending),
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

  // WRITE RESPONSES
  // A burst is answered 1 to b_latency cycles after its last beat, in order. While response_credit
  // is not negative, only that many more responses are given.
  int     b_latency = 16;
  int     response_credit = -1;
  longint cycle = 0;
  longint response_due[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (w_valid && w_ready && w_last) begin
      response_due.push_back(cycle + longint'($urandom_range(1, b_latency)));
    end
  end

  always @(negedge clk) begin
    if (response_due.size() > 0 && cycle >= response_due[0] && response_credit != 0) begin
      b_done <= 1'b1;
      void'(response_due.pop_front());
      if (response_credit > 0) response_credit--;
    end else begin
      b_done <= 1'b0;
    end
  end

  // PENDING WRITES
  // A burst counts as pending from the cycle after its last sample is taken until the cycle after
  // its response. After an overflow the bench cannot tell which filled bursts were kept, so
  // filled bursts are followed only while fill_known is set, and then from their address on.
  bit fill_known = 1;
  int filled = 0;
  int sent = 0;
  int answered = 0;
  int pending_errors = 0;
  int pending_high = 0;
  int waiting_high = 0;              // cycles with a filled burst not yet sent
  int limit_errors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      bit expect_high;
      bit expect_low;
      expect_high = sent > answered || (fill_known && filled > answered);
      expect_low = fill_known && filled == answered && sent == answered;
      if ((expect_high && !writes_pending) || (expect_low && writes_pending)) begin
        if (pending_errors < 5) begin
          $display("ERROR cycle %0d: writes_pending %b with %0d filled, %0d sent and %0d answered", cycle,
                   writes_pending, filled, sent, answered);
        end
        pending_errors++;
      end
      pending_high += writes_pending;
      waiting_high += writes_pending && fill_known && filled > sent;

      // Never a burst while 255 wait for their responses
      if (aw_valid && aw_ready) begin
        if (sent - answered >= 255) begin
          if (limit_errors < 5) $display("ERROR cycle %0d: burst sent with %0d unanswered", cycle, sent - answered);
          limit_errors++;
        end
        sent++;
      end
      if (b_done) answered++;
      if (down_valid && down_x[5:0] == 6'd63) filled++;
    end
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

  task automatic drain_and_check(bit complete, int expect_missing = -1);
    int missing;
    repeat (400) @(posedge clk) #1;
    while (response_due.size() > 0) @(posedge clk) #1;
    repeat (4) @(posedge clk) #1;
    if (writes_pending) begin
      $display("ERROR: writes_pending still high after every response");
      errors++;
    end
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
    if (expect_missing >= 0 && missing != expect_missing) begin
      $display("ERROR: %0d bytes never written, expected %0d", missing, expect_missing);
      errors++;
    end
    expected.delete();
    memory.delete();
  endtask

  initial begin
    int first_sent;
    int first_filled;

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
    fill_known = 0;
    send_frame(960, 3, 20'h40000, 0);
    drain_and_check(0);
    filled = sent;
    fill_known = 1;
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

    // Responses 1,000 cycles late: every burst is still written, and pending lasts until the last
    b_latency = 1000;
    send_frame(960, 4, 20'h70000, 0);
    drain_and_check(1);
    b_latency = 16;

    // Responses held: 255 bursts go out, the next two wait in the buffer, and each response
    // lets exactly one more go
    response_credit = 0;
    overflows = 0;
    first_sent = sent;
    first_filled = filled;
    fork
      send_frame(64, 257, 20'h80000, 0);
      begin
        while (filled - first_filled < 257) @(posedge clk) #1;
        repeat (300) @(posedge clk) #1;
        if (sent - first_sent != 255 || sent - answered != 255 || aw_valid) begin
          $display("ERROR: %0d bursts sent with responses held, aw_valid %b", sent - first_sent, aw_valid);
          errors++;
        end
        for (int step = 1; step <= 2; step++) begin
          response_credit = 1;
          repeat (100) @(posedge clk) #1;
          if (sent - first_sent != 255 + step || sent - answered != 255) begin
            $display("ERROR: %0d bursts sent after %0d responses", sent - first_sent, step);
            errors++;
          end
        end
        response_credit = -1;
      end
    join
    drain_and_check(1);
    if (overflows != 0) begin
      $display("ERROR: overflow with 257 bursts and responses held");
      errors++;
    end

    // Held at 255 with more to send, the buffer overflows as on a long stall
    response_credit = 0;
    fill_known = 0;
    send_frame(960, 18, 20'h90000, 0);
    repeat (200) @(posedge clk) #1;
    if (sent - answered != 255 || overflows != 1 || !writes_pending) begin
      $display("ERROR: %0d bursts unanswered, %0d overflow pulses, writes_pending %b while held", sent - answered,
               overflows, writes_pending);
      errors++;
    end
    response_credit = -1;
    drain_and_check(0, (18 * 15 - 257) * 64);
    if (overflows != 1) begin
      $display("ERROR: %0d overflow pulses after the release", overflows);
      errors++;
    end
    filled = sent;
    fill_known = 1;
    send_frame(320, 4, 20'hA0000, 10);
    drain_and_check(1);

    if (pending_high == 0 || waiting_high == 0) begin
      $display("ERROR: writes_pending checked high for %0d cycles, %0d with a burst not yet sent", pending_high,
               waiting_high);
      errors++;
    end
    errors += pending_errors + limit_errors;

    $display("%0d bursts, writes_pending high in %0d cycles (%0d before the address), %0d errors", bursts,
             pending_high, waiting_high, errors);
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
