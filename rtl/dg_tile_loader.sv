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

  localparam int WINDOW = TILE + 2;          // samples per stored row, one beyond each side of the tile
  localparam int SLICE = SAMPLES_PER_WORD + 2;
  localparam int LAST_WORD = WORDS_PER_ROW - 1;
  localparam int LAST_ROW = TILE - 1;
  localparam int POINTS = 12;                // template points around one tile, 4 rows of 3
  localparam int V_W = 22;                   // prior field times 64

  typedef enum logic [2:0] {
    IDLE,
    PRIME,
    HEADER_LUT,
    HEADER_WINDOW,
    ROWS
  } state_t;

  typedef enum logic [1:0] {
    KIND_DATA,
    KIND_LUT,
    KIND_WINDOW
  } kind_t;

  state_t state;
  logic   clk_data;
  logic   busy;
  logic   accept;
  logic   advance;                           // the pipeline moves on at this edge

  assign dispatch_ready = state == IDLE;
  assign accept = dispatch_valid && dispatch_ready;

  // TILE GEOMETRY
  logic [1:0]        part;
  logic [1:0]        sweep;
  logic              first_sweep;
  logic [4:0]        tile_x;
  logic [4:0]        tile_y;
  logic              left;
  logic              right;
  logic [5:0]        row_first;               // first tile row inside the frame
  logic [5:0]        row_last;                // last tile row inside the frame
  logic [5:0]        column_last;
  logic [3:0]        grid_column;
  logic signed [10:0] left_column;            // frame column of tile column 0
  logic [9:0]        height;
  logic [4:0]        columns;
  logic [9:0]        bottom;

  assign height = tile_lines[10:1];
  assign columns = tile_pairs[9:5];
  assign bottom = height + 10'd5 - {dispatch_tile_y, 5'd0};

  // Geometry of the tile being accepted, for the fetch counters
  logic [5:0] row_first_next;
  logic [5:0] row_last_next;
  logic [9:0] line_first_next;

  assign row_first_next = dispatch_tile_y == '0 ? 6'(HALO) : '0;
  assign row_last_next = bottom < 10'(LAST_ROW) ? bottom[5:0] : 6'(LAST_ROW);
  assign line_first_next = dispatch_tile_y == '0 ? '0 : {dispatch_tile_y, 5'd0} - 10'(HALO);

  always_ff @(posedge clk_data) begin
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
      column_last <= dispatch_tile_x == columns - 5'd1 ? 6'(CORE + HALO - 1) : 6'(LAST_ROW);
      grid_column <= dispatch_tile_x == '0 ? '0 : 4'(({dispatch_tile_x, 5'd0} - 10'(HALO)) >> 6);
      left_column <= $signed({1'b0, dispatch_tile_x, 5'd0}) - 11'sd6;
    end
  end

  // DATAPATH CLOCK
  dg_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (busy || dispatch_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_data)
  );

  // ROW FETCH
  // Sweep 0 fetches the luma rows from one above to one below the tile rows inside the frame,
  // sweeps 1 and 2 the rows inside the frame, luma and then depth. Rows beyond the frame repeat
  // the edge row on the way out, so they are never fetched.
  logic [5:0]         fetch_left;              // rows still to request
  logic signed [10:0] fetch_line;
  logic               fetch_depth;             // the luma burst of this row is out
  logic [4:0]         outstanding;
  logic               request;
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_left <= '0;
      fetch_line <= '0;
      fetch_depth <= 1'b0;
      outstanding <= '0;
      ar_valid <= 1'b0;
      ar_addr <= '0;
      ar_len <= '0;
    end else begin
      if (state == IDLE && accept) begin
        if (dispatch_sweep == 2'd0) begin
          fetch_left <= (row_last_next - row_first_next) + 6'd3;
          fetch_line <= $signed({1'b0, line_first_next}) - 11'sd1;
        end else begin
          fetch_left <= (row_last_next - row_first_next) + 6'd1;
          fetch_line <= $signed({1'b0, line_first_next});
        end
        fetch_depth <= 1'b0;
      end else if (request) begin
        ar_valid <= 1'b1;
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
      end else if (ar_ready) begin
        ar_valid <= 1'b0;
      end
      outstanding <= outstanding + 5'(request) - 5'(burst_done);
    end
  end

  // Byte of the four fetched luma beats that holds window entry j
  function automatic int luma_source(int j, logic at_left, logic at_right);
    if (at_left) begin
      return j > 7 ? j - 7 : 0;
    end else if (at_right) begin
      return j + 9 < 47 ? j + 9 : 47;
    end
    return j + 9;
  endfunction

  // Sample of the six fetched depth beats that holds window entry j
  function automatic int depth_source(int j, logic at_left, logic at_right);
    if (at_left) begin
      return j > 7 ? j - 7 : 0;
    end else if (at_right) begin
      return j + 1 < 39 ? j + 1 : 39;
    end
    return j + 1;
  endfunction

  // ROW RECEIVE
  // Incoming luma goes to the next-row store N and depth to C, both already clamped to the frame:
  // entry j holds frame column clamp(left_column - 1 + j). The stored rows move on together.
  logic [7:0]         store_next [WINDOW];     // N: incoming luma
  logic [7:0]         store_below [WINDOW];    // B
  logic [DEPTH_W-1:0] store_centre [WINDOW];   // C: centre luma, or incoming depth after sweep 0
  logic [DEPTH_W-1:0] store_above [WINDOW];    // A: upper luma, or current depth after sweep 0
  logic               row_full;
  logic [3:0]         row_beat;
  logic               beat_in;
  logic               shift_rows;

  assign r_ready = state != IDLE && !row_full;
  assign beat_in = r_valid && r_ready;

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
      end else if (shift_rows) begin
        row_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_data) begin
    for (int j = 0; j < WINDOW; j++) begin
      if (beat_in && row_beat < 4'd4 && row_beat[1:0] == 2'(luma_source(j, left, right) / 16)) begin
        store_next[j] <= r_data[8*(luma_source(j, left, right) % 16) +: 8];
      end
      if (shift_rows) begin
        store_below[j] <= store_next[j];
        store_above[j] <= store_centre[j];
      end
      if (shift_rows && first_sweep) begin
        store_centre[j] <= DEPTH_W'(store_below[j]);
      end else if (beat_in && row_beat >= 4'd4
                   && row_beat - 4'd4 == 4'(depth_source(j, left, right) / 8)) begin
        store_centre[j] <= r_data[SAMPLE_W*(depth_source(j, left, right) % 8) +: DEPTH_W];
      end
    end
  end

  // TEMPLATE POINTS
  // The twelve grid points around the tile are read once per tile in sweep 0, after the grid
  // row of the first frame row has been found by repeated subtraction.
  logic [15:0] points [POINTS];
  logic [3:0]  point_asked;
  logic [3:0]  point_got;
  logic        dividing;
  logic [9:0]  divide_rest;
  logic [3:0]  grid_row;
  logic        points_ready;
  logic [3:0]  ask_row;
  logic [3:0]  ask_column;
  logic [4:0]  ask_row_sum;
  logic [4:0]  ask_column_sum;

  assign ask_row_sum = 5'(grid_row) + 5'(point_asked / 4'd3);
  assign ask_column_sum = 5'(grid_column) + 5'(point_asked % 4'd3);
  assign ask_row = ask_row_sum > 5'd15 ? 4'd15 : ask_row_sum[3:0];
  assign ask_column = ask_column_sum > 5'd15 ? 4'd15 : ask_column_sum[3:0];
  assign template_point = {ask_row, ask_column};
  assign points_ready = point_got == 4'(POINTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      divide_rest <= '0;
      grid_row <= '0;
      point_asked <= '0;
      point_got <= '0;
      template_request <= 1'b0;
    end else begin
      if (accept) begin
        dividing <= dispatch_sweep == 2'd0;
        divide_rest <= line_first_next;
        grid_row <= '0;
        point_asked <= '0;
        point_got <= dispatch_sweep == 2'd0 ? '0 : 4'(POINTS);
      end else if (dividing) begin
        if (divide_rest >= 10'(GRID_DY)) begin
          divide_rest <= divide_rest - 10'(GRID_DY);
          grid_row <= grid_row + 4'd1;
        end else begin
          dividing <= 1'b0;
          template_request <= 1'b1;
        end
      end
      if (template_request && template_grant) begin
        point_asked <= point_asked + 4'd1;
        if (point_asked == 4'(POINTS - 1)) begin
          template_request <= 1'b0;
        end
      end
      if (template_valid && !points_ready) begin
        point_got <= point_got + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_data) begin
    if (template_valid && !points_ready) begin
      points[point_got] <= template_read_data[63:48];
    end
  end

  // ROW PRIOR
  // For each tile row the prior is first interpolated down the three grid columns,
  // V = P[j] * (64 - fy) + P[j+1] * fy, one column a cycle through a three-stage pipeline.
  // The two column slopes are then taken, and the row set waits until its first word passes.
  logic              v_ready;                  // v_next holds the row that goes out next
  logic              v_running;
  logic              v_finished;
  logic [5:0]        v_row;
  logic [5:0]        v_remainder;              // frame row modulo 36
  logic [1:0]        v_grid;                   // grid row relative to the first one
  logic [5:0]        v_fraction;
  logic [1:0]        v_column;
  logic [2:0]        v_stage_valid;
  logic [1:0]        v_stage_column [3];
  logic signed [16:0] v_difference;
  logic [15:0]       v_base [2];
  logic signed [22:0] v_product;
  logic [V_W-1:0]    v_column_value [3];
  logic [V_W-1:0]    v_next_base [2];
  logic signed [V_W:0] v_next_slope [2];
  logic [V_W-1:0]    v_base_row [2];
  logic signed [V_W:0] v_slope_row [2];
  logic              v_start;
  logic              v_capture;
  logic [3:0]        v_point;
  logic [14:0]       v_scaled;

  assign v_start = first_sweep && state != IDLE && points_ready && !v_ready && !v_running
                   && !v_finished;
  assign v_point = 4'(v_grid) * 4'd3 + 4'(v_column);
  assign v_scaled = 15'(v_remainder) * 15'd455;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      v_ready <= 1'b0;
      v_running <= 1'b0;
      v_finished <= 1'b0;
      v_row <= '0;
      v_remainder <= '0;
      v_grid <= '0;
      v_column <= '0;
      v_stage_valid <= '0;
    end else begin
      if (accept) begin
        v_ready <= 1'b0;
        v_running <= 1'b0;
        v_finished <= 1'b0;
        v_row <= '0;
        v_grid <= '0;
      end else if (dividing) begin
        v_remainder <= 6'(divide_rest);
      end else begin
        if (v_start) begin
          v_running <= 1'b1;
          v_column <= '0;
        end else if (v_running && v_column != 2'd3) begin
          v_column <= v_column + 2'd1;
        end

        v_stage_valid <= {v_stage_valid[1:0], v_running && v_column != 2'd3};

        if (v_stage_valid[2] && v_stage_column[2] == 2'd2) begin
          v_running <= 1'b0;
          v_ready <= 1'b1;
        end

        if (v_capture) begin
          v_ready <= 1'b0;
          v_row <= v_row + 6'd1;
          if (v_row == 6'(LAST_ROW)) begin
            v_finished <= 1'b1;
          end
          if (v_row >= row_first && v_row < row_last) begin
            if (v_remainder == 6'(GRID_DY - 1)) begin
              v_remainder <= '0;
              v_grid <= v_grid + 2'd1;
            end else begin
              v_remainder <= v_remainder + 6'd1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk_data) begin
    if (v_start) begin
      v_fraction <= v_scaled[13:8];
    end

    // Column pipeline
    v_stage_column[0] <= v_column;
    v_stage_column[1] <= v_stage_column[0];
    v_stage_column[2] <= v_stage_column[1];
    v_difference <= $signed({1'b0, points[v_point + 4'd3]}) - $signed({1'b0, points[v_point]});
    v_base[0] <= points[v_point];
    v_product <= v_difference * $signed({1'b0, v_fraction});
    v_base[1] <= v_base[0];
    if (v_stage_valid[1]) begin
      v_column_value[v_stage_column[1]] <= V_W'($signed({1'b0, v_base[1], 6'd0}) + v_product);
    end

    // Slopes of the two grid cells
    if (v_stage_valid[2] && v_stage_column[2] == 2'd2) begin
      v_next_base[0] <= v_column_value[0];
      v_next_base[1] <= v_column_value[1];
      v_next_slope[0] <= $signed({1'b0, v_column_value[1]}) - $signed({1'b0, v_column_value[0]});
      v_next_slope[1] <= $signed({1'b0, v_column_value[2]}) - $signed({1'b0, v_column_value[1]});
    end

    if (v_capture) begin
      v_base_row <= v_next_base;
      v_slope_row <= v_next_slope;
    end
  end

  // WORD ISSUE
  // Tile row r is built from the stored rows of frame row clamp(32 ty - 6 + r). The rows move on
  // only while that frame row moves, so edge rows are sent again without a new fetch.
  logic [1:0]  prime_left;
  logic [5:0]  row;
  logic [3:0]  word;
  logic        shift_due;
  logic        issue;
  logic        issue_data;
  logic        row_moves;
  logic        word_last;

  assign row_moves = row >= row_first && row < row_last;
  assign word_last = word == 4'(LAST_WORD);
  assign issue_data = state == ROWS && advance && !shift_due
                      && !(word == '0 && first_sweep && !v_ready);
  assign issue = issue_data || (advance && (state == HEADER_LUT || state == HEADER_WINDOW));

  always_comb begin
    shift_rows = 1'b0;
    if (state == PRIME && prime_left != '0 && row_full) begin
      shift_rows = 1'b1;
    end else if (state == ROWS && shift_due && row_full) begin
      shift_rows = 1'b1;
    end else if (issue_data && word_last && row_moves && row_full) begin
      shift_rows = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      prime_left <= '0;
      row <= '0;
      word <= '0;
      shift_due <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= PRIME;
            prime_left <= dispatch_sweep == 2'd0 ? 2'd3 : 2'd1;
            row <= '0;
            word <= '0;
            shift_due <= 1'b0;
          end
        end

        PRIME: begin
          if (shift_rows) begin
            prime_left <= prime_left - 2'd1;
          end
          if (prime_left == '0 && (!first_sweep || v_ready)) begin
            state <= HEADER_LUT;
          end
        end

        HEADER_LUT: begin
          if (advance) begin
            state <= HEADER_WINDOW;
          end
        end

        HEADER_WINDOW: begin
          if (advance) begin
            state <= ROWS;
          end
        end

        default: begin
          if (shift_due && row_full) begin
            shift_due <= 1'b0;
          end
          if (issue_data) begin
            if (word_last) begin
              word <= '0;
              row <= row + 6'd1;
              shift_due <= row_moves && !row_full;
              if (row == 6'(LAST_ROW)) begin
                state <= IDLE;
              end
            end else begin
              word <= word + 4'd1;
            end
          end
        end
      endcase
    end
  end

  // ISSUE STAGE
  // Words of an edge tile take their values from the nearest sample inside the frame, which
  // may sit in the next word (left edge) or the word before (right edge). The word is therefore
  // computed at the clamped word position and each lane picks its source lane on the way out.
  logic [3:0]         compute_word;
  logic [5:0]         column_first;
  logic signed [10:0] word_column;

  assign column_first = left ? 6'(HALO) : '0;
  assign compute_word = (left && word == '0) ? 4'd1 : (right && word == 4'(LAST_WORD)) ? 4'(LAST_WORD - 1) : word;
  assign word_column = left_column + $signed({5'd0, compute_word, 2'd0});

  logic                p0_valid;
  kind_t               p0_kind;
  logic [1:0]          p0_part;
  logic                p0_first;
  logic [1:0]          p0_source [SAMPLES_PER_WORD];
  logic                p0_cell [SAMPLES_PER_WORD];
  logic [5:0]          p0_fraction [SAMPLES_PER_WORD];
  logic [7:0]          p0_above [SLICE];
  logic [7:0]          p0_centre [SLICE];
  logic [7:0]          p0_below [SLICE];
  logic [DEPTH_W-1:0]  p0_depth [SLICE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p0_kind <= KIND_DATA;
      p0_part <= '0;
      p0_first <= 1'b0;
    end else if (advance) begin
      p0_valid <= issue;
      p0_kind <= state == HEADER_LUT ? KIND_LUT : state == HEADER_WINDOW ? KIND_WINDOW : KIND_DATA;
      p0_part <= part;
      p0_first <= issue_data && word == '0 && first_sweep;
    end
  end

  always_ff @(posedge clk_data) begin
    if (advance) begin
      for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
        logic [5:0]          column;
        logic [5:0]          clamped;
        logic signed [10:0] frame_column;
        column = {word, 2'(k)};
        if (column < column_first) begin
          clamped = column_first;
        end else if (column > column_last) begin
          clamped = column_last;
        end else begin
          clamped = column;
        end
        p0_source[k] <= 2'(clamped - {compute_word, 2'd0});
        frame_column = word_column + 11'(k);
        p0_cell[k] <= frame_column[9:6] != grid_column;
        p0_fraction[k] <= frame_column[5:0];
      end
      for (int i = 0; i < SLICE; i++) begin
        p0_above[i] <= store_above[{compute_word, 2'd0} + 6'(i)][7:0];
        p0_centre[i] <= store_centre[{compute_word, 2'd0} + 6'(i)][7:0];
        p0_below[i] <= store_below[{compute_word, 2'd0} + 6'(i)];
        p0_depth[i] <= store_above[{compute_word, 2'd0} + 6'(i)];
      end
    end
  end

  assign v_capture = advance && p0_valid && p0_first;

  // STAGE 1: COLUMN SUMS AND LUMA TERM
  logic                p1_valid;
  kind_t               p1_kind;
  logic [1:0]          p1_part;
  logic [1:0]          p1_source [SAMPLES_PER_WORD];
  logic                p1_cell [SAMPLES_PER_WORD];
  logic [5:0]          p1_fraction [SAMPLES_PER_WORD];
  logic [9:0]          p1_sum [SLICE];
  logic signed [8:0]   p1_rise [SLICE];
  logic signed [16:0]  p1_luma [SAMPLES_PER_WORD];
  logic [GUIDE_W-1:0]  p1_guide [SAMPLES_PER_WORD];

  always_ff @(posedge clk_data) begin
    if (advance) begin
      p1_kind <= p0_kind;
      p1_part <= p0_part;
      p1_source <= p0_source;
      p1_cell <= p0_cell;
      p1_fraction <= p0_fraction;
      for (int i = 0; i < SLICE; i++) begin
        p1_sum[i] <= 10'(p0_above[i]) + {1'b0, p0_centre[i], 1'b0} + 10'(p0_below[i]);
        p1_rise[i] <= $signed({1'b0, p0_below[i]}) - $signed({1'b0, p0_above[i]});
      end
      for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
        if (first_sweep) begin
          p1_luma[k] <= $signed(tile_gain_luma) * (17'($signed({1'b0, p0_centre[k+1]})) - 17'sd128);
          p1_guide[k] <= p0_centre[k+1][7:2];
        end else begin
          p1_luma[k] <= 17'(p0_depth[k+1]);
          p1_guide[k] <= p0_below[k+1][7:2];
        end
      end
    end
  end

  // STAGE 2: GRADIENTS AND PRIOR PRODUCT
  logic                p2_valid;
  kind_t               p2_kind;
  logic [1:0]          p2_part;
  logic [1:0]          p2_source [SAMPLES_PER_WORD];
  logic signed [10:0]  p2_gx [SAMPLES_PER_WORD];
  logic signed [10:0]  p2_gy [SAMPLES_PER_WORD];
  logic signed [28:0]  p2_product [SAMPLES_PER_WORD];
  logic [V_W-1:0]      p2_base [SAMPLES_PER_WORD];
  logic signed [10:0]  p2_luma [SAMPLES_PER_WORD];
  logic [GUIDE_W-1:0]  p2_guide [SAMPLES_PER_WORD];

  always_ff @(posedge clk_data) begin
    if (advance) begin
      p2_kind <= p1_kind;
      p2_part <= p1_part;
      p2_source <= p1_source;
      p2_guide <= p1_guide;
      for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
        p2_gx[k] <= $signed({1'b0, p1_sum[k+2]}) - $signed({1'b0, p1_sum[k]});
        p2_gy[k] <= 11'(p1_rise[k]) + (11'(p1_rise[k+1]) <<< 1) + 11'(p1_rise[k+2]);
        if (first_sweep) begin
          p2_product[k] <= v_slope_row[p1_cell[k]] * $signed({1'b0, p1_fraction[k]});
          p2_base[k] <= v_base_row[p1_cell[k]];
          p2_luma[k] <= 11'(p1_luma[k] >>> 6);
        end else begin
          // The loaded depth rides the prior path, as a base whose interpolation returns it
          p2_product[k] <= '0;
          p2_base[k] <= {p1_luma[k][DEPTH_W-1:0], 12'd0};
          p2_luma[k] <= '0;
        end
      end
    end
  end

  // STAGE 3: MAGNITUDE AND PRIOR
  logic                p3_valid;
  kind_t               p3_kind;
  logic [1:0]          p3_part;
  logic [1:0]          p3_source [SAMPLES_PER_WORD];
  logic [10:0]         p3_magnitude [SAMPLES_PER_WORD];
  logic [DEPTH_W-1:0]  p3_prior [SAMPLES_PER_WORD];
  logic signed [10:0]  p3_luma [SAMPLES_PER_WORD];
  logic [GUIDE_W-1:0]  p3_guide [SAMPLES_PER_WORD];

  always_ff @(posedge clk_data) begin
    if (advance) begin
      p3_kind <= p2_kind;
      p3_part <= p2_part;
      p3_source <= p2_source;
      p3_guide <= p2_guide;
      p3_luma <= p2_luma;
      for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
        logic [28:0] numerator;
        // |g| = (g ^ s) + s with s the sign, so both magnitudes fold into one add
        p3_magnitude[k] <= 11'(p2_gx[k] ^ {11{p2_gx[k][10]}}) + 11'(p2_gy[k] ^ {11{p2_gy[k][10]}})
                           + 11'(p2_gx[k][10]) + 11'(p2_gy[k][10]);
        numerator = 29'({p2_base[k], 6'd0}) + 29'(p2_product[k]) + 29'(1 << 17);
        p3_prior[k] <= numerator[27:18];
      end
    end
  end

  // STAGE 4: CONTRAST TERM
  logic                p4_valid;
  kind_t               p4_kind;
  logic [1:0]          p4_part;
  logic [1:0]          p4_source [SAMPLES_PER_WORD];
  logic signed [15:0]  p4_contrast [SAMPLES_PER_WORD];
  logic signed [11:0]  p4_partial [SAMPLES_PER_WORD];
  logic [GUIDE_W-1:0]  p4_guide [SAMPLES_PER_WORD];

  always_ff @(posedge clk_data) begin
    if (advance) begin
      p4_kind <= p3_kind;
      p4_part <= p3_part;
      p4_source <= p3_source;
      p4_guide <= p3_guide;
      for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
        logic [7:0] limited;
        limited = p3_magnitude[k][10:8] != '0 ? 8'd255 : p3_magnitude[k][7:0];
        if (first_sweep) begin
          p4_contrast[k] <= $signed(tile_gain_contrast) * $signed({1'b0, limited});
        end else begin
          p4_contrast[k] <= '0;
        end
        p4_partial[k] <= $signed({2'b0, p3_prior[k]}) + 12'(p3_luma[k]);
      end
    end
  end

  // STAGE 5: SUM AND CLAMP
  logic                p5_valid;
  kind_t               p5_kind;
  logic [1:0]          p5_part;
  logic [1:0]          p5_source [SAMPLES_PER_WORD];
  logic [DEPTH_W-1:0]  p5_depth [SAMPLES_PER_WORD];
  logic [GUIDE_W-1:0]  p5_guide [SAMPLES_PER_WORD];

  always_ff @(posedge clk_data) begin
    if (advance) begin
      p5_kind <= p4_kind;
      p5_part <= p4_part;
      p5_source <= p4_source;
      p5_guide <= p4_guide;
      for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
        logic signed [12:0] total;
        total = 13'(p4_partial[k]) + 13'(p4_contrast[k] >>> 6);
        if (total < 0) begin
          p5_depth[k] <= '0;
        end else if (total > 13'sd1023) begin
          p5_depth[k] <= 10'd1023;
        end else begin
          p5_depth[k] <= total[DEPTH_W-1:0];
        end
      end
    end
  end

  // STAGE 6: WORD
  logic                out_valid;
  logic [1:0]          out_part;
  logic                out_first;
  logic [TIN_W-1:0]    out_word;
  logic [TIN_W-1:0]    header;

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
  end

  always_ff @(posedge clk_data) begin
    if (advance) begin
      out_part <= p5_part;
      out_first <= p5_kind == KIND_LUT;
      case (p5_kind)
        KIND_LUT: out_word <= tile_lut;
        KIND_WINDOW: out_word <= header;
        default: begin
          for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
            out_word[SAMPLE_W*k +: SAMPLE_W] <= {p5_guide[p5_source[k]], p5_depth[p5_source[k]]};
          end
        end
      endcase
    end
  end

  // PIPELINE CONTROL
  // Every stage moves together and holds while the word at the end waits for its link.
  logic [PART_COUNT-1:0] ready_seen;
  logic                  launch;

  assign launch = out_valid && ready_seen[out_part];
  assign advance = !out_valid || ready_seen[out_part];
  assign busy = state != IDLE || p0_valid || p1_valid || p2_valid || p3_valid || p4_valid
                || p5_valid || out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
      p5_valid <= p4_valid;
      out_valid <= p5_valid;
    end
  end

  // TILE-IN LINKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= '0;
      tin_valid <= '0;
      load_started <= '0;
    end else begin
      ready_seen <= tin_ready;
      for (int p = 0; p < PART_COUNT; p++) begin
        tin_valid[p] <= launch && out_part == 2'(p);
        load_started[p] <= launch && out_part == 2'(p) && out_first;
      end
    end
  end

  always_ff @(posedge clk_data) begin
    for (int p = 0; p < PART_COUNT; p++) begin
      if (launch && out_part == 2'(p)) begin
        tin_data[p*TIN_W +: TIN_W] <= out_word;
      end
    end
  end

endmodule
