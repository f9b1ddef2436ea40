// Pass sequencer: tile states, step and address counters, buffer ports and work tokens.
module dg_pass_seq
  import dg_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // TILE-IN
  output logic                        loading,
  input  logic                        load_write,
  input  logic [8:0]                  load_address,
  input  logic                        load_done,
  input  logic                        skid_write,
  input  logic                        skid_read,
  input  logic [8:0]                  skid_address,

  // VALID WINDOW
  input  logic [5:0]                  x_first,
  input  logic [5:0]                  x_last,
  input  logic [5:0]                  y_first,
  input  logic [5:0]                  y_last,

  // TILE-OUT
  input  logic                        drain_grant,
  input  logic                        drain_done,
  output logic                        drain_arrival,
  output logic [1:0]                  drain_inflight,

  // BUFFER PORTS
  output logic                        a_enable,
  output logic                        a_write,
  output logic [8:0]                  a_address,
  output logic                        b_enable,
  output logic                        b_write,
  output logic [8:0]                  b_address,
  output logic                        write_guides,
  output logic [SAMPLES_PER_WORD-1:0] write_samples,
  output logic                        read_from_b,

  // WINDOW AND LANES
  output logic                        window_shift,
  output logic                        lane_busy,
  output logic                        phase_a,
  output logic                        phase_b,
  output logic                        phase_c,
  output logic [2:0]                  row_flags,
  output logic [5:0]                  column_flags,
  input  logic                        scan_en
);

  // Cycles per word: 1 at four lanes, 2 at two or three.
  localparam int CPW = (SAMPLES_PER_WORD + LANES - 1) / LANES;

  // The window centre trails the read by one row and one word. Two steps past the last
  // centre keep the window moving while the last centre is in lane stages B and C.
  localparam int LAG = WORDS_PER_ROW + 1;
  localparam int LAST_STEP = TILE_WORDS + LAG + 1;

  // Drain of the core: words 1 to 9 of rows 6 to 37.
  localparam int DRAIN_WORDS = CORE / SAMPLES_PER_WORD + 1;
  localparam int DRAIN_FIRST = HALO * WORDS_PER_ROW + HALO / SAMPLES_PER_WORD;
  localparam int DRAIN_LAST = (HALO + CORE - 1) * WORDS_PER_ROW + HALO / SAMPLES_PER_WORD + DRAIN_WORDS - 1;
  localparam int DRAIN_SKIP = WORDS_PER_ROW - DRAIN_WORDS + 1;

  typedef enum logic [1:0] {
    LOAD  = 2'd0,
    PASS  = 2'd1,
    DRAIN = 2'd2
  } state_t;

  state_t      state;
  logic [2:0]  pass_index;
  logic        stepping;
  logic [8:0]  step;                 // read step in a pass, read address in the drain
  logic        phase;
  logic [5:0]  center_row;
  logic [3:0]  center_word;
  logic [8:0]  write_address;
  logic [3:0]  drain_word;
  logic        drain_reading;

  logic        last_phase;
  logic        active;
  logic        pass_read;
  logic        center;
  logic        drain_read;
  logic        odd;
  logic        write_now;
  logic        pass_end;
  logic [2:0]  row_next;
  logic [5:0]  column_next;
  logic        clk_step;

  // Token stages: 1 and 2 follow the read into the buffer, 3 to 5 are lane stages A to C, 6 is the write.
  logic [6:1]  token_center;
  logic [6:1]  token_phase;
  logic [2:1]  token_shift;
  logic [3:1]  token_drain;
  logic [2:0]  token_rows [3:1];
  logic [5:0]  token_columns [3:1];

  // STEP DECODE
  assign last_phase = (CPW == 1) || phase;
  assign active = state == PASS && stepping;
  assign pass_read = active && !phase && step < 9'(TILE_WORDS);
  assign center = active && step >= 9'(LAG) && step < 9'(TILE_WORDS + LAG);
  assign drain_read = state == DRAIN && drain_reading && drain_grant;
  assign odd = pass_index[0];
  assign write_now = token_center[6];
  assign pass_end = state == PASS && !stepping && write_address == 9'(TILE_WORDS);
  assign loading = state == LOAD;
  assign read_from_b = state == PASS && odd;

  // VALID WINDOW FLAGS
  // Rows centre-1 to centre+1 and columns 4*word-1 to 4*word+4, compared one up so that
  // row and column -1 stay unsigned.
  always_comb begin
    row_next[0] = center_row > y_first && center_row <= y_last + 6'd1;
    row_next[1] = center_row >= y_first && center_row <= y_last;
    row_next[2] = center_row + 6'd1 >= y_first && center_row < y_last;
    for (int j = 0; j < 6; j++) begin
      column_next[j] = {center_word, 2'b00} + 6'(j) >= x_first + 6'd1 && {center_word, 2'b00} + 6'(j) <= x_last + 6'd1;
    end
  end

  // STEP GATE
  // The tile state and the step, centre, drain and write counters move only at a load's end,
  // in a pass or in the drain. The window flags of the tokens below are used by the lanes only
  // in a pass, and in every pass they are as fresh as before from its third cycle on. The gate
  // is also open in reset, since a simulation that starts in reset has no reset edge to use.
  dg_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (state != LOAD || load_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_step)
  );

  // STATE
  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      state <= LOAD;
      pass_index <= '0;
      stepping <= 1'b0;
      drain_reading <= 1'b0;
    end else begin
      case (state)
        // In the load state the step gate opens only with load_done.
        LOAD: begin
          state <= PASS;
          pass_index <= '0;
          stepping <= 1'b1;
        end
        PASS: begin
          if (active && last_phase && step == 9'(LAST_STEP)) begin
            stepping <= 1'b0;
          end
          if (pass_end && pass_index == 3'(PASSES - 1)) begin
            state <= DRAIN;
            drain_reading <= 1'b1;
          end else if (pass_end) begin
            pass_index <= pass_index + 3'd1;
            stepping <= 1'b1;
          end
        end
        DRAIN: begin
          if (drain_read && step == 9'(DRAIN_LAST)) begin
            drain_reading <= 1'b0;
          end
          if (drain_done) begin
            state <= LOAD;
          end
        end
        default: begin
          state <= LOAD;
        end
      endcase
    end
  end

  // STEP AND CENTRE COUNTERS
  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      center_row <= '0;
      center_word <= '0;
      drain_word <= '0;
    end else if (load_done || (pass_end && pass_index != 3'(PASSES - 1))) begin
      step <= '0;
      center_row <= '0;
      center_word <= '0;
    end else if (pass_end) begin
      step <= 9'(DRAIN_FIRST);
      drain_word <= '0;
    end else if (active && last_phase) begin
      step <= step + 9'd1;
      if (center && center_word == 4'(WORDS_PER_ROW - 1)) begin
        center_word <= '0;
        center_row <= center_row + 6'd1;
      end else if (center) begin
        center_word <= center_word + 4'd1;
      end
    end else if (drain_read && drain_word == 4'(DRAIN_WORDS - 1)) begin
      step <= step + 9'(DRAIN_SKIP);
      drain_word <= '0;
    end else if (drain_read) begin
      step <= step + 9'd1;
      drain_word <= drain_word + 4'd1;
    end
  end

  // PHASE
  if (CPW > 1) begin : g_phase
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end else if (active) begin
        phase <= !phase;
      end
    end
  end else begin : g_no_phase
    assign phase = 1'b0;
  end

  // WRITE ADDRESS
  always_ff @(posedge clk_step or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else if (load_done || pass_end) begin
      write_address <= '0;
    end else if (write_now && (CPW == 1 || token_phase[6])) begin
      write_address <= write_address + 9'd1;
    end
  end

  // TOKENS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_center <= '0;
      token_shift <= '0;
      token_drain <= '0;
    end else begin
      token_center <= {token_center[5:1], center};
      token_shift <= {token_shift[1], active && !phase};
      token_drain <= {token_drain[2:1], drain_read};
    end
  end

  if (CPW > 1) begin : g_token_phase
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        token_phase <= '0;
      end else begin
        token_phase <= {token_phase[5:1], phase};
      end
    end
  end else begin : g_no_token_phase
    assign token_phase = '0;
  end

  always_ff @(posedge clk_step) begin
    token_rows[1] <= row_next;
    token_columns[1] <= column_next;
    for (int k = 2; k <= 3; k++) begin
      token_rows[k] <= token_rows[k-1];
      token_columns[k] <= token_columns[k-1];
    end
  end

  assign window_shift = token_shift[2];
  assign lane_busy = token_center[3] || token_center[4] || token_center[5];
  assign phase_a = token_phase[3];
  assign phase_b = token_phase[4];
  assign phase_c = token_phase[5];
  assign row_flags = token_rows[3];
  assign column_flags = token_columns[3];
  assign drain_arrival = token_drain[3];
  assign drain_inflight = token_drain[2:1];

  // BUFFER PORTS
  // Buffer A holds the tile at load and after every second pass. Even passes read A and
  // write B, odd passes the reverse. A load writes both buffers, so B receives the guides,
  // and the passes then write depth bits only. The skid entries of tile-in use B only
  // while no pass reads or writes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      a_write <= 1'b0;
      b_enable <= 1'b0;
      b_write <= 1'b0;
      write_guides <= 1'b0;
    end else begin
      a_enable <= load_write || (pass_read && !odd) || (write_now && odd) || drain_read;
      a_write <= load_write || (write_now && odd);
      b_enable <= load_write || skid_write || skid_read || (pass_read && odd) || (write_now && !odd);
      b_write <= load_write || skid_write || (write_now && !odd);
      write_guides <= loading || skid_write;
    end
  end

  always_ff @(posedge clk) begin
    if (loading) begin
      a_address <= load_address;
    end else if (read_from_b) begin
      a_address <= write_address;
    end else begin
      a_address <= step;
    end
    if (skid_write || skid_read) begin
      b_address <= skid_address;
    end else if (loading) begin
      b_address <= load_address;
    end else if (read_from_b) begin
      b_address <= step;
    end else begin
      b_address <= write_address;
    end
  end

  // SAMPLE MASKS
  // At fewer than four lanes a word is written over two cycles, sample s in phase s / LANES.
  if (CPW > 1) begin : g_samples
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_samples <= '0;
      end else begin
        for (int s = 0; s < SAMPLES_PER_WORD; s++) begin
          write_samples[s] <= loading || skid_write || (s / LANES == int'(token_phase[6]));
        end
      end
    end
  end else begin : g_all_samples
    assign write_samples = '1;
  end

  // PORT CHECKS
  skid_alone : assert property (@(posedge clk) disable iff (!rst_n) !((skid_write || skid_read) && (load_write || (pass_read && odd) || (write_now && !odd))));
  a_read_address : assert property (@(posedge clk) disable iff (!rst_n) (pass_read && !odd) |=> a_address == $past(step));
  b_read_address : assert property (@(posedge clk) disable iff (!rst_n) (pass_read && odd) |=> b_address == $past(step));
  a_write_address : assert property (@(posedge clk) disable iff (!rst_n) (write_now && odd) |=> a_address == $past(write_address));
  b_write_address : assert property (@(posedge clk) disable iff (!rst_n) (write_now && !odd) |=> b_address == $past(write_address));
  drain_address : assert property (@(posedge clk) disable iff (!rst_n) drain_read |=> a_address == $past(step));

endmodule
