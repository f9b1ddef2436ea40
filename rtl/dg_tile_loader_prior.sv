// Prior interpolation of the tile loader, built up sample by sample from the template grid.
module dg_tile_loader_prior
  import dg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TILE
  input  logic        start,                  // a sweep 0 tile is accepted
  input  logic [4:0]  tile_x,                 // of the tile being accepted
  input  logic [9:0]  first_line,             // its first frame row
  input  logic        even,                   // tile column of the tile being loaded is even

  // TEMPLATE STORE
  output logic        template_request,
  output logic [7:0]  template_point,
  input  logic        template_grant,
  input  logic        template_valid,
  input  logic [63:0] template_read_data,
  output logic        points_ready,

  // ROWS
  input  logic        step,
  input  logic        step_clk,               // clk gated by step
  input  logic [3:0]  word,
  input  logic        live,                   // this row prepares the next frame row
  output logic [10:0] prior [SAMPLES_PER_WORD]
);

  localparam int V_W = 25;                    // column value 64 P + fy (P' - P) + 2^11, signed
  localparam int H_W = 31;                    // sample value, 2^18 per depth step
  localparam logic [3:0] LAST_WORD = 4'(WORDS_PER_ROW - 1);

  // GRID ROW OF THE FIRST FRAME ROW
  logic       dividing;
  logic [9:0] rest;
  logic [3:0] grid_row;
  logic [5:0] phase;                          // frame row modulo 36 of the row being prepared
  logic       wrap;
  logic       point_clk;                      // grid row, point reads and arriving points

  assign wrap = live && step && word == LAST_WORD;

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing <= 1'b0;
      rest <= '0;
      grid_row <= '0;
      phase <= '0;
    end else if (start) begin
      dividing <= 1'b1;
      rest <= first_line;
      grid_row <= '0;
    end else if (dividing) begin
      if (rest >= 10'(GRID_DY)) begin
        rest <= rest - 10'(GRID_DY);
        grid_row <= grid_row + 4'd1;
      end else begin
        dividing <= 1'b0;
        phase <= rest[5:0];
      end
    end else if (wrap) begin
      phase <= phase == 6'(GRID_DY - 1) ? '0 : phase + 6'd1;
    end
  end

  // POINT READS
  // Twelve points, four grid rows of three columns. The first column is left of the tile
  // for even tiles, and a left tile takes column 0 twice so that its first slope is zero.
  logic signed [5:0] first_column;
  logic [1:0]        ask_row;
  logic [1:0]        ask_column;
  logic [4:0]        row_sum;
  logic signed [5:0] column_sum;

  assign row_sum = 5'(grid_row) + 5'(ask_row);
  assign column_sum = first_column + 6'(ask_column);
  assign template_point = {row_sum > 5'd15 ? 4'd15 : row_sum[3:0],
                           column_sum < 0 ? 4'd0 : column_sum > 6'sd15 ? 4'd15 : column_sum[3:0]};

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_column <= '0;
      ask_row <= '0;
      ask_column <= '0;
      template_request <= 1'b0;
    end else begin
      if (start) begin
        first_column <= $signed({1'b0, 5'((tile_x + 5'd1) >> 1)}) - 6'sd1;
        ask_row <= '0;
        ask_column <= '0;
      end else if (dividing && rest < 10'(GRID_DY)) begin
        template_request <= 1'b1;
      end else if (template_request && template_grant) begin
        ask_column <= ask_column == 2'd2 ? '0 : ask_column + 2'd1;
        if (ask_column == 2'd2) begin
          ask_row <= ask_row + 2'd1;
          if (ask_row == 2'd3) begin
            template_request <= 1'b0;
          end
        end
      end
    end
  end

  // POINT WINDOW
  // Points arrive into the last three entries. Moving down one grid row shifts the
  // window by three, so the two rows in use are always entries 0 to 5.
  logic [15:0] points [12];
  logic [1:0]  got_row;
  logic [1:0]  got_column;
  logic        got_all;
  logic        shift_due;
  logic        shift_points;
  logic [2:0]  arrive;

  assign shift_points = shift_due || (wrap && phase == 6'(GRID_DY - 1));
  assign points_ready = got_all && !shift_due;

  // The grid row, the point reads and the arriving points share one gate. Each is busy for a
  // few cycles a row at most, and separate gates slow the simulation for little power.
  dg_clock_gate u_point_gate (
    .clk       (clk),
    .enable    (start || dividing || wrap || template_request || template_valid || shift_due),
    .scan_en   (scan_en),
    .gated_clk (point_clk)
  );

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      got_row <= '0;
      got_column <= '0;
      got_all <= 1'b0;
      shift_due <= 1'b0;
    end else if (start) begin
      got_row <= '0;
      got_column <= '0;
      got_all <= 1'b0;
      shift_due <= 1'b0;
    end else begin
      shift_due <= 1'b0;
      if (template_valid && !got_all) begin
        got_column <= got_column == 2'd2 ? '0 : got_column + 2'd1;
        if (got_column == 2'd2) begin
          got_row <= got_row + 2'd1;
          got_all <= got_row == 2'd3;
          shift_due <= got_row != 2'd3;
        end
      end
    end
  end

  logic shift_clk;

  dg_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (shift_points),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  for (genvar i = 0; i < 9; i++) begin : g_held
    logic [15:0] entry;

    always_ff @(posedge shift_clk) begin
      entry <= points[i + 3];
    end

    assign points[i] = entry;
  end

  for (genvar k = 0; k < 3; k++) begin : g_arrive
    logic [15:0] entry;

    assign arrive[k] = template_valid && !got_all && got_column == 2'(k);

    always_ff @(posedge point_clk) begin
      if (arrive[k]) begin
        entry <= template_read_data[63:48];
      end
    end

    assign points[9 + k] = entry;
  end

  // ROW PREPARATION
  // During words 6 to 10 of a row the three column values of the next frame row are
  // interpolated down the grid, one column a word. Their differences are the slopes
  // along the row (a left of the cell edge, b right of it), and the value at tile
  // column 2 starts the next row. The slope a and the start are written after word 9,
  // when the row no longer needs a, and b at the row end.
  logic                    prepare_clk;
  logic [1:0]              column;
  logic [5:0]              fraction;
  logic signed [16:0]      difference;
  logic [15:0]             base;
  logic signed [V_W-1:0]   value;
  logic signed [V_W-1:0]   value_before;
  logic signed [V_W-1:0]   slope;
  logic signed [V_W-1:0]   slope_a;
  logic signed [V_W-1:0]   slope_b;
  logic signed [V_W:0]     pair;              // twice the value at the cell edge, or V0 + V1

  assign column = 2'(word - 4'd6);
  assign slope = value - value_before;

  always_ff @(posedge clk) begin
    fraction <= 6'((14'(phase) * 14'd455) >> 8);
  end

  dg_clock_gate u_prepare_gate (
    .clk       (clk),
    .enable    (live && step && word >= 4'd6),
    .scan_en   (scan_en),
    .gated_clk (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    case (column)
      2'd0: begin
        difference <= $signed({1'b0, points[3]}) - $signed({1'b0, points[0]});
        base <= points[0];
      end
      2'd1: begin
        difference <= $signed({1'b0, points[4]}) - $signed({1'b0, points[1]});
        base <= points[1];
      end
      default: begin
        difference <= $signed({1'b0, points[5]}) - $signed({1'b0, points[2]});
        base <= points[2];
      end
    endcase
    value <= $signed({3'b0, base, 6'd0}) + V_W'(difference * $signed({1'b0, fraction})) + V_W'(1 << 11);
    value_before <= value;
  end

  always_ff @(posedge prepare_clk) begin
    if (word == LAST_WORD - 4'd1) begin
      slope_a <= slope;
      pair <= (V_W + 1)'(value) + (even ? (V_W + 1)'(value) : (V_W + 1)'(value_before));
    end
    if (word == LAST_WORD) begin
      slope_b <= slope;
    end
  end

  // SAMPLE VALUES
  // The value at lane 2 of the word is kept, and the other lanes differ from it by one or
  // two slopes. The slope changes only between lanes 1 and 2, at word 1 of even tiles and
  // at word 9 of odd ones.
  logic signed [H_W-1:0] middle;
  logic signed [H_W-1:0] row_start;
  logic signed [H_W-1:0] lane [SAMPLES_PER_WORD];
  logic [3:0]            edge_word;
  logic signed [H_W-1:0] slope_low;
  logic signed [H_W-1:0] slope_high;

  assign edge_word = even ? 4'd1 : 4'd9;
  assign slope_low = H_W'(word <= edge_word ? slope_a : slope_b);
  assign slope_high = H_W'(word < edge_word ? slope_a : slope_b);
  assign row_start = (H_W'(pair) <<< 5) - (H_W'(slope_a) <<< 2);

  always_ff @(posedge step_clk) begin
    middle <= word == LAST_WORD ? row_start : middle + (slope_high <<< 2);
  end

  assign lane[0] = middle - (slope_low <<< 1);
  assign lane[1] = middle - slope_low;
  assign lane[2] = middle;
  assign lane[3] = middle + slope_high;

  always_comb begin
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      prior[k] = lane[k][28:18];
    end
  end

endmodule
