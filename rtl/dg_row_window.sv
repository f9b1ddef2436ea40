// Two-row history of the read stream and the 3 x 3 neighbourhood of every lane.
module dg_row_window
  import dg_pkg::*;
(
  input  logic                                  clk,            // gated, one edge per step
  input  logic                                  core_clk,
  input  logic                                  rst_n,
  input  logic                                  shift,          // clk has an edge at the end of this cycle
  input  logic [63:0]                           read_data_a,
  input  logic [63:0]                           read_data_b,
  input  logic                                  read_from_b,
  input  logic                                  phase_a,
  input  logic                                  phase_b,
  input  logic                                  phase_c,
  input  logic [2:0]                            row_flags,
  input  logic [5:0]                            column_flags,

  // LANE STAGE A
  output logic [LANES-1:0][8:0][GUIDE_W-1:0]    guides,
  output logic [LANES-1:0][8:0]                 enables,

  // LANE STAGE B
  output logic [LANES-1:0][8:0][DEPTH_W-1:0]    depths,

  // LANE STAGE C
  output logic [LANES-1:0][DEPTH_W-1:0]         center_depth,
  input  logic                                  scan_en
);

  localparam int CPW = (SAMPLES_PER_WORD + LANES - 1) / LANES;
  localparam int N = SAMPLES_PER_WORD;
  localparam int LINE = 2 * WORDS_PER_ROW + 1;
  localparam int STRETCH = WORDS_PER_ROW - 4;

  // Word n-k of the read stream is word k of the history while word n is at the buffer output.
  // Words 1 to 3, 11 to 14 and 22 to 23 are read and shift on every step. Words 4 to 10 and
  // 15 to 21 are never read, so each of these stretches is a circular buffer that writes one
  // slot per step and passes on the word it overwrites. Only the depths and the last guide of
  // word n-24, and the last depth of word n-25, are still read.
  logic [63:0]                  incoming;
  logic [63:0]                  recent [1:3];
  logic [63:0]                  middle [WORDS_PER_ROW:WORDS_PER_ROW+3];
  logic [63:0]                  oldest [LINE-1:LINE];
  logic [STRETCH-1:0][63:0]     early_stretch;             // words 4 to 10
  logic [STRETCH-1:0][63:0]     late_stretch;              // words 15 to 21
  logic [2:0]                   slot;
  logic [STRETCH-1:0]           slot_write;
  logic [63:0]                  early_exit;
  logic [63:0]                  late_exit;
  logic [N-1:0][DEPTH_W-1:0]    tail_depths;
  logic [GUIDE_W-1:0]           tail_guide;
  logic [DEPTH_W-1:0]           last_depth;

  // Strips of rows centre-1 to centre+1 and columns 4*word-1 to 4*word+4, taken at a shift
  // of 0 or 1 steps past the centre step.
  logic [2:0][5:0][GUIDE_W-1:0] guide_strip;
  logic [2:0][5:0][DEPTH_W-1:0] depth_strip_now;
  logic [2:0][5:0][DEPTH_W-1:0] depth_strip_next;

  function automatic logic [GUIDE_W-1:0] guide_of(input logic [63:0] word, input int s);
    return word[SAMPLE_W*s+DEPTH_W +: GUIDE_W];
  endfunction

  function automatic logic [DEPTH_W-1:0] depth_of(input logic [63:0] word, input int s);
    return word[SAMPLE_W*s +: DEPTH_W];
  endfunction

  // Sample of the word that a lane takes in a phase. At three lanes the second phase has
  // one sample, and the idle lanes repeat it.
  function automatic logic [1:0] sample_of(input logic phase, input int lane);
    return (int'(phase) * LANES + lane > N - 1) ? 2'(N - 1) : 2'(int'(phase) * LANES + lane);
  endfunction

  // HISTORY
  assign incoming = read_from_b ? read_data_b : read_data_a;

  always_ff @(posedge clk) begin
    recent[1] <= incoming;
    for (int k = 2; k <= 3; k++) begin
      recent[k] <= recent[k-1];
    end
    middle[WORDS_PER_ROW] <= early_exit;
    for (int k = WORDS_PER_ROW + 1; k <= WORDS_PER_ROW + 3; k++) begin
      middle[k] <= middle[k-1];
    end
    oldest[LINE-1] <= late_exit;
    oldest[LINE] <= oldest[LINE-1];
    for (int s = 0; s < N; s++) begin
      tail_depths[s] <= depth_of(oldest[LINE], s);
    end
    tail_guide <= guide_of(oldest[LINE], N - 1);
    last_depth <= tail_depths[N-1];
  end

  // STRETCH SLOTS
  // The slot pointer only fixes which slot a word waits in, so any start gives the same delay.
  // It is reset all the same so that the four-state runs see no unknown pointer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (slot == 3'(STRETCH - 1)) begin
      slot <= '0;
    end else begin
      slot <= slot + 3'd1;
    end
  end

  always_comb begin
    early_exit = '0;
    late_exit = '0;
    for (int i = 0; i < STRETCH; i++) begin
      slot_write[i] = shift && slot == 3'(i);
      early_exit = early_exit | (early_stretch[i] & {64{slot == 3'(i)}});
      late_exit = late_exit | (late_stretch[i] & {64{slot == 3'(i)}});
    end
  end

  // Each slot is a register of its own, not an array element, so that no memory is inferred
  // from writes on seven clocks.
  for (genvar i = 0; i < STRETCH; i++) begin : g_slot
    logic        clk_slot;
    logic [63:0] early_word;
    logic [63:0] late_word;

    dg_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (slot_write[i]),
      .scan_en   (scan_en),
      .gated_clk (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      early_word <= recent[3];
      late_word <= middle[WORDS_PER_ROW + 3];
    end

    assign early_stretch[i] = early_word;
    assign late_stretch[i] = late_word;
  end

  // STRIPS
  always_comb begin
    guide_strip[0][0] = tail_guide;
    guide_strip[1][0] = guide_of(middle[WORDS_PER_ROW + 2], N - 1);
    guide_strip[2][0] = guide_of(recent[2], N - 1);
    for (int s = 0; s < N; s++) begin
      guide_strip[0][s+1] = guide_of(oldest[LINE], s);
      guide_strip[1][s+1] = guide_of(middle[WORDS_PER_ROW + 1], s);
      guide_strip[2][s+1] = guide_of(recent[1], s);
    end
    guide_strip[0][5] = guide_of(oldest[LINE-1], 0);
    guide_strip[1][5] = guide_of(middle[WORDS_PER_ROW], 0);
    guide_strip[2][5] = guide_of(incoming, 0);

    depth_strip_now[0][0] = tail_depths[N-1];
    depth_strip_now[1][0] = depth_of(middle[WORDS_PER_ROW + 2], N - 1);
    depth_strip_now[2][0] = depth_of(recent[2], N - 1);
    for (int s = 0; s < N; s++) begin
      depth_strip_now[0][s+1] = depth_of(oldest[LINE], s);
      depth_strip_now[1][s+1] = depth_of(middle[WORDS_PER_ROW + 1], s);
      depth_strip_now[2][s+1] = depth_of(recent[1], s);
    end
    depth_strip_now[0][5] = depth_of(oldest[LINE-1], 0);
    depth_strip_now[1][5] = depth_of(middle[WORDS_PER_ROW], 0);
    depth_strip_now[2][5] = depth_of(incoming, 0);

    depth_strip_next[0][0] = last_depth;
    depth_strip_next[1][0] = depth_of(middle[WORDS_PER_ROW + 3], N - 1);
    depth_strip_next[2][0] = depth_of(recent[3], N - 1);
    for (int s = 0; s < N; s++) begin
      depth_strip_next[0][s+1] = tail_depths[s];
      depth_strip_next[1][s+1] = depth_of(middle[WORDS_PER_ROW + 2], s);
      depth_strip_next[2][s+1] = depth_of(recent[2], s);
    end
    depth_strip_next[0][5] = depth_of(oldest[LINE], 0);
    depth_strip_next[1][5] = depth_of(middle[WORDS_PER_ROW + 1], 0);
    depth_strip_next[2][5] = depth_of(recent[1], 0);
  end

  // LANE VIEWS
  // At four lanes stage B sees the window one step on and stage C two steps on. At two or
  // three lanes a step lasts two cycles, so stage B sees the next step only in phase 1.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int r = 0; r < 3; r++) begin
        for (int c = 0; c < 3; c++) begin
          guides[k][3*r+c] = guide_strip[r][3'(sample_of(phase_a, k)) + 3'(c)];
          enables[k][3*r+c] = row_flags[1] && column_flags[3'(sample_of(phase_a, k)) + 3'd1] && row_flags[r] && column_flags[3'(sample_of(phase_a, k)) + 3'(c)];
          if (CPW == 1 || phase_b) begin
            depths[k][3*r+c] = depth_strip_next[r][3'(sample_of(phase_b, k)) + 3'(c)];
          end else begin
            depths[k][3*r+c] = depth_strip_now[r][3'(sample_of(phase_b, k)) + 3'(c)];
          end
        end
      end
      if (CPW == 1) begin
        center_depth[k] = depth_of(middle[WORDS_PER_ROW + 3], k);
      end else begin
        center_depth[k] = depth_of(middle[WORDS_PER_ROW + 2], int'(sample_of(phase_c, k)));
      end
    end
  end

endmodule
