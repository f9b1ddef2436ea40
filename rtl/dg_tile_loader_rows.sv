// Row store of the tile loader: incoming rows, the row being sent and the luma rows of the window.
module dg_tile_loader_rows
  import dg_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  first_sweep,
  input  logic                  left,
  input  logic                  right,

  // INCOMING BEATS
  input  logic [AXI_DATA_W-1:0] r_data,
  input  logic [3:0]            luma_write,    // luma slots taking this beat
  input  logic [5:0]            depth_write,   // depth slots taking this beat

  // ROW MOVES
  input  logic                  step_clk,      // clk gated by a step of sweep 0
  input  logic                  load,          // the incoming rows take the place of the current ones
  input  logic                  hold,          // the row is sent again
  input  logic [3:0]            word,
  input  logic                  left_word,     // word 0 of a left tile

  // TAPS
  output logic [7:0]            above [6],
  output logic [7:0]            centre [6],
  output logic [7:0]            below [6],
  output logic [DEPTH_W-1:0]    depth [SAMPLES_PER_WORD]
);

  localparam int WIDTH = TILE + 2;                    // window entries, tile column c at entry c + 1
  localparam int SPAN = TILE;                         // entries that shift, the rest is the tail
  localparam int STEP = SAMPLES_PER_WORD;
  localparam logic [3:0] LAST_WORD = 4'(WORDS_PER_ROW - 1);

  // Luma entry j sits in byte j + 9 of the four fetched beats, and the depth of tile
  // column c in sample c + 2 of the six. A left tile is fetched from column 0, so its
  // beats land one slot later.
  localparam int LUMA_SKEW = 9;
  localparam int DEPTH_SKEW = 2;

  logic [7:0]         next_row [WIDTH];
  logic [7:0]         below_row [WIDTH];
  logic [7:0]         centre_row [SPAN];
  logic [7:0]         centre_tail [2];
  logic [7:0]         above_row [SPAN];
  logic [7:0]         above_tail [2];
  logic [DEPTH_W-1:0] depth_row [SPAN];

  // INCOMING LUMA
  // The entry next to the frame edge repeats the edge sample, so that the edge column of
  // the Sobel sees the clamped neighbour.
  logic [3:0] next_clk;

  for (genvar k = 0; k < 4; k++) begin : g_next_gate
    dg_clock_gate u_gate (
      .clk       (clk),
      .enable    (luma_write[k]),
      .scan_en   (scan_en),
      .gated_clk (next_clk[k])
    );
  end

  for (genvar j = 0; j < WIDTH; j++) begin : g_next
    localparam int SLOT = (j + LUMA_SKEW) / 16;
    localparam int BYTE = (j + LUMA_SKEW) % 16;

    logic [7:0] entry;

    always_ff @(posedge next_clk[SLOT]) begin
      if (j == HALO && left) begin
        entry <= r_data[7:0];
      end else if (j == TILE - HALO + 1 && right) begin
        entry <= r_data[127:120];
      end else begin
        entry <= r_data[8*BYTE +: 8];
      end
    end

    assign next_row[j] = entry;
  end

  // DEPTH ROW
  // Sweeps 1 and 2 write the first three depth beats straight into the row being sent,
  // once the words that read their slot have gone out. The later slots are freed too late
  // in the row to keep the beats flowing, so they are buffered and copied in with the
  // luma row.
  localparam int DIRECT = 3 * 8 - DEPTH_SKEW;       // entries of the three direct slots

  logic [5:0] depth_clk;
  logic       depth_load_clk;

  dg_clock_gate u_depth_gate (
    .clk       (clk),
    .enable    (load && !first_sweep),
    .scan_en   (scan_en),
    .gated_clk (depth_load_clk)
  );

  for (genvar k = 0; k < 6; k++) begin : g_depth_gate
    dg_clock_gate u_gate (
      .clk       (clk),
      .enable    (depth_write[k]),
      .scan_en   (scan_en),
      .gated_clk (depth_clk[k])
    );
  end

  for (genvar i = 0; i < SPAN; i++) begin : g_depth
    localparam int SLOT = (i + DEPTH_SKEW) / 8;
    localparam int SAMPLE = (i + DEPTH_SKEW) % 8;

    logic [DEPTH_W-1:0] entry;

    if (i < DIRECT) begin : g_direct
      always_ff @(posedge depth_clk[SLOT]) begin
        entry <= r_data[SAMPLE_W*SAMPLE +: DEPTH_W];
      end
    end else begin : g_buffered
      logic [DEPTH_W-1:0] incoming;

      always_ff @(posedge depth_clk[SLOT]) begin
        incoming <= r_data[SAMPLE_W*SAMPLE +: DEPTH_W];
      end

      always_ff @(posedge depth_load_clk) begin
        entry <= incoming;
      end
    end

    assign depth_row[i] = entry;
  end

  // BELOW ROW
  logic below_clk;

  dg_clock_gate u_below_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (below_clk)
  );

  always_ff @(posedge below_clk) begin
    below_row <= next_row;
  end

  // Entries 4w to 4w + 5 of the word being sent. Word 0 of a left tile is computed at
  // tile column 6, the first column inside the frame, and sent from there.
  logic [3:0] select [6];

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      select[p] = left_word && p >= 2 && p <= 4 ? 4'd1 : word;
      below[p] = '0;
      for (int w = 0; w < WORDS_PER_ROW; w++) begin
        if (select[p] == 4'(w)) begin
          below[p] = below_row[STEP*w + p];
        end
      end
    end
    for (int k = 0; k < SAMPLES_PER_WORD; k++) begin
      depth[k] = '0;
      for (int w = 0; w < WORDS_PER_ROW; w++) begin
        if (select[k] == 4'(w)) begin
          depth[k] = depth_row[STEP*w + k];
        end
      end
    end
  end

  // WINDOW ROWS
  // Sweep 0 shifts the row below into the centre row and that into the row above, one word
  // a step. A row that is sent again rotates in place instead.
  always_ff @(posedge step_clk) begin
    for (int i = 0; i < SPAN - STEP; i++) begin
      centre_row[i] <= centre_row[i + STEP];
      above_row[i] <= above_row[i + STEP];
    end
    for (int i = 0; i < STEP; i++) begin
      centre_row[SPAN - STEP + i] <= hold ? centre_row[i] : below[i];
      above_row[SPAN - STEP + i] <= hold ? above_row[i] : centre_row[i];
    end
  end

  // The tail shares the gate of the row below.
  always_ff @(posedge below_clk) begin
    if (first_sweep) begin
      for (int j = 0; j < 2; j++) begin
        centre_tail[j] <= below_row[SPAN + j];
        above_tail[j] <= centre_tail[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      above[j] = above_row[j];
      centre[j] = centre_row[j];
    end
    for (int j = 4; j < 6; j++) begin
      above[j] = word == LAST_WORD ? above_tail[j - 4] : above_row[j];
      centre[j] = word == LAST_WORD ? centre_tail[j - 4] : centre_row[j];
    end
    if (left_word) begin
      for (int j = 2; j < 5; j++) begin
        above[j] = above_row[j + 4];
        centre[j] = centre_row[j + 4];
      end
    end
  end

endmodule
