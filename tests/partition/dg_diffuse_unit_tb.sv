`timescale 1ns / 1ps

module dg_diffuse_unit_tb;
  import dg_pkg::*;

  localparam int TILES = 5;
  localparam int IN_BEATS = TILE_WORDS + 2;
  localparam int RECEIVER_ROOM = 8;
  localparam int WATCHDOG = 100000;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic [TIN_W-1:0]       tin_data = '0;
  logic                   tin_valid = 1'b0;
  logic                   tin_ready;
  logic [TOUT_W-1:0]      tout_data;
  logic                   tout_valid;
  logic                   tout_ready = 1'b0;
  logic [PART_CHAINS-1:0] scan_out;

  logic [TIN_W-1:0]       beats_in [TILES*IN_BEATS+1];
  logic [TOUT_W-1:0]      beats_out [TILES*CORE_BEATS+1];
  logic [63:0]            tiles_final [TILES*TILE_WORDS+1];

  real                    period_ns = 8.7;
  int                     seed = 1;
  int                     gap_percent = 0;
  int                     stall_percent = 0;
  int                     eager = 0;

  int                     cycle = 0;
  int                     sent = 0;
  int                     received = 0;
  int                     errors = 0;
  int                     held = 0;
  logic                   sender_ready = 1'b0;
  logic [2:0]             ready_history = '0;
  int                     first_beat [TILES];
  int                     residency;
  int                     longest = 0;
  int                     release_edges = 0;
  int                     releases = 0;

  dg_diffuse dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tin_data   (tin_data),
    .tin_valid  (tin_valid),
    .tin_ready  (tin_ready),
    .tout_data  (tout_data),
    .tout_valid (tout_valid),
    .tout_ready (tout_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // CLOCK AND RESET
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("eager=%d", eager));
    void'($urandom(seed));
    for (int i = 0; i <= TILES * IN_BEATS; i++) begin
      beats_in[i] = '1;
    end
    for (int i = 0; i <= TILES * CORE_BEATS; i++) begin
      beats_out[i] = '1;
    end
    $readmemh("tests/cases/partition/tiles_in.hex", beats_in);
    $readmemh("tests/cases/partition/tiles_out.hex", beats_out);
    for (int i = 0; i <= TILES * TILE_WORDS; i++) begin
      tiles_final[i] = '1;
    end
    $readmemh("tests/cases/partition/tiles_final.hex", tiles_final);
    if (beats_in[TILES*IN_BEATS-1] === '1 || beats_out[TILES*CORE_BEATS-1] === '1 || tiles_final[TILES*TILE_WORDS-1] === '1) begin
      $display("BENCH FAIL: case files are short");
      $finish;
    end
    $display("seed %0d, tile-in gaps %0d%%, tile-out stalls %0d%%, eager %0d", seed, gap_percent, stall_percent, eager);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  always #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // RESET RELEASE
  // The partition's own synchronizer releases it two edges after rst_n rises, so tin_ready
  // rises at the third edge. Sampled at the falling edge, after the rising edge settles.
  localparam int READY_EDGE = 3;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_edges <= 0;
    end else if (release_edges <= READY_EDGE) begin
      release_edges <= release_edges + 1;
    end
  end

  always @(negedge clk) begin
    if (!rst_n && (tin_ready || tout_valid)) begin
      $display("BENCH FAIL: tin_ready %0b and tout_valid %0b while rst_n is low", tin_ready, tout_valid);
      errors <= errors + 1;
    end
    if (rst_n && release_edges < READY_EDGE && tin_ready) begin
      $display("BENCH FAIL: tin_ready high after clk edge %0d from the rst_n rise, expected low until edge %0d",
               release_edges, READY_EDGE);
      errors <= errors + 1;
    end
    if (rst_n && release_edges == READY_EDGE) begin
      if (!tin_ready) begin
        $display("BENCH FAIL: tin_ready low after clk edge %0d from the rst_n rise", READY_EDGE);
        errors <= errors + 1;
      end
      releases <= releases + 1;
    end
  end

  // TILE-IN SENDER
  // Launches only while the ready it captured is high. By default a tile starts once the one
  // before has drained, as the tile scheduler does. An eager sender runs on into the next
  // tile, so the partition parks its first beats in the skid buffer.
  always @(posedge clk) begin
    automatic logic allowed = eager != 0 || sent % IN_BEATS != 0 || received >= (sent / IN_BEATS) * CORE_BEATS;
    sender_ready <= tin_ready;
    if (rst_n && sender_ready && allowed && sent < TILES * IN_BEATS && $urandom_range(99) >= gap_percent) begin
      tin_valid <= 1'b1;
      tin_data <= beats_in[sent];
      sent <= sent + 1;
      if (sent % IN_BEATS == 0) begin
        first_beat[sent / IN_BEATS] <= cycle + 1;
      end
    end else begin
      tin_valid <= 1'b0;
      tin_data <= {$urandom, $urandom};
    end
  end

  // TILE-OUT RECEIVER
  // Holds ready high only with room for four more beats, and drains its buffer at random.
  always @(posedge clk) begin
    automatic int level = held;
    ready_history <= {ready_history[1:0], tout_ready};
    if (rst_n && tout_valid) begin
      if (!ready_history[1]) begin
        $display("BENCH FAIL: beat %0d launched while ready was low", received);
        errors <= errors + 1;
      end
      if (received >= TILES * CORE_BEATS) begin
        $display("BENCH FAIL: extra beat %010h", tout_data);
        errors <= errors + 1;
      end else if (tout_data !== beats_out[received]) begin
        if (errors < 10) begin
          $display("mismatch: tile %0d beat %0d: got %010h, expected %010h", received / CORE_BEATS, received % CORE_BEATS, tout_data, beats_out[received]);
        end
        errors <= errors + 1;
      end
      if (received % CORE_BEATS == CORE_BEATS - 1 && received < TILES * CORE_BEATS) begin
        residency = cycle - first_beat[received / CORE_BEATS] + 1;
        $display("tile %0d: residency %0d cycles", received / CORE_BEATS, residency);
        if (residency > longest) begin
          longest <= residency;
        end
      end
      received <= received + 1;
      level = level + 1;
    end
    if (level > RECEIVER_ROOM) begin
      $display("BENCH FAIL: receiver overflow");
      errors <= errors + 1;
    end
    if (level > 0 && $urandom_range(99) >= stall_percent) begin
      level = level - 1;
    end
    held <= level;
    tout_ready <= rst_n && RECEIVER_ROOM - level >= 4 && $urandom_range(99) >= stall_percent;
  end

  // WHOLE TILE
  // When the drain starts, buffer A holds all 44 x 44 samples after six passes. The core
  // alone hides most faults in the halo, because they fade by about a fifth per row, so the
  // RTL run also compares the halo in the behavioural model of the SRAM.
`ifndef NETLIST
  always @(posedge clk) begin
    if (rst_n && tout_valid && received % CORE_BEATS == 0 && received < TILES * CORE_BEATS) begin
      automatic int wrong = 0;
      for (int a = 0; a < TILE_WORDS; a++) begin
        if (dut.u_buffer_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] !== tiles_final[(received / CORE_BEATS) * TILE_WORDS + a]) begin
          if (wrong < 4) begin
            $display("mismatch: tile %0d word %0d (row %0d): got %016h, expected %016h", received / CORE_BEATS, a, a / WORDS_PER_ROW, dut.u_buffer_a.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a], tiles_final[(received / CORE_BEATS) * TILE_WORDS + a]);
          end
          wrong = wrong + 1;
        end
      end
      if (wrong != 0) begin
        errors <= errors + 1;
      end
    end
  end
`endif

  // END OF RUN
  initial begin
    wait (received == TILES * CORE_BEATS);
    repeat (50) @(posedge clk);

    // Second reset from the idle state, with tin_ready high, asserted and released between edges
    if (!tin_ready) begin
      $display("BENCH FAIL: tin_ready low after the last tile");
      errors = errors + 1;
    end
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    if (tin_ready || tout_valid) begin
      $display("BENCH FAIL: tin_ready %0b and tout_valid %0b just after rst_n fell", tin_ready, tout_valid);
      errors = errors + 1;
    end
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (READY_EDGE + 2) @(posedge clk);
    @(negedge clk);

    $display("tile-in beats %0d, tile-out beats %0d, longest residency %0d cycles, reset releases checked %0d",
             sent, received, longest, releases);
    if (errors == 0 && received == TILES * CORE_BEATS && sent == TILES * IN_BEATS && releases == 2) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    wait (cycle == WATCHDOG);
    $display("tile-in beats %0d, tile-out beats %0d", sent, received);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
