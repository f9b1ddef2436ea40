// Tile loader: fetches luma and depth rows, adds the prior and local cues, and sends tiles to the partitions.
module dg_tile_loader
  import dg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,

  // DISPATCH
  input  logic                        dispatch_valid,
  output logic                        dispatch_ready,
  input  logic [1:0]                  dispatch_part,
  input  logic [4:0]                  dispatch_tile_x,
  input  logic [4:0]                  dispatch_tile_y,
  input  logic [1:0]                  dispatch_sweep,

  // TILE SETTINGS
  input  logic [10:0]                 tile_pairs,
  input  logic [10:0]                 tile_lines,
  input  logic [63:0]                 tile_lut,
  input  logic [LAMBDA_W-1:0]         tile_lambda,
  input  logic [7:0]                  tile_gain_luma,
  input  logic [7:0]                  tile_gain_contrast,
  input  logic [19:0]                 tile_luma_base,
  input  logic [19:0]                 tile_work_base0,
  input  logic [19:0]                 tile_work_base1,

  // TEMPLATE STORE
  output logic                        template_request,
  output logic [7:0]                  template_point,
  input  logic                        template_grant,
  input  logic                        template_valid,
  input  logic [63:0]                 template_read_data,

  // READS
  output logic                        ar_valid,
  input  logic                        ar_ready,
  output logic [AXI_ADDR_W-1:0]       ar_addr,
  output logic [7:0]                  ar_len,
  input  logic                        r_valid,
  output logic                        r_ready,
  input  logic [AXI_DATA_W-1:0]       r_data,
  input  logic                        r_last,

  // TILE-IN LINKS
  output logic [PART_COUNT*TIN_W-1:0] tin_data,
  output logic [PART_COUNT-1:0]       tin_valid,
  input  logic [PART_COUNT-1:0]       tin_ready,
  output logic [PART_COUNT-1:0]       load_started
);

  localparam logic [3:0] LAST_WORD = 4'(WORDS_PER_ROW - 1);
  localparam logic [5:0] LAST_ROW = 6'(TILE - 1);

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    HEADER,
    ROWS
  } state_t;

  // Lane selection on the way out, for the columns that repeat the frame edge
  typedef enum logic [2:0] {
    SEND_WORD,
    SEND_LEFT_FIRST,                          // all lanes from lane 2
    SEND_LEFT_SECOND,                         // lanes 0 and 1 from lane 2
    SEND_RIGHT_FIRST,                         // lanes 2 and 3 from lane 1
    SEND_RIGHT_SECOND,                        // all lanes from lane 1 of the word before
    SEND_LUT,
    SEND_WINDOW
  } send_t;

  state_t state;
  logic   accept;
  logic   advance;                            // the pipeline moves on at this edge
  logic   request;                            // a row burst is requested at this edge

  // TILE SPACING
  // A sweep 2 tile starts at least 950 cycles after the one before. Back to back, the first
  // loads of the sweep would overlap the drains that follow, and the read channel cannot carry
  // a load and the writer's D[prev] rows at once.
  localparam logic [9:0] SPACING = 10'd950;

  logic [9:0] spacing_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_left <= '0;
    end else if (accept && dispatch_sweep == 2'd2) begin
      spacing_left <= SPACING;
    end else if (spacing_left != '0) begin
      spacing_left <= spacing_left - 10'd1;
    end
  end

  assign dispatch_ready = state == IDLE && spacing_left == '0;
  assign accept = dispatch_valid && dispatch_ready;

  // TILE GEOMETRY
  logic       tile_clk;
  logic [1:0] part;
  logic [1:0] sweep;
  logic       first_sweep;
  logic [4:0] tile_x;
  logic [4:0] tile_y;
  logic       left;
  logic       right;
  logic [5:0] row_first;                      // tile rows inside the frame
  logic [5:0] row_last;
  logic [9:0] height;
  logic [4:0] columns;
  logic [9:0] bottom;
  logic [5:0] row_first_next;
  logic [5:0] row_last_next;
  logic [9:0] line_first_next;

  assign height = tile_lines[10:1];
  assign columns = tile_pairs[9:5];
  assign bottom = height + 10'd5 - {dispatch_tile_y, 5'd0};
  assign row_first_next = dispatch_tile_y == '0 ? 6'(HALO) : '0;
  assign row_last_next = bottom < 10'(LAST_ROW) ? bottom[5:0] : LAST_ROW;
  assign line_first_next = dispatch_tile_y == '0 ? '0 : {dispatch_tile_y, 5'd0} - 10'(HALO);

  // The tile registers share a gate with the read requests below.
  dg_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (accept || request),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    if (accept) begin
      part <= dispatch_part;
      sweep <= dispatch_sweep;
      first_sweep <= dispatch_sweep == 2'd0;
      tile_x <= dispatch_tile_x;
      tile_y <= dispatch_tile_y;
      left <= dispatch_tile_x == '0;
      right <= dispatch_tile_x == columns - 5'd1;
      row_first <= row_first_next;
      row_last <= row_last_next;
    end
  end

  // ROW FETCH
  // Sweep 0 fetches luma from one row above to one row below the tile rows inside the
  // frame, sweeps 1 and 2 fetch luma and then depth for the rows inside. Rows beyond the
  // frame are sent again from the store rather than fetched.
  logic [5:0]         fetch_left;             // rows still to request
  logic signed [10:0] fetch_line;
  logic               fetch_depth;            // the luma burst of this row is out
  logic [4:0]         outstanding;
  logic               burst_done;
  logic [9:0]         line;
  logic [19:0]        work_base;

  assign burst_done = r_valid && r_ready && r_last;
  assign request = state != IDLE && fetch_left != '0 && outstanding != 5'(MAX_READS)
                   && (!ar_valid || ar_ready);
  assign work_base = sweep == 2'd1 ? tile_work_base0 : tile_work_base1;

  always_comb begin
    if (fetch_line < 0) begin
      line = '0;
    end else if (fetch_line >= $signed({1'b0, height})) begin
      line = height - 10'd1;
    end else begin
      line = fetch_line[9:0];
    end
  end

  always_ff @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_left <= '0;
      fetch_line <= '0;
      fetch_depth <= 1'b0;
      ar_addr <= '0;
      ar_len <= '0;
    end else begin
      if (accept) begin
        if (dispatch_sweep == 2'd0) begin
          fetch_left <= (row_last_next - row_first_next) + 6'd3;
          fetch_line <= $signed({1'b0, line_first_next}) - 11'sd1;
        end else begin
          fetch_left <= (row_last_next - row_first_next) + 6'd1;
          fetch_line <= $signed({1'b0, line_first_next});
        end
        fetch_depth <= 1'b0;
      end else begin
        if (fetch_depth) begin
          ar_addr <= {{work_base, 1'b0} + 21'(line), left ? 11'd0 : {tile_x, 6'd0} - 11'd16};
          ar_len <= 8'd5;
          fetch_depth <= 1'b0;
          fetch_left <= fetch_left - 6'd1;
          fetch_line <= fetch_line + 11'sd1;
        end else begin
          ar_addr <= {{tile_luma_base, 2'b0} + 22'(line), left ? 10'd0 : {tile_x, 5'd0} - 10'd16};
          ar_len <= 8'd3;
          if (first_sweep) begin
            fetch_left <= fetch_left - 6'd1;
            fetch_line <= fetch_line + 11'sd1;
          end else begin
            fetch_depth <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      ar_valid <= 1'b0;
    end else begin
      if (request) begin
        ar_valid <= 1'b1;
      end else if (ar_ready && !accept) begin
        ar_valid <= 1'b0;
      end
      outstanding <= outstanding + 5'(request) - 5'(burst_done);
    end
  end

  // ROW RECEIVE
  // A row is complete after four luma beats, and in sweeps 1 and 2 six depth beats more.
  // The beats of a left tile go one slot further, because it is fetched from column 0.
  // The first three depth beats go straight into the row being sent, so each waits until
  // the words that read its slot are out, or the row is finished with.
  logic       row_full;
  logic [3:0] row_beat;
  logic       beat_in;
  logic       luma_beat;
  logic [3:0] luma_write;
  logic [5:0] depth_write;
  logic [2:0] depth_slot;
  logic [3:0] slot_word;                      // last word that reads the depth slot
  logic       slot_free;
  logic       load;
  logic       below_valid;
  logic       moving;
  logic       step;
  logic [3:0] word;

  assign depth_slot = 3'(row_beat - 4'd4) + 3'(left);
  assign slot_word = {depth_slot, 1'b1};
  assign slot_free = depth_slot >= 3'd3 || !below_valid
                     || (moving && (word > slot_word || (word == slot_word && step)));
  assign r_ready = state != IDLE && !row_full && (row_beat < 4'd4 || slot_free);
  assign beat_in = r_valid && r_ready;
  assign luma_beat = beat_in && row_beat < 4'd4;

  assign luma_write[0] = luma_beat && row_beat == 4'd0;
  assign luma_write[1] = luma_beat && row_beat == (left ? 4'd0 : 4'd1);
  assign luma_write[2] = luma_beat && row_beat == (left ? 4'd1 : 4'd2);
  assign luma_write[3] = luma_beat && row_beat == (left || right ? 4'd2 : 4'd3);

  for (genvar k = 0; k < 6; k++) begin : g_depth_write
    assign depth_write[k] = beat_in && row_beat >= 4'd4 && depth_slot == 3'(k);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_full <= 1'b0;
      row_beat <= '0;
    end else begin
      if (beat_in) begin
        if (row_beat == (first_sweep ? 4'd3 : 4'd9)) begin
          row_beat <= '0;
          row_full <= 1'b1;
        end else begin
          row_beat <= row_beat + 4'd1;
        end
      end else if (load) begin
        row_full <= 1'b0;
      end
    end
  end

  // ROW SEQUENCE
  // Sweep 0 first passes two rows through the store without sending them, so that the
  // window holds the rows above, at and below tile row 0. A row that is sent again
  // rotates in place, and a row that moves on is replaced by the incoming row at its end.
  logic [1:0] prime;                          // rows still to pass before sending
  logic [5:0] row;
  logic       second_header;
  logic       row_end;
  logic       points_ready;
  logic       issue_word;
  logic       issue_header;

  assign moving = state == FILL || (row >= row_first && row < row_last);
  assign step = below_valid && (state == FILL ? prime != '0 && (prime != 2'd1 || word != 4'd5 || points_ready)
                                              : state == ROWS && advance);
  assign row_end = step && word == LAST_WORD;
  assign load = row_full && (!below_valid || (row_end && moving));
  assign issue_word = step && state == ROWS;
  assign issue_header = state == HEADER && advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      prime <= '0;
      below_valid <= 1'b0;
      word <= '0;
      row <= '0;
      second_header <= 1'b0;
    end else begin
      if (load) begin
        below_valid <= 1'b1;
      end else if (row_end && moving) begin
        below_valid <= 1'b0;
      end

      if (step) begin
        word <= word == LAST_WORD ? '0 : word + 4'd1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            state <= FILL;
            prime <= dispatch_sweep == 2'd0 ? 2'd2 : 2'd0;
            below_valid <= 1'b0;
            row <= '0;
            second_header <= 1'b0;
          end
        end

        FILL: begin
          if (row_end) begin
            prime <= prime - 2'd1;
          end
          if (prime == '0 && below_valid) begin
            state <= HEADER;
          end
        end

        HEADER: begin
          if (advance) begin
            second_header <= 1'b1;
            if (second_header) begin
              state <= ROWS;
            end
          end
        end

        default: begin
          if (row_end) begin
            row <= row + 6'd1;
            if (row == LAST_ROW) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // ROW STORE
  logic [7:0]         above [6];
  logic [7:0]         centre [6];
  logic [7:0]         below [6];
  logic [DEPTH_W-1:0] depth [SAMPLES_PER_WORD];
  logic               left_word;

  assign left_word = left && word == '0;

  // The read bus also carries the writer's beats and changes in idle cycles. It is held at zero
  // outside this unit's beats, so that the inputs of the row store stay still.
  logic [AXI_DATA_W-1:0] beat_data;

  assign beat_data = r_valid ? r_data : '0;

  // The window rows and the prior both move on with a step of sweep 0, under one gate.
  logic step_clk;

  dg_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (step && first_sweep),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  dg_tile_loader_rows u_rows (
    .clk         (clk),
    .scan_en     (scan_en),
    .first_sweep (first_sweep),
    .left        (left),
    .right       (right),
    .r_data      (beat_data),
    .luma_write  (luma_write),
    .depth_write (depth_write),
    .step_clk    (step_clk),
    .load        (load),
    .hold        (!moving),
    .word        (word),
    .left_word   (left_word),
    .above       (above),
    .centre      (centre),
    .below       (below),
    .depth       (depth)
  );

  // PRIOR
  // Only sweep 0 uses the prior, so it steps in sweep 0 alone.
  logic [10:0] prior [SAMPLES_PER_WORD];

  dg_tile_loader_prior u_prior (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (accept && dispatch_sweep == 2'd0),
    .tile_x             (dispatch_tile_x),
    .first_line         (line_first_next),
    .even               (!tile_x[0]),
    .template_request   (template_request),
    .template_point     (template_point),
    .template_grant     (template_grant),
    .template_valid     (template_valid),
    .template_read_data (template_read_data),
    .points_ready       (points_ready),
    .step               (step && first_sweep),
    .step_clk           (step_clk),
    .word               (word),
    .live               (first_sweep && moving && (state == ROWS || prime == 2'd1)),
    .prior              (prior)
  );

  // PIPELINE
  // A stage loads only when a word enters it, and every stage holds while the word at the end
  // waits for its link.
  logic [2:1]            stage_clk;
  logic [2:1]            stage_load;
  logic [PART_COUNT-1:0] ready_seen;
  logic                  launch;
  logic                  valid [1:2];
  send_t                 sum_send;           // stage 1, beside the column sums
  logic [1:0]            sum_target;
  logic                  sum_cues;
  send_t                 send;               // stage 2
  logic [1:0]            target;
  logic                  cues;               // the word carries the local cues of sweep 0
  send_t                 send_next;

  assign launch = valid[2] && ready_seen[target];
  assign advance = !valid[2] || ready_seen[target];
  assign stage_load[1] = issue_word || issue_header;
  assign stage_load[2] = advance && valid[1];

  always_comb begin
    send_next = SEND_WORD;
    if (state == HEADER) begin
      send_next = second_header ? SEND_WINDOW : SEND_LUT;
    end else if (left && word == 4'd0) begin
      send_next = SEND_LEFT_FIRST;
    end else if (left && word == 4'd1) begin
      send_next = SEND_LEFT_SECOND;
    end else if (right && word == LAST_WORD - 4'd1) begin
      send_next = SEND_RIGHT_FIRST;
    end else if (right && word == LAST_WORD) begin
      send_next = SEND_RIGHT_SECOND;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid[1] <= 1'b0;
      valid[2] <= 1'b0;
    end else if (advance) begin
      valid[1] <= stage_load[1];
      valid[2] <= valid[1];
    end
  end

  dg_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (stage_load[1]),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[1])
  );

  dg_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage_load[2]),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[2])
  );

  always_ff @(posedge stage_clk[1]) begin
    sum_send <= send_next;
    sum_target <= part;
    sum_cues <= first_sweep;
  end

  always_ff @(posedge stage_clk[2]) begin
    send <= sum_send;
    target <= sum_target;
    cues <= sum_cues;
  end

  // STAGE 1: COLUMN SUMS AND PRIOR
  // The centre luma also gives the guide. After sweep 0 the guide comes from the row being
  // sent and the loaded depth takes the place of the prior.
  logic [9:0]        column_sum [6];
  logic signed [8:0] rise [6];
  logic [7:0]        luma [SAMPLES_PER_WORD];
  logic [10:0]       base [SAMPLES_PER_WORD];

  always_ff @(posedge stage_clk[1]) begin
    for (int j = 0; j < 6; j++) begin
      column_sum[j] <= 10'(above[j]) + {1'b0, centre[j], 1'b0} + 10'(below[j]);
      rise[j] <= $signed({1'b0, below[j]}) - $signed({1'b0, above[j]});
    end
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      luma[k] <= first_sweep ? centre[k + 1] : below[k + 1];
      base[k] <= first_sweep ? prior[k] : 11'(depth[k]);
    end
  end

  // STAGE 2: GRADIENT MAGNITUDE AND LUMA TERM
  // A term (gain * x) >> 6 plus an integer p is (gain * x + 64 p) >> 6, so each gain
  // product and the sum that follows it are one multiply-accumulate.
  logic [7:0]          magnitude [SAMPLES_PER_WORD];
  logic signed [11:0]  partial [SAMPLES_PER_WORD];
  logic [GUIDE_W-1:0]  guide [SAMPLES_PER_WORD];
  logic signed [7:0]   gain_luma;
  logic signed [7:0]   gain_contrast;

  assign gain_luma = sum_cues ? $signed(tile_gain_luma) : '0;
  assign gain_contrast = cues ? $signed(tile_gain_contrast) : '0;

  always_ff @(posedge stage_clk[2]) begin
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      logic signed [10:0] gradient_x;
      logic signed [10:0] gradient_y;
      logic [10:0]        sum;
      logic signed [17:0] scaled;
      gradient_x = $signed({1'b0, column_sum[k + 2]}) - $signed({1'b0, column_sum[k]});
      gradient_y = 11'(rise[k]) + (11'(rise[k + 1]) <<< 1) + 11'(rise[k + 2]);
      // |g| = (g ^ s) + s with s the sign, so both magnitudes fold into one add
      sum = 11'(gradient_x ^ {11{gradient_x[10]}}) + 11'(gradient_y ^ {11{gradient_y[10]}})
            + 11'(gradient_x[10]) + 11'(gradient_y[10]);
      magnitude[k] <= sum[10:8] != '0 ? 8'd255 : sum[7:0];
      scaled = gain_luma * $signed({~luma[k][7], luma[k][6:0]}) + $signed({1'b0, base[k], 6'd0});
      partial[k] <= 12'(scaled >>> 6);
      guide[k] <= luma[k][7:2];
    end
  end

  // OUTPUT WORD
  logic [TIN_W-1:0]    link_word;
  logic [SAMPLE_W-1:0] sample [SAMPLES_PER_WORD];
  logic [SAMPLE_W-1:0] sent [SAMPLES_PER_WORD];
  logic [TIN_W-1:0]    word_out;
  logic [TIN_W-1:0]    header;
  logic [5:0]          column_first;
  logic [5:0]          column_last;

  assign column_first = left ? 6'(HALO) : '0;
  assign column_last = right ? 6'(CORE + HALO - 1) : LAST_ROW;

  always_comb begin
    header = '0;
    header[H1_LAMBDA_LSB +: LAMBDA_W] = tile_lambda;
    header[H1_X_FIRST_LSB +: 6] = column_first;
    header[H1_X_LAST_LSB +: 6] = column_last;
    header[H1_Y_FIRST_LSB +: 6] = row_first;
    header[H1_Y_LAST_LSB +: 6] = row_last;
    header[H1_SWEEP_LSB +: 2] = sweep;
    header[H1_TILE_X_LSB +: 5] = tile_x;
    header[H1_TILE_Y_LSB +: 5] = tile_y;

    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      logic signed [18:0] scaled;
      logic signed [12:0] total;
      logic [DEPTH_W-1:0] limited;
      scaled = gain_contrast * $signed({1'b0, magnitude[k]}) + $signed({partial[k], 6'd0});
      total = 13'(scaled >>> 6);
      if (total < 0) begin
        limited = '0;
      end else if (total > 13'sd1023) begin
        limited = 10'd1023;
      end else begin
        limited = total[DEPTH_W-1:0];
      end
      sample[k] = {guide[k], limited};
      sent[k] = link_word[SAMPLE_W*k +: SAMPLE_W];
    end

    case (send)
      SEND_LUT: word_out = tile_lut;
      SEND_WINDOW: word_out = header;
      SEND_LEFT_FIRST: word_out = {4{sample[2]}};
      SEND_LEFT_SECOND: word_out = {sample[3], sample[2], sample[2], sample[2]};
      SEND_RIGHT_FIRST: word_out = {sample[1], sample[1], sample[1], sample[0]};
      SEND_RIGHT_SECOND: word_out = {4{sent[1]}};
      default: word_out = {sample[3], sample[2], sample[1], sample[0]};
    endcase
  end

  // TILE-IN LINKS
  // One word register feeds all four links, and only the link whose valid is set takes it.
  logic launch_clk;

  assign tin_data = {PART_COUNT{link_word}};

  dg_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    link_word <= word_out;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      tin_valid <= '0;
      load_started <= '0;
    end else begin
      ready_seen <= tin_ready;
      for (int p = 0; p < PART_COUNT; p++) begin
        tin_valid[p] <= launch && target == 2'(p);
        load_started[p] <= launch && target == 2'(p) && send == SEND_LUT;
      end
    end
  end

endmodule
