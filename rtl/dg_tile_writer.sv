// Tile writer: drains one partition at a time, blends sweep 2 with D[prev] and writes W0, W1 and D.
module dg_tile_writer
  import dg_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         test_mode,     // no macro here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         scan_en,

  // DISPATCH, WATCHED
  input  logic                         dispatch_valid,
  input  logic                         dispatch_ready,
  input  logic [1:0]                   dispatch_part,
  input  logic [4:0]                   dispatch_tile_x,
  input  logic [4:0]                   dispatch_tile_y,
  input  logic [1:0]                   dispatch_sweep,

  // TILE SETTINGS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]                  tile_pairs,    // every core column lies inside the frame
  input  logic [10:0]                  tile_lines,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ALPHA_W-1:0]           tile_alpha,
  input  logic                         tile_scene_change,
  input  logic [19:0]                  tile_work_base0,
  input  logic [19:0]                  tile_work_base1,
  input  logic [19:0]                  tile_depth_base,
  input  logic [19:0]                  tile_prev_base,
  input  logic [9:0]                   tile_depth_min,
  input  logic [9:0]                   tile_depth_max,

  // D[PREV] READS
  output logic                         ar_valid,
  input  logic                         ar_ready,
  output logic [AXI_ADDR_W-1:0]        ar_addr,
  output logic [7:0]                   ar_len,
  input  logic                         r_valid,
  output logic                         r_ready,
  input  logic [AXI_DATA_W-1:0]        r_data,
  input  logic                         r_last,

  // WRITES
  output logic                         aw_valid,
  input  logic                         aw_ready,
  output logic [AXI_ADDR_W-1:0]        aw_addr,
  output logic                         w_valid,
  input  logic                         w_ready,
  output logic [AXI_DATA_W-1:0]        w_data,
  output logic                         w_last,
  input  logic                         b_done,

  // TILE-OUT LINKS
  input  logic [PART_COUNT*TOUT_W-1:0] tout_data,
  input  logic [PART_COUNT-1:0]        tout_valid,
  output logic [PART_COUNT-1:0]        tout_ready,

  // STATUS
  output logic [PART_COUNT-1:0]        drain_done,
  output logic                         writes_idle
);

  localparam int QUEUE = PART_COUNT + 1;                  // tiles dispatched and not yet drained
  localparam int SKID = 4;
  localparam int PREV_ROWS = 8;                           // D[prev] rows held or requested
  localparam int ROWS_W = $clog2(PREV_ROWS + 1);
  localparam int BUFFER = 6;                              // write beats held, fewer than two rows
  localparam int HALF_W = SAMPLES_PER_WORD * SAMPLE_W;
  localparam int BEATS = CORE * SAMPLE_W / AXI_DATA_W;    // write beats per core row
  localparam int ROW_BEATS = CORE / SAMPLES_PER_WORD;     // tile-out beats per core row

  logic [9:0] height;

  assign height = tile_lines[10:1];

  // TILE QUEUE
  // Partitions drain in dispatch order, because the loader fills them one after another and
  // every residency takes the same time. The head stays until its last beat is taken, when its
  // partition may already hold the next tile, so the queue has one entry more than partitions.
  logic [1:0] queue_part [QUEUE];
  logic [4:0] queue_x [QUEUE];
  logic [4:0] queue_y [QUEUE];
  logic [2:0] queue_count;
  logic [2:0] queue_push_index;
  logic [1:0] sweep;
  logic       blending;
  logic       dispatch_taken;
  logic       tile_end;
  logic       clk_queue;                    // also the D[prev] requests and the write address

  assign dispatch_taken = dispatch_valid && dispatch_ready;
  assign queue_push_index = queue_count - 3'(tile_end);

  // Sweeps are separated by a barrier on writes_idle, so every queued tile has the same sweep.
  assign blending = sweep == 2'd2 && !tile_scene_change;

  always_ff @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      sweep <= '0;
      for (int i = 0; i < QUEUE; i++) begin
        queue_part[i] <= '0;
        queue_x[i] <= '0;
        queue_y[i] <= '0;
      end
    end else begin
      queue_count <= queue_count + 3'(dispatch_taken) - 3'(tile_end);
      if (dispatch_taken) begin
        sweep <= dispatch_sweep;
      end
      for (int i = 0; i < QUEUE; i++) begin
        if (dispatch_taken && queue_push_index == 3'(i)) begin
          queue_part[i] <= dispatch_part;
          queue_x[i] <= dispatch_tile_x;
          queue_y[i] <= dispatch_tile_y;
        end else if (tile_end && i < QUEUE - 1) begin
          queue_part[i] <= queue_part[i+1];
          queue_x[i] <= queue_x[i+1];
          queue_y[i] <= queue_y[i+1];
        end
      end
    end
  end

  // PIN REGISTERS
  // A link carries beats only while its tile is at the head of the queue, so its data
  // register is clocked only then. The gate takes its enable from a flip-flop, because the
  // link leaves no time for logic after the partition's output.
  logic [PART_COUNT-1:0] pin_valid;
  logic [TOUT_W-1:0]     pin_data [PART_COUNT];
  logic [PART_COUNT-1:0] pin_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= tout_valid;
    end
  end

  for (genvar p = 0; p < PART_COUNT; p++) begin : g_pin
    logic [TOUT_W-1:0] data;
    logic              clk_pin;

    dg_clock_gate u_gate (
      .clk       (clk),
      .enable    (pin_open[p]),
      .scan_en   (scan_en),
      .gated_clk (clk_pin)
    );

    always_ff @(posedge clk_pin) begin
      data <= tout_data[p*TOUT_W +: TOUT_W];
    end

    assign pin_data[p] = data;
  end

  // ACTIVE LINK
  // Only the head tile's link gets ready, so one skid buffer serves all four links.
  logic [1:0]        link;
  logic              link_valid;
  logic [TOUT_W-1:0] link_data;
  logic              active;
  logic [7:0]        captured;
  logic              captured_all;
  logic              clk_count;                // beat counters, open while a beat waits

  assign link = queue_part[0];
  assign link_valid = pin_valid[link];
  assign link_data = pin_data[link];
  assign active = queue_count != '0 && !captured_all;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_open <= '0;
      drain_done <= '0;
    end else begin
      pin_open <= PART_COUNT'(active) << link;
      drain_done <= '0;
      if (link_valid && captured == 8'(CORE_BEATS - 1)) begin
        drain_done[link] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
      captured_all <= 1'b0;
    end else begin
      if (link_valid) begin
        captured <= captured + 8'd1;
      end
      if (tile_end) begin
        captured_all <= 1'b0;
      end else if (link_valid && captured == 8'(CORE_BEATS - 1)) begin
        captured_all <= 1'b1;
      end
    end
  end

  // SKID BUFFER
  // A beat bypasses the buffer when it is empty and the beat is taken at once. Otherwise it
  // enters at entry 0 and the oldest beat sits at entry count-1.
  logic [TOUT_W-1:0] skid [SKID];
  logic [2:0]        skid_count;
  logic [2:0]        skid_next;
  logic              head_valid;
  logic [TOUT_W-1:0] head;
  logic              push;
  logic              pop;
  logic              take;
  logic              clk_skid;

  assign head_valid = skid_count != '0 || link_valid;
  assign head = skid_count != '0 ? skid[2'(skid_count - 3'd1)] : link_data;
  assign push = link_valid && (skid_count != '0 || !take);
  assign pop = take && skid_count != '0;
  assign skid_next = skid_count + 3'(push) - 3'(pop);

  dg_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (clk_skid)
  );

  always_ff @(posedge clk_skid) begin
    skid[0] <= link_data;
    for (int i = 1; i < SKID; i++) begin
      skid[i] <= skid[i-1];
    end
  end

  // Ready stays high only while the buffer is empty after this edge, which leaves four entries
  // for the beats still in flight on the link.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      tout_ready <= '0;
    end else begin
      skid_count <= skid_next;
      for (int p = 0; p < PART_COUNT; p++) begin
        tout_ready[p] <= link == 2'(p) && active && !tile_end && skid_next == '0;
      end
    end
  end

  // CONSUMER
  logic [7:0] beat;                        // beat of the head tile taken next
  logic [9:0] line;
  logic       dropped;
  logic       use_prev;
  logic       half;
  logic       row_last;
  logic       buffer_free;
  logic       prev_ready;
  logic [2:0] buffer_count;
  logic [ROWS_W-1:0] filled;

  assign line = {queue_y[0], beat[7:3]};
  assign dropped = line >= height;
  assign use_prev = blending && !dropped;
  assign half = beat[0];
  assign row_last = beat[2:0] == 3'(ROW_BEATS - 1);
  assign buffer_free = half || buffer_count != 3'(BUFFER);
  assign prev_ready = filled != '0;
  assign take = head_valid && (dropped || (buffer_free && (!blending || prev_ready)));
  assign tile_end = take && beat == 8'(CORE_BEATS - 1);

  dg_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (head_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (take) begin
      beat <= beat + 8'd1;
    end
  end

  // D[PREV] ROWS
  // Each row is a shift register of four beats behind its own clock gate. Read data shifts in
  // at the top and the blend shifts it out at the bottom, so no entry needs a multiplexer.
  localparam int SLOT_W = $clog2(PREV_ROWS);

  logic [AXI_DATA_W-1:0] prev_bottom [PREV_ROWS];
  logic [SLOT_W-1:0]     fill_slot;
  logic [SLOT_W-1:0]     read_slot;
  logic [ROWS_W-1:0]     reserved;
  logic                  prev_shift;
  logic                  row_used;
  logic                  fill_end;
  logic [HALF_W-1:0]     prev_half;
  logic [AXI_DATA_W-1:0] fill_data;

  assign prev_shift = take && use_prev && half;
  assign row_used = prev_shift && row_last;
  assign fill_end = r_valid && r_last;

  // The read bus carries the loader's beats and changes in idle cycles. It is held at zero
  // outside D[prev] beats, so that the top entries of the rows keep their inputs still.
  assign fill_data = r_valid ? r_data : '0;

  for (genvar s = 0; s < PREV_ROWS; s++) begin : g_prev
    logic [AXI_DATA_W-1:0] row [BEATS];
    logic                  clk_row;

    dg_clock_gate u_gate (
      .clk       (clk),
      .enable    ((r_valid && fill_slot == SLOT_W'(s)) || (prev_shift && read_slot == SLOT_W'(s))),
      .scan_en   (scan_en),
      .gated_clk (clk_row)
    );

    always_ff @(posedge clk_row) begin
      row[BEATS-1] <= fill_data;
      for (int k = 0; k < BEATS - 1; k++) begin
        row[k] <= row[k+1];
      end
    end

    assign prev_bottom[s] = row[0];
  end

  always_comb begin
    prev_half = '0;
    for (int s = 0; s < PREV_ROWS; s++) begin
      if (read_slot == SLOT_W'(s)) begin
        prev_half = prev_bottom[s][HALF_W*half +: HALF_W];
      end
    end
  end

  // D[PREV] REQUESTS
  // Rows are requested in drain order, as far ahead into the queue as there are free rows.
  logic [2:0] fetch_index;
  logic [4:0] fetch_row;
  logic [4:0] fetch_x;
  logic [4:0] fetch_y;
  logic [9:0] fetch_line;
  logic       fetch_pending;
  logic       fetch_skip;
  logic       fetch;
  logic       fetch_next_tile;

  always_comb begin
    fetch_x = '0;
    fetch_y = '0;
    for (int i = 0; i < QUEUE; i++) begin
      if (fetch_index == 3'(i)) begin
        fetch_x = queue_x[i];
        fetch_y = queue_y[i];
      end
    end
  end

  assign fetch_line = {fetch_y, fetch_row};
  assign fetch_pending = blending && fetch_index < queue_count;
  assign fetch_skip = fetch_pending && fetch_line >= height;
  assign fetch = fetch_pending && !fetch_skip && reserved != ROWS_W'(PREV_ROWS) && (!ar_valid || ar_ready);
  assign fetch_next_tile = fetch_skip || (fetch && fetch_row == 5'(CORE - 1));

  always_ff @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_row <= '0;
      reserved <= '0;
      ar_addr <= '0;
    end else begin
      fetch_index <= fetch_index + 3'(fetch_next_tile) - 3'(tile_end && fetch_index != '0);
      if (fetch_next_tile) begin
        fetch_row <= '0;
      end else if (fetch) begin
        fetch_row <= fetch_row + 5'd1;
      end
      reserved <= reserved + ROWS_W'(fetch) - ROWS_W'(row_used);
      if (fetch) begin
        ar_addr <= {{tile_prev_base, 1'b0} + 21'(fetch_line), fetch_x, 6'd0};
      end
    end
  end

  always_ff @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      fill_slot <= '0;
      read_slot <= '0;
      filled <= '0;
    end else begin
      if (fill_end) begin
        fill_slot <= fill_slot == SLOT_W'(PREV_ROWS - 1) ? '0 : fill_slot + 1'b1;
      end
      if (row_used) begin
        read_slot <= read_slot == SLOT_W'(PREV_ROWS - 1) ? '0 : read_slot + 1'b1;
      end
      filled <= filled + ROWS_W'(fill_end) - ROWS_W'(row_used);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (fetch) begin
      ar_valid <= 1'b1;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  assign ar_len = 8'(BEATS - 1);
  assign r_ready = 1'b1;

  // BLEND
  // With y_prev = (x << 6) - diff, the blend becomes ((x << 14) + (alpha - 256) * diff + 128) >> 8,
  // so the stage holds x and diff, and the sum comes out of one multiplier tree. Outside the
  // blend alpha is zero, which returns the base (x or x << 6) exactly.
  logic [DEPTH_W-1:0]       depth [SAMPLES_PER_WORD];
  logic [STATE_W-1:0]       base [SAMPLES_PER_WORD];
  logic signed [STATE_W:0]  difference [SAMPLES_PER_WORD];
  logic [DEPTH_W-1:0]       stage_depth [SAMPLES_PER_WORD];
  logic signed [STATE_W:0]  stage_difference [SAMPLES_PER_WORD];
  logic                     stage_valid;
  logic                     stage_half;
  logic signed [ALPHA_W:0]  coefficient;
  logic signed [25:0]       total [SAMPLES_PER_WORD];
  logic [HALF_W-1:0]        blended;
  logic                     stage_load;
  logic                     clk_stage;
  logic [9:0]               row_line;
  logic [4:0]               row_x;

  assign stage_load = take && !dropped;
  assign coefficient = {1'b1, blending ? tile_alpha : ALPHA_W'(0)};

  always_comb begin
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      depth[k] = head[DEPTH_W*k +: DEPTH_W];
      // A dropped row never loads the stage, so the base ignores the row compare, which was
      // the top's slowest path into the subtractor.
      if (blending) begin
        base[k] = prev_half[SAMPLE_W*k +: SAMPLE_W];
      end else if (sweep == 2'd2) begin
        base[k] = {depth[k], 6'd0};
      end else begin
        base[k] = STATE_W'(depth[k]);
      end
      difference[k] = $signed({1'b0, depth[k], 6'd0}) - $signed({1'b0, base[k]});
    end
  end

  dg_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      stage_depth[k] <= depth[k];
      stage_difference[k] <= difference[k];
    end
    if (row_last) begin
      row_line <= line;
      row_x <= queue_x[0];
    end
  end

  always_comb begin
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      total[k] = $signed({2'b00, stage_depth[k], 14'd0}) + coefficient * stage_difference[k] + 26'sd128;
      blended[SAMPLE_W*k +: SAMPLE_W] = total[k][23:8];
    end
  end

  // WRITE BUFFER
  // Beats enter at the top entry, half by half, and move down towards entry 0, which drives
  // w_data. An entry moves whenever any entry below it is free or entry 0 is sent.
  logic [AXI_DATA_W-1:0] buffer [BUFFER];
  logic [BUFFER-1:0]     buffer_valid;
  logic [BUFFER-1:0]     buffer_move;
  logic                  send;

  always_comb begin
    logic hole;
    hole = send;
    for (int e = 0; e < BUFFER - 1; e++) begin
      hole = hole || !buffer_valid[e];
      buffer_move[e] = buffer_valid[e+1] && hole;
    end
    buffer_move[BUFFER-1] = 1'b0;
  end

  for (genvar e = 0; e < BUFFER - 1; e++) begin : g_buffer
    logic [AXI_DATA_W-1:0] data;
    logic                  clk_entry;

    dg_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_move[e]),
      .scan_en   (scan_en),
      .gated_clk (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= buffer[e+1];
    end

    assign buffer[e] = data;
  end

  // The halves of a beat shift into the top entry one after another, behind one gate. A first
  // half is written only while the top entry is free or moves down at the same edge, so the
  // entry is whole once its second half is in.
  logic [HALF_W-1:0] top_low;
  logic [HALF_W-1:0] top_high;
  logic [HALF_W-1:0] limited;               // top_high within DEPTH_LIMITS, below
  logic              clk_top;

  dg_clock_gate u_top_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_top)
  );

  always_ff @(posedge clk_top) begin
    top_high <= blended;
    top_low <= limited;
  end

  assign buffer[BUFFER-1] = {limited, top_low};
  assign w_data = buffer[0];

  // DEPTH LIMITS
  // The limit sits behind top_high, not in front of it, because the multiplier tree already
  // fills the cycle into top_high. A sample is first raised to MIN and then lowered to MAX,
  // so MIN above MAX gives MAX everywhere.
  logic              limit_on;
  logic              limits_crossed;

  assign limit_on = sweep == 2'd2;
  assign limits_crossed = tile_depth_min > tile_depth_max;

  always_comb begin
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      logic [SAMPLE_W-1:0] sample;
      logic                above;
      logic                below;
      sample = top_high[SAMPLE_W*k +: SAMPLE_W];
      above = limit_on && (sample[SAMPLE_W-1 -: DEPTH_W] > tile_depth_max || limits_crossed);
      below = limit_on && sample[SAMPLE_W-1 -: DEPTH_W] < tile_depth_min;
      if (above) begin
        limited[SAMPLE_W*k +: SAMPLE_W] = {tile_depth_max, 6'h3F};
      end else if (below) begin
        limited[SAMPLE_W*k +: SAMPLE_W] = {tile_depth_min, 6'h00};
      end else begin
        limited[SAMPLE_W*k +: SAMPLE_W] = sample;
      end
    end
  end

  // Room is claimed with the first half of a beat, so the top entry is free or moves down
  // whenever a first half is written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_half <= 1'b0;
      buffer_valid <= '0;
      buffer_count <= '0;
    end else begin
      stage_valid <= stage_load;
      stage_half <= half;
      for (int e = 0; e < BUFFER - 1; e++) begin
        if (buffer_move[e]) begin
          buffer_valid[e] <= 1'b1;
        end else if (e == 0 ? send : buffer_move[e-1]) begin
          buffer_valid[e] <= 1'b0;
        end
      end
      if (stage_valid && stage_half) begin
        buffer_valid[BUFFER-1] <= 1'b1;
      end else if (buffer_move[BUFFER-2]) begin
        buffer_valid[BUFFER-1] <= 1'b0;
      end
      buffer_count <= buffer_count + 3'(stage_load && !half) - 3'(send);
    end
  end

  // WRITES
  // A row goes out once its four beats sit in entries 0 to 3, so its data follows the address
  // without a gap. The buffer holds less than two rows, so row_line is not overwritten before
  // the address has been issued.
  logic        issue;
  logic        sending;                    // address issued, data not yet sent
  logic        address_taken;
  logic [1:0]  write_beat;
  logic [7:0]  responses;                  // bursts awaiting their write response
  logic [19:0] write_base;

  assign issue = !sending && buffer_valid[BEATS-1:0] == '1;
  assign send = w_valid && w_ready;
  assign w_valid = address_taken;
  assign w_last = write_beat == 2'(BEATS - 1);

  always_comb begin
    case (sweep)
      2'd0: write_base = tile_work_base0;
      2'd1: write_base = tile_work_base1;
      default: write_base = tile_depth_base;
    endcase
  end

  // The tile queue, the D[prev] requests and row slots, and aw_addr share one gate. Each
  // changes a few times a row at most, and separate gates slow the simulation for little power.
  dg_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (dispatch_taken || tile_end || fetch || fetch_skip || fill_end || row_used || issue),
    .scan_en   (scan_en),
    .gated_clk (clk_queue)
  );

  always_ff @(posedge clk_queue or negedge rst_n) begin
    if (!rst_n) begin
      aw_addr <= '0;
    end else if (issue) begin
      aw_addr <= {{write_base, 1'b0} + 21'(row_line), row_x, 6'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      address_taken <= 1'b0;
      aw_valid <= 1'b0;
      write_beat <= '0;
      responses <= '0;
    end else begin
      if (issue) begin
        sending <= 1'b1;
        aw_valid <= 1'b1;
      end else if (aw_ready) begin
        aw_valid <= 1'b0;
      end
      if (aw_valid && aw_ready) begin
        address_taken <= 1'b1;
      end else if (send && w_last) begin
        address_taken <= 1'b0;
        sending <= 1'b0;
      end
      if (send) begin
        write_beat <= write_beat + 2'd1;
      end
      responses <= responses + 8'(aw_valid && aw_ready) - 8'(b_done);
    end
  end

  assign writes_idle = queue_count == '0 && !stage_valid && buffer_count == '0 && !aw_valid
                       && responses == '0;

  // CHECKS
  queue_overflow : assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 3'(QUEUE));
  skid_overflow : assert property (@(posedge clk) disable iff (!rst_n) skid_count <= 3'(SKID));
  idle_links : assert property (@(posedge clk) disable iff (!rst_n) (pin_valid & ~(PART_COUNT'(active) << link)) == '0);
  buffer_overrun : assert property (@(posedge clk) disable iff (!rst_n) !(stage_valid && !stage_half && buffer_valid[BUFFER-1] && !buffer_move[BUFFER-2]));
  fill_room : assert property (@(posedge clk) disable iff (!rst_n) !(r_valid && filled == reserved));

endmodule
