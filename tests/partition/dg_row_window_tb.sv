`timescale 1ns / 1ps

module dg_row_window_tb;
  import dg_pkg::*;

  localparam int CPW = (SAMPLES_PER_WORD + LANES - 1) / LANES;
  localparam int N = SAMPLES_PER_WORD;
  localparam int DEPTH = 2 * WORDS_PER_ROW + 4;     // words n to n-25 of the read stream
  localparam int CYCLES = 40000;

  logic                                clk = 1'b0;
  logic                                rst_n = 1'b0;
  logic                                shift = 1'b0;
  logic                                clk_window;
  logic [63:0]                         read_data_a = '0;
  logic [63:0]                         read_data_b = '0;
  logic                                read_from_b = 1'b0;
  logic                                phase_a = 1'b0;
  logic                                phase_b = 1'b0;
  logic                                phase_c = 1'b0;
  logic [2:0]                          row_flags = '0;
  logic [5:0]                          column_flags = '0;
  logic [LANES-1:0][8:0][GUIDE_W-1:0]  guides;
  logic [LANES-1:0][8:0]               enables;
  logic [LANES-1:0][8:0][DEPTH_W-1:0]  depths;
  logic [LANES-1:0][DEPTH_W-1:0]       center_depth;

  logic [63:0]                         incoming;
  logic [63:0]                         history [1:DEPTH-1];
  int                                  steps = 0;
  int                                  checked = 0;
  int                                  errors = 0;

  dg_clock_gate u_gate (
    .clk       (clk),
    .enable    (shift),
    .scan_en   (1'b0),
    .gated_clk (clk_window)
  );

  dg_row_window dut (
    .clk          (clk_window),
    .core_clk     (clk),
    .rst_n        (rst_n),
    .shift        (shift),
    .read_data_a  (read_data_a),
    .read_data_b  (read_data_b),
    .read_from_b  (read_from_b),
    .phase_a      (phase_a),
    .phase_b      (phase_b),
    .phase_c      (phase_c),
    .row_flags    (row_flags),
    .column_flags (column_flags),
    .guides       (guides),
    .enables      (enables),
    .depths       (depths),
    .center_depth (center_depth),
    .scan_en      (1'b0)
  );

  function automatic logic [63:0] word_at(input int word);
    return (word == 0) ? incoming : history[word];
  endfunction

  function automatic logic [GUIDE_W-1:0] guide_of(input int word, input int s);
    return word_at(word)[SAMPLE_W*s+DEPTH_W +: GUIDE_W];
  endfunction

  function automatic logic [DEPTH_W-1:0] depth_of(input int word, input int s);
    return word_at(word)[SAMPLE_W*s +: DEPTH_W];
  endfunction

  function automatic int sample_of(input logic phase, input int lane);
    return (int'(phase) * LANES + lane > N - 1) ? N - 1 : int'(phase) * LANES + lane;
  endfunction

  // Window row r starts at word newest + 0, 11 or 22. Column 0 is the last sample of word
  // newest + 2, columns 1 to 4 are word newest + 1 and column 5 is the first sample of word
  // newest. A strip one step on starts one word further back.
  function automatic int strip_word(input int r, input int c, input int later);
    int newest;
    newest = (2 - r) * WORDS_PER_ROW + later;
    return (c == 0) ? newest + 2 : (c == 5) ? newest : newest + 1;
  endfunction

  function automatic int strip_sample(input int c);
    return (c == 0) ? N - 1 : (c == 5) ? 0 : c - 1;
  endfunction

  // CLOCK AND STIMULUS
  always #5 clk = ~clk;

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      shift <= $urandom_range(99) < 70;
      read_data_a <= {$urandom, $urandom};
      read_data_b <= {$urandom, $urandom};
      read_from_b <= $urandom_range(1);
      phase_a <= $urandom_range(1);
      phase_b <= $urandom_range(1);
      phase_c <= $urandom_range(1);
      row_flags <= 3'($urandom);
      column_flags <= 6'($urandom);
    end
  end

  // REFERENCE HISTORY
  assign incoming = read_from_b ? read_data_b : read_data_a;

  always @(posedge clk) begin
    if (shift) begin
      history[1] <= incoming;
      for (int k = 2; k < DEPTH; k++) begin
        history[k] <= history[k-1];
      end
      steps <= steps + 1;
    end
  end

  // CHECK
  // Every output is compared in the middle of the cycle, once the history holds real words.
  always @(negedge clk) begin
    if (steps > DEPTH) begin
      checked <= checked + 1;
      for (int k = 0; k < LANES; k++) begin
        automatic int centre_a = sample_of(phase_a, k) + 1;
        automatic logic [DEPTH_W-1:0] centre;
        centre = (CPW == 1) ? depth_of(WORDS_PER_ROW + 3, k) : depth_of(WORDS_PER_ROW + 2, sample_of(phase_c, k));
        if (center_depth[k] !== centre) begin
          errors <= errors + 1;
        end
        for (int r = 0; r < 3; r++) begin
          for (int c = 0; c < 3; c++) begin
            automatic int column_a = sample_of(phase_a, k) + c;
            automatic int column_b = sample_of(phase_b, k) + c;
            automatic int later = (CPW == 1 || phase_b) ? 1 : 0;
            automatic logic [GUIDE_W-1:0] guide = guide_of(strip_word(r, column_a, 0), strip_sample(column_a));
            automatic logic enable = row_flags[1] && column_flags[centre_a] && row_flags[r] && column_flags[column_a];
            automatic logic [DEPTH_W-1:0] depth = depth_of(strip_word(r, column_b, later), strip_sample(column_b));
            if (guides[k][3*r+c] !== guide || enables[k][3*r+c] !== enable || depths[k][3*r+c] !== depth) begin
              if (errors < 5) begin
                $display("mismatch at step %0d, lane %0d, neighbour %0d", steps, k, 3 * r + c);
              end
              errors <= errors + 1;
            end
          end
        end
      end
    end
  end

  // END OF RUN
  initial begin
    wait (rst_n);
    repeat (CYCLES) @(posedge clk);
    $display("%0d lanes, %0d steps, %0d cycles checked, %0d errors", LANES, steps, checked, errors);
    if (errors == 0 && checked > CYCLES / 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
