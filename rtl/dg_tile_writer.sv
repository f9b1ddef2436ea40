// Tile writer: takes the cores from the partitions, applies the temporal blend and writes W0, W1 and D.
module dg_tile_writer
  import dg_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic                         scan_en,

  // DISPATCH, WATCHED
  input  logic                         dispatch_valid,
  input  logic                         dispatch_ready,
  input  logic [1:0]                   dispatch_part,
  input  logic [4:0]                   dispatch_tile_x,
  input  logic [4:0]                   dispatch_tile_y,
  input  logic [1:0]                   dispatch_sweep,

  // TILE SETTINGS
  input  logic [10:0]                  tile_pairs,
  input  logic [10:0]                  tile_lines,
  input  logic [ALPHA_W-1:0]           tile_alpha,
  input  logic                         tile_scene_change,
  input  logic [19:0]                  tile_work_base0,
  input  logic [19:0]                  tile_work_base1,
  input  logic [19:0]                  tile_depth_base,
  input  logic [19:0]                  tile_prev_base,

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

  localparam int SLOTS = 6;                 // core rows held at once
  localparam int SKID = 4;
  localparam int ROW_SAMPLES = CORE;
  localparam int SEGMENTS = CORE / SAMPLES_PER_WORD;
  localparam int BEAT_SAMPLES = AXI_DATA_W / SAMPLE_W;
  localparam int BEATS = ROW_SAMPLES / BEAT_SAMPLES;
  localparam int SLOT_W = $clog2(SLOTS);

  typedef enum logic [1:0] {
    FREE,
    FETCH,
    OPEN,
    FULL
  } slot_state_t;

  logic       clk_data;
  logic [7:0] beat [PART_COUNT];           // beats of this core already taken
  logic [PART_COUNT-1:0] take;
  logic [9:0] height;

  assign height = tile_lines[10:1];

  // DATAPATH CLOCK
  // Opens whenever any beat, row or response is held, which covers every datapath write.
  dg_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (!writes_idle),
    .scan_en   (scan_en),
    .gated_clk (clk_data)
  );

  // TILES HELD BY THE PARTITIONS
  // A new tile can be dispatched while the last beats of the one before still wait in the skid
  // buffer, so the dispatch goes to a second set that takes over at the first beat of its core.
  logic [4:0] next_tile_x [PART_COUNT];
  logic [4:0] next_tile_y [PART_COUNT];
  logic [1:0] next_sweep [PART_COUNT];
  logic [4:0] held_tile_x [PART_COUNT];
  logic [4:0] held_tile_y [PART_COUNT];
  logic [1:0] held_sweep [PART_COUNT];
  logic [4:0] link_tile_x [PART_COUNT];
  logic [4:0] link_tile_y [PART_COUNT];
  logic [1:0] link_sweep [PART_COUNT];
  logic       dispatch_taken;

  assign dispatch_taken = dispatch_valid && dispatch_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PART_COUNT; p++) begin
        next_tile_x[p] <= '0;
        next_tile_y[p] <= '0;
        next_sweep[p] <= '0;
        held_tile_x[p] <= '0;
        held_tile_y[p] <= '0;
        held_sweep[p] <= '0;
      end
    end else begin
      if (dispatch_taken) begin
        next_tile_x[dispatch_part] <= dispatch_tile_x;
        next_tile_y[dispatch_part] <= dispatch_tile_y;
        next_sweep[dispatch_part] <= dispatch_sweep;
      end
      for (int p = 0; p < PART_COUNT; p++) begin
        if (take[p] && beat[p] == '0) begin
          held_tile_x[p] <= next_tile_x[p];
          held_tile_y[p] <= next_tile_y[p];
          held_sweep[p] <= next_sweep[p];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PART_COUNT; p++) begin
      link_tile_x[p] = beat[p] == '0 ? next_tile_x[p] : held_tile_x[p];
      link_tile_y[p] = beat[p] == '0 ? next_tile_y[p] : held_tile_y[p];
      link_sweep[p] = beat[p] == '0 ? next_sweep[p] : held_sweep[p];
    end
  end

  // PIN REGISTERS
  logic [PART_COUNT-1:0] pin_valid;
  logic [TOUT_W-1:0]     pin_data [PART_COUNT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= '0;
    end else begin
      pin_valid <= tout_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PART_COUNT; p++) begin
      pin_data[p] <= tout_data[p*TOUT_W +: TOUT_W];
    end
  end

  // SKID BUFFERS
  // A beat bypasses its buffer when the buffer is empty and the beat is taken at once. Otherwise
  // it enters at entry 0, and the oldest beat sits at entry count-1.
  logic [TOUT_W-1:0]     skid [PART_COUNT][SKID];
  logic [2:0]            skid_count [PART_COUNT];
  logic [PART_COUNT-1:0] push;
  logic [PART_COUNT-1:0] pop;
  logic [PART_COUNT-1:0] head_valid;
  logic [TOUT_W-1:0]     head [PART_COUNT];
  logic [2:0]            skid_next [PART_COUNT];

  always_comb begin
    for (int p = 0; p < PART_COUNT; p++) begin
      head_valid[p] = skid_count[p] != '0 || pin_valid[p];
      head[p] = skid_count[p] != '0 ? skid[p][2'(skid_count[p] - 3'd1)] : pin_data[p];
      pop[p] = take[p] && skid_count[p] != '0;
      push[p] = pin_valid[p] && (skid_count[p] != '0 || !take[p]);
      skid_next[p] = skid_count[p] + 3'(push[p]) - 3'(pop[p]);
    end
  end

  always_ff @(posedge clk_data) begin
    for (int p = 0; p < PART_COUNT; p++) begin
      if (push[p]) begin
        skid[p][0] <= pin_data[p];
        for (int i = 1; i < SKID; i++) begin
          skid[p][i] <= skid[p][i-1];
        end
      end
    end
  end

  // Ready stays high only while the buffer will be empty after this edge, which leaves room for
  // the beats still in flight on the link.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tout_ready <= '0;
      for (int p = 0; p < PART_COUNT; p++) begin
        skid_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PART_COUNT; p++) begin
        skid_count[p] <= skid_next[p];
        tout_ready[p] <= skid_next[p] == '0;
      end
    end
  end

  // DRAIN COUNT
  logic [7:0] captured [PART_COUNT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_done <= '0;
      for (int p = 0; p < PART_COUNT; p++) begin
        captured[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PART_COUNT; p++) begin
        drain_done[p] <= pin_valid[p] && captured[p] == 8'(CORE_BEATS - 1);
        if (pin_valid[p]) begin
          captured[p] <= captured[p] + 8'd1;
        end
      end
    end
  end

  // HEAD BEAT DECODE
  logic [4:0]            head_row [PART_COUNT];
  logic [2:0]            head_segment [PART_COUNT];
  logic [9:0]            head_line [PART_COUNT];
  logic [PART_COUNT-1:0] dropped;
  logic [PART_COUNT-1:0] blending;

  always_comb begin
    for (int p = 0; p < PART_COUNT; p++) begin
      head_row[p] = beat[p][7:3];
      head_segment[p] = beat[p][2:0];
      head_line[p] = {link_tile_y[p], head_row[p]};
      dropped[p] = head_line[p] >= height;
      blending[p] = link_sweep[p] == 2'd2 && !tile_scene_change;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PART_COUNT; p++) begin
        beat[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PART_COUNT; p++) begin
        if (take[p]) begin
          beat[p] <= beat[p] + 8'd1;
        end
      end
    end
  end

  // ROW SLOTS
  slot_state_t       slot_state [SLOTS];
  logic [1:0]        slot_link [SLOTS];
  logic [4:0]        slot_row [SLOTS];
  logic [9:0]        slot_line [SLOTS];
  logic [4:0]        slot_tile_x [SLOTS];
  logic [1:0]        slot_sweep [SLOTS];
  logic [SAMPLE_W-1:0] slot_data [SLOTS][ROW_SAMPLES];

  logic              free_any;
  logic [SLOT_W-1:0] free_slot;

  always_comb begin
    free_any = 1'b0;
    free_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_state[s] == FREE) begin
        free_any = 1'b1;
        free_slot = SLOT_W'(s);
      end
    end
  end

  // A beat goes to the open slot of its link and row
  logic [PART_COUNT-1:0] found;
  logic [SLOT_W-1:0]     found_slot [PART_COUNT];

  always_comb begin
    for (int p = 0; p < PART_COUNT; p++) begin
      found[p] = 1'b0;
      found_slot[p] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_state[s] == OPEN && slot_link[s] == 2'(p) && slot_row[s] == head_row[p]) begin
          found[p] = 1'b1;
          found_slot[p] = SLOT_W'(s);
        end
      end
    end
  end

  // PREFETCH OF D[PREV]
  // Rows are fetched for one partition at a time, in dispatch order, which is the order in which
  // the partitions drain. A read is issued only into a free slot, so read data is never refused.
  logic [1:0]        queue [PART_COUNT];
  logic [2:0]        queue_count;
  logic [4:0]        fetch_row;
  logic [1:0]        fetch_link;
  logic [9:0]        fetch_line;
  logic              fetch_end;
  logic              fetch_skip;
  logic              fetch;
  logic              queue_push;
  logic              queue_pop;

  assign fetch_link = queue[0];
  assign fetch_line = {next_tile_y[fetch_link], fetch_row};
  assign fetch_skip = fetch_line >= height;
  assign queue_push = dispatch_taken && dispatch_sweep == 2'd2 && !tile_scene_change;
  assign fetch = queue_count != '0 && !fetch_skip && free_any && (!ar_valid || ar_ready);
  assign fetch_end = fetch && fetch_row == 5'(CORE - 1);
  assign queue_pop = (queue_count != '0 && fetch_skip) || fetch_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      fetch_row <= '0;
      for (int i = 0; i < PART_COUNT; i++) begin
        queue[i] <= '0;
      end
    end else begin
      if (queue_pop) begin
        for (int i = 0; i < PART_COUNT - 1; i++) begin
          queue[i] <= queue[i+1];
        end
        fetch_row <= '0;
      end else if (fetch) begin
        fetch_row <= fetch_row + 5'd1;
      end
      if (queue_push) begin
        queue[2'(queue_count - 3'(queue_pop))] <= dispatch_part;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      ar_addr <= '0;
    end else if (fetch) begin
      ar_valid <= 1'b1;
      ar_addr <= {{tile_prev_base, 1'b0} + 21'(fetch_line), next_tile_x[fetch_link], 6'd0};
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  assign ar_len = 8'(BEATS - 1);

  // Slots waiting for read data, oldest first
  logic [SLOT_W-1:0] reading [SLOTS];
  logic [2:0]        reading_count;
  logic [1:0]        read_beat;
  logic              read_take;
  logic              read_done;

  assign r_ready = 1'b1;
  assign read_take = r_valid;
  assign read_done = read_take && r_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_count <= '0;
      read_beat <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        reading[i] <= '0;
      end
    end else begin
      if (read_done) begin
        for (int i = 0; i < SLOTS - 1; i++) begin
          reading[i] <= reading[i+1];
        end
        read_beat <= '0;
      end else if (read_take) begin
        read_beat <= read_beat + 2'd1;
      end
      if (fetch) begin
        reading[3'(reading_count - 3'(read_done))] <= free_slot;
      end
      reading_count <= reading_count + 3'(fetch) - 3'(read_done);
    end
  end

  // ARBITRATION
  // One beat a cycle is taken from the links whose beat can go on, in rotating order.
  logic [PART_COUNT-1:0] ready_to_go;
  logic [1:0]            last_grant;
  logic                  grant;
  logic [1:0]            grant_link;
  logic                  allocate;

  always_comb begin
    for (int p = 0; p < PART_COUNT; p++) begin
      ready_to_go[p] = head_valid[p] && (dropped[p] || found[p]
                       || (!blending[p] && head_segment[p] == '0 && free_any && !fetch));
    end

    grant = 1'b0;
    grant_link = '0;
    for (int i = PART_COUNT; i >= 1; i--) begin
      if (ready_to_go[2'(last_grant + 2'(i))]) begin
        grant = 1'b1;
        grant_link = 2'(last_grant + 2'(i));
      end
    end

    take = '0;
    take[grant_link] = grant;
  end

  assign allocate = grant && !dropped[grant_link] && !found[grant_link];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else if (grant) begin
      last_grant <= grant_link;
    end
  end

  // BLEND PIPELINE
  logic              blend_valid [3];
  logic [SLOT_W-1:0] blend_slot [3];
  logic [2:0]        blend_segment [3];
  logic              blend_use_prev;

  logic [SLOT_W-1:0]   grant_slot;
  logic [TOUT_W-1:0]   grant_beat;
  logic [DEPTH_W-1:0]  depth [SAMPLES_PER_WORD];
  logic [STATE_W-1:0]  base_first [SAMPLES_PER_WORD];
  logic [DEPTH_W-1:0]  depth_first [SAMPLES_PER_WORD];
  logic [STATE_W-1:0]  base_second [SAMPLES_PER_WORD];
  logic signed [16:0]  difference [SAMPLES_PER_WORD];
  logic [STATE_W-1:0]  base_third [SAMPLES_PER_WORD];
  logic signed [16:0]  step [SAMPLES_PER_WORD];
  logic [STATE_W-1:0]  blended [SAMPLES_PER_WORD];
  logic                use_prev_first;
  logic [4:0]          grant_sample;

  assign grant_slot = found[grant_link] ? found_slot[grant_link] : free_slot;
  assign grant_beat = head[grant_link];
  assign grant_sample = {head_segment[grant_link], 2'd0};
  assign blend_use_prev = blending[grant_link];

  always_comb begin
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      depth[k] = grant_beat[DEPTH_W*k +: DEPTH_W];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        blend_valid[i] <= 1'b0;
        blend_slot[i] <= '0;
        blend_segment[i] <= '0;
      end
    end else begin
      blend_valid[0] <= grant && !dropped[grant_link];
      blend_slot[0] <= grant_slot;
      blend_segment[0] <= head_segment[grant_link];
      for (int i = 1; i < 3; i++) begin
        blend_valid[i] <= blend_valid[i-1];
        blend_slot[i] <= blend_slot[i-1];
        blend_segment[i] <= blend_segment[i-1];
      end
    end
  end

  // Stage 1: D[prev] from the slot, or the plain target for W and for a scene change
  always_ff @(posedge clk_data) begin
    use_prev_first <= blend_use_prev;
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      depth_first[k] <= depth[k];
      if (blend_use_prev) begin
        base_first[k] <= slot_data[grant_slot][grant_sample + 5'(k)];
      end else if (link_sweep[grant_link] == 2'd2) begin
        base_first[k] <= {depth[k], 6'd0};
      end else begin
        base_first[k] <= STATE_W'(depth[k]);
      end
    end
  end

  // Stage 2: guarded difference
  always_ff @(posedge clk_data) begin
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      base_second[k] <= base_first[k];
      if (use_prev_first) begin
        difference[k] <= $signed({1'b0, depth_first[k], 6'd0}) - $signed({1'b0, base_first[k]});
      end else begin
        difference[k] <= '0;
      end
    end
  end

  // Stage 3: product rounded to six fraction bits
  always_ff @(posedge clk_data) begin
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      base_third[k] <= base_second[k];
      step[k] <= 17'(($signed({1'b0, tile_alpha}) * difference[k] + 25'sd128) >>> 8);
    end
  end

  always_comb begin
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      blended[k] = 16'($signed({1'b0, base_third[k]}) + step[k]);
    end
  end

  // SLOT CONTROL
  logic              row_complete;
  logic [SLOT_W-1:0] full_queue [SLOTS];
  logic [2:0]        full_count;
  logic              write_release;

  assign row_complete = blend_valid[2] && blend_segment[2] == 3'(SEGMENTS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_state[s] <= FREE;
        slot_link[s] <= '0;
        slot_row[s] <= '0;
        slot_line[s] <= '0;
        slot_tile_x[s] <= '0;
        slot_sweep[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (fetch && free_slot == SLOT_W'(s)) begin
          slot_state[s] <= FETCH;
          slot_link[s] <= fetch_link;
          slot_row[s] <= fetch_row;
          slot_line[s] <= fetch_line;
          slot_tile_x[s] <= next_tile_x[fetch_link];
          slot_sweep[s] <= 2'd2;
        end else if (allocate && free_slot == SLOT_W'(s)) begin
          slot_state[s] <= OPEN;
          slot_link[s] <= grant_link;
          slot_row[s] <= head_row[grant_link];
          slot_line[s] <= head_line[grant_link];
          slot_tile_x[s] <= link_tile_x[grant_link];
          slot_sweep[s] <= link_sweep[grant_link];
        end else if (read_done && reading[0] == SLOT_W'(s)) begin
          slot_state[s] <= OPEN;
        end else if (row_complete && blend_slot[2] == SLOT_W'(s)) begin
          slot_state[s] <= FULL;
        end else if (write_release && full_queue[0] == SLOT_W'(s)) begin
          slot_state[s] <= FREE;
        end
      end
    end
  end

  // SLOT DATA
  always_ff @(posedge clk_data) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int i = 0; i < ROW_SAMPLES; i++) begin
        if (read_take && reading[0] == SLOT_W'(s) && 2'(i / BEAT_SAMPLES) == read_beat) begin
          slot_data[s][i] <= r_data[SAMPLE_W*(i % BEAT_SAMPLES) +: SAMPLE_W];
        end else if (blend_valid[2] && blend_slot[2] == SLOT_W'(s)
                     && 3'(i / SAMPLES_PER_WORD) == blend_segment[2]) begin
          slot_data[s][i] <= blended[i % SAMPLES_PER_WORD];
        end
      end
    end
  end

  // WRITES
  // A row goes out once all of its samples are held: address first, then its four beats.
  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_ADDRESS,
    WRITE_DATA
  } write_state_t;

  write_state_t      write_state;
  logic [1:0]        write_beat;
  logic [7:0]        responses;            // write bursts awaiting their response
  logic [SLOT_W-1:0] write_slot;
  logic [19:0]       write_base;

  assign write_slot = full_queue[0];
  assign write_release = write_state == WRITE_DATA && w_ready && write_beat == 2'(BEATS - 1);

  always_comb begin
    case (slot_sweep[write_slot])
      2'd0: write_base = tile_work_base0;
      2'd1: write_base = tile_work_base1;
      default: write_base = tile_depth_base;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_count <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        full_queue[i] <= '0;
      end
    end else begin
      if (write_release) begin
        for (int i = 0; i < SLOTS - 1; i++) begin
          full_queue[i] <= full_queue[i+1];
        end
      end
      if (row_complete) begin
        full_queue[3'(full_count - 3'(write_release))] <= blend_slot[2];
      end
      full_count <= full_count + 3'(row_complete) - 3'(write_release);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_beat <= '0;
      aw_valid <= 1'b0;
      aw_addr <= '0;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (full_count != '0) begin
            write_state <= WRITE_ADDRESS;
            aw_valid <= 1'b1;
            aw_addr <= {{write_base, 1'b0} + 21'(slot_line[write_slot]), slot_tile_x[write_slot], 6'd0};
          end
        end
        WRITE_ADDRESS: begin
          if (aw_ready) begin
            aw_valid <= 1'b0;
            write_state <= WRITE_DATA;
            write_beat <= '0;
          end
        end
        default: begin
          if (w_ready) begin
            write_beat <= write_beat + 2'd1;
            if (write_beat == 2'(BEATS - 1)) begin
              write_state <= WRITE_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign w_valid = write_state == WRITE_DATA;
  assign w_last = write_beat == 2'(BEATS - 1);

  always_comb begin
    for (int i = 0; i < BEAT_SAMPLES; i++) begin
      w_data[SAMPLE_W*i +: SAMPLE_W] = slot_data[write_slot][{write_beat, 3'(i)}];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      responses <= '0;
    end else begin
      responses <= responses + 8'(aw_valid && aw_ready) - 8'(b_done);
    end
  end

  // IDLE
  logic slots_free;

  always_comb begin
    slots_free = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] != FREE) begin
        slots_free = 1'b0;
      end
    end
  end

  always_comb begin
    writes_idle = slots_free && pin_valid == '0 && responses == '0 && queue_count == '0
                  && !blend_valid[0] && !blend_valid[1] && !blend_valid[2];
    for (int p = 0; p < PART_COUNT; p++) begin
      if (skid_count[p] != '0) begin
        writes_idle = 1'b0;
      end
    end
  end

  // CHECKS
  for (genvar p = 0; p < PART_COUNT; p++) begin : g_checks
    skid_overflow : assert property (@(posedge clk) skid_count[p] <= 3'(SKID));
  end

endmodule
