// Tile-in receiver: pin registers, skid entries in buffer B, header capture and tile writes.
module dg_tin_rx
  import dg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // TILE-IN PINS
  input  logic [TIN_W-1:0]    tin_data,
  input  logic                tin_valid,
  output logic                tin_ready,

  // SEQUENCER
  input  logic                loading,
  output logic                load_write,      // tile word to both buffers
  output logic [8:0]          load_address,
  output logic [TIN_W-1:0]    load_word,
  output logic                load_done,

  // SKID ENTRIES
  output logic                skid_write,      // early beat to buffer B
  output logic                skid_read,
  output logic [8:0]          skid_address,
  input  logic [63:0]         read_data_b,

  // HEADER
  output logic [63:0]         range_lut,
  output logic [LAMBDA_W-1:0] lambda,
  output logic [5:0]          x_first,
  output logic [5:0]          x_last,
  output logic [5:0]          y_first,
  output logic [5:0]          y_last,
  input  logic                scan_en
);

  localparam int BEATS = TILE_WORDS + 2;
  localparam int SKID = 4;

  logic [TIN_W-1:0] pin_data;
  logic             pin_valid;

  logic [8:0]       received;        // beats of this tile captured at the pins
  logic [8:0]       beat;            // beats of this tile taken
  logic [2:0]       early;           // beats of this tile held in the skid entries
  logic [2:0]       replayed;        // skid entries read back
  logic [3:1]       replay;          // skid reads on their way out of buffer B

  logic             take;
  logic [TIN_W-1:0] head;
  logic             replay_pending;
  logic             replay_later;    // read-backs still to issue after this edge
  logic [2:1]       ready_past;      // tin_ready one and two cycles ago

  logic             clk_link;
  logic             clk_header;

  // LINK GATE
  // A beat can arrive only two cycles after tin_ready was high, and the counts move only with
  // a beat at the pins, a read-back or its arrival, so the pin data and the counts share a gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_past <= '0;
    end else begin
      ready_past <= {ready_past[1], tin_ready};
    end
  end

  dg_clock_gate u_link_gate (
    .clk       (clk),
    .enable    (ready_past[2] || pin_valid || replay[3] || skid_read || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_link)
  );

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= tin_valid;
    end
  end

  always_ff @(posedge clk_link) begin
    pin_data <= tin_data;
  end

  // SKID ENTRIES
  // Ready falls with the last beat of a tile, and up to three beats of the next tile are
  // still in flight then. They are written to words 484 to 487 of buffer B, which is idle
  // at the start of the first pass, and read back before the next tile is loaded. Ready
  // stays low until the last read-back is issued, so no pin beat meets a read-back beat.
  assign skid_write = pin_valid && !loading;
  assign replay_pending = replayed != early;
  assign replay_later = skid_read ? replayed + 3'd1 != early : replay_pending;
  assign skid_read = loading && replay_pending;
  assign skid_address = 9'(TILE_WORDS) + 9'(skid_write ? early : replayed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay <= '0;
    end else begin
      replay <= {replay[2:1], skid_read};
    end
  end

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      early <= '0;
      replayed <= '0;
    end else if (load_done) begin
      early <= '0;
      replayed <= '0;
    end else if (skid_write) begin
      early <= early + 3'd1;
    end else if (skid_read) begin
      replayed <= replayed + 3'd1;
    end
  end

  // BEAT COUNT
  assign head = replay[3] ? read_data_b : pin_data;
  assign take = loading && (replay[3] || pin_valid);
  assign load_done = take && beat == 9'(BEATS - 1);

  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else if (load_done) begin
      beat <= '0;
    end else if (take) begin
      beat <= beat + 9'd1;
    end
  end

  // READY
  // Beats received after this edge, early ones included, against the beats of a tile.
  always_ff @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else if (load_done) begin
      received <= '0;
    end else if (pin_valid) begin
      received <= received + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tin_ready <= 1'b0;
    end else begin
      tin_ready <= loading && !load_done && !replay_later && 10'(received) + 10'(pin_valid) < 10'(BEATS);
    end
  end

  // HEADER CAPTURE
  dg_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (take && beat < 9'd2),
    .scan_en   (scan_en),
    .gated_clk (clk_header)
  );

  always_ff @(posedge clk_header) begin
    if (beat == 9'd0) begin
      range_lut <= head;
    end else begin
      lambda <= head[H1_LAMBDA_LSB +: LAMBDA_W];
      x_first <= head[H1_X_FIRST_LSB +: 6];
      x_last <= head[H1_X_LAST_LSB +: 6];
      y_first <= head[H1_Y_FIRST_LSB +: 6];
      y_last <= head[H1_Y_LAST_LSB +: 6];
    end
  end

  // TILE WRITES
  assign load_write = take && beat >= 9'd2;
  assign load_address = beat - 9'd2;
  assign load_word = head;

  // LINK CHECKS
  skid_room : assert property (@(posedge clk) disable iff (!rst_n) !(skid_write && early == 3'(SKID)));
  one_beat : assert property (@(posedge clk) disable iff (!rst_n) !(replay[3] && pin_valid));

endmodule
