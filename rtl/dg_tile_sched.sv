// Tile scheduler: sweep and tile order, partition assignment, sweep barrier and residency count.
module dg_tile_sched
  import dg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // TILE PHASE
  input  logic                  tile_start,
  input  logic [10:0]           tile_pairs,
  input  logic [10:0]           tile_lines,
  output logic                  tile_busy,
  output logic                  tile_done,
  output logic [15:0]           tile_cycles,

  // DISPATCH
  output logic                  dispatch_valid,
  input  logic                  dispatch_ready,
  output logic [1:0]            dispatch_part,
  output logic [4:0]            dispatch_tile_x,
  output logic [4:0]            dispatch_tile_y,
  output logic [1:0]            dispatch_sweep,

  // PARTITION EVENTS
  input  logic [PART_COUNT-1:0] load_started,
  input  logic [PART_COUNT-1:0] drain_done,
  input  logic                  writes_idle
);

  typedef enum logic [1:0] {
    IDLE,
    DISPATCH,
    BARRIER
  } state_t;

  state_t                state;
  logic [4:0]            tile_x;
  logic [4:0]            tile_y;
  logic [1:0]            sweep;
  logic [PART_COUNT-1:0] busy;                // partition holds a tile
  logic [PART_COUNT-1:0] pending;             // residency waits for the maximum
  logic [PART_COUNT-1:0] counting;
  logic [15:0]           count [PART_COUNT];

  logic [4:0]            columns;
  logic [4:0]            rows;
  logic [9:0]            height;
  logic [PART_COUNT-1:0] idle;
  logic [1:0]            lowest;
  logic                  handshake;
  logic                  last_tile;
  logic                  settled;
  logic                  compare;
  logic [1:0]            compare_part;

  // FRAME SIZE IN TILES
  assign height = tile_lines[10:1];
  assign columns = tile_pairs[9:5];
  assign rows = 5'((11'(height) + 11'd31) >> 5);

  // PARTITION CHOICE
  // A partition whose residency still waits for the maximum is held back, so its count survives.
  assign idle = ~busy & ~pending;

  always_comb begin
    lowest = 2'd0;
    for (int p = PART_COUNT - 1; p >= 0; p--) begin
      if (idle[p]) begin
        lowest = 2'(p);
      end
    end
  end

  assign handshake = dispatch_valid && dispatch_ready;
  assign last_tile = tile_x == columns - 5'd1 && tile_y == rows - 5'd1;
  assign settled = busy == '0 && pending == '0 && writes_idle;

  // SWEEP AND TILE ORDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      tile_x <= '0;
      tile_y <= '0;
      sweep <= '0;
      dispatch_valid <= 1'b0;
      dispatch_part <= '0;
      tile_busy <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      tile_done <= 1'b0;

      case (state)
        IDLE: begin
          if (tile_start) begin
            state <= DISPATCH;
            tile_busy <= 1'b1;
            tile_x <= '0;
            tile_y <= '0;
            sweep <= '0;
          end
        end

        DISPATCH: begin
          if (handshake) begin
            dispatch_valid <= 1'b0;
            if (last_tile) begin
              state <= BARRIER;
            end else if (tile_x == columns - 5'd1) begin
              tile_x <= '0;
              tile_y <= tile_y + 5'd1;
            end else begin
              tile_x <= tile_x + 5'd1;
            end
          end else if (!dispatch_valid && idle != '0) begin
            dispatch_valid <= 1'b1;
            dispatch_part <= lowest;
          end
        end

        default: begin
          // Barrier: every drain of the sweep is in and every write response has returned
          if (settled) begin
            if (sweep == 2'(SWEEPS - 1)) begin
              state <= IDLE;
              tile_busy <= 1'b0;
              tile_done <= 1'b1;
            end else begin
              state <= DISPATCH;
              sweep <= sweep + 2'd1;
              tile_x <= '0;
              tile_y <= '0;
            end
          end
        end
      endcase
    end
  end

  assign dispatch_tile_x = tile_x;
  assign dispatch_tile_y = tile_y;
  assign dispatch_sweep = sweep;

  // PARTITION OCCUPANCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      for (int p = 0; p < PART_COUNT; p++) begin
        if (handshake && dispatch_part == 2'(p)) begin
          busy[p] <= 1'b1;
        end else if (drain_done[p]) begin
          busy[p] <= 1'b0;
        end
      end
    end
  end

  // RESIDENCY COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting <= '0;
      for (int p = 0; p < PART_COUNT; p++) begin
        count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PART_COUNT; p++) begin
        if (load_started[p]) begin
          counting[p] <= 1'b1;
          count[p] <= '0;
        end else if (counting[p]) begin
          if (count[p] != 16'hFFFF) begin
            count[p] <= count[p] + 16'd1;
          end
          if (drain_done[p]) begin
            counting[p] <= 1'b0;
          end
        end
      end
    end
  end

  // RUNNING MAXIMUM
  // One finished residency is compared per cycle, lowest partition first.
  always_comb begin
    compare = 1'b0;
    compare_part = 2'd0;
    for (int p = PART_COUNT - 1; p >= 0; p--) begin
      if (pending[p]) begin
        compare = 1'b1;
        compare_part = 2'(p);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      tile_cycles <= '0;
    end else begin
      for (int p = 0; p < PART_COUNT; p++) begin
        if (drain_done[p] && counting[p]) begin
          pending[p] <= 1'b1;
        end else if (compare && compare_part == 2'(p)) begin
          pending[p] <= 1'b0;
        end
      end
      if (compare && count[compare_part] > tile_cycles) begin
        tile_cycles <= count[compare_part];
      end
    end
  end

endmodule
