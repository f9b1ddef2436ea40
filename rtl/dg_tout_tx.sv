// Tile-out sender: realigns the drained words into core beats and holds them under backpressure.
module dg_tout_tx
  import dg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // TILE-OUT PINS
  output logic [TOUT_W-1:0] tout_data,
  output logic              tout_valid,
  input  logic              tout_ready,

  // DRAIN
  input  logic [63:0]       read_data,
  input  logic              arrival,          // read_data holds a drained word
  input  logic [1:0]        inflight,         // reads issued in the last two cycles
  output logic              grant,
  output logic              done
);

  localparam int DEPTH = 3;
  localparam int ROW_WORDS = CORE / SAMPLES_PER_WORD + 1;
  localparam int HALF = SAMPLES_PER_WORD / 2;

  logic                            ready;
  logic [3:0]                      word_index;
  logic [HALF-1:0][DEPTH_W-1:0]    previous;
  logic [TOUT_W-1:0]               hold [DEPTH];
  logic [1:0]                      count;
  logic [7:0]                      beats;

  logic                            beat_valid;
  logic [TOUT_W-1:0]               beat;
  logic [TOUT_W-1:0]               head;
  logic                            send;
  logic                            push;
  logic                            pop;
  logic [1:0]                      count_next;
  logic [2:0]                      committed;
  logic                            clk_hold;
  logic                            clk_drain;

  // PIN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= tout_ready;
    end
  end

  // REALIGNMENT
  // The core starts at column 6, sample 2 of word 1. Each beat takes samples 2 and 3 of the
  // word before and samples 0 and 1 of the word just read, and the first word of a row
  // only leaves its upper half.
  assign beat_valid = arrival && word_index != 4'd0;

  always_comb begin
    for (int j = 0; j < HALF; j++) begin
      beat[DEPTH_W*j +: DEPTH_W] = previous[j];
      beat[DEPTH_W*(j+HALF) +: DEPTH_W] = read_data[SAMPLE_W*j +: DEPTH_W];
    end
  end

  // Realignment and beat count move only with an arrival or a beat sent from the buffer.
  dg_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (arrival || (ready && count != 2'd0) || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_drain)
  );

  always_ff @(posedge clk_drain or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (arrival && word_index == 4'(ROW_WORDS - 1)) begin
      word_index <= '0;
    end else if (arrival) begin
      word_index <= word_index + 4'd1;
    end
  end

  always_ff @(posedge clk_drain) begin
    if (arrival) begin
      for (int j = 0; j < HALF; j++) begin
        previous[j] <= read_data[SAMPLE_W*(j+HALF) +: DEPTH_W];
      end
    end
  end

  // HOLDING BUFFER
  // A beat goes straight to the pins when the buffer is empty and ready is high, and
  // otherwise enters at entry 0, with the oldest at entry count-1, so the entries share
  // one gated clock.
  assign send = ready && (count != 2'd0 || beat_valid);
  assign push = beat_valid && !(send && count == 2'd0);
  assign pop = send && count != 2'd0;
  always_comb begin
    case (count)
      2'd0: head = beat;
      2'd1: head = hold[0];
      2'd2: head = hold[1];
      default: head = hold[2];
    endcase
  end
  assign count_next = count + 2'(push) - 2'(pop);

  dg_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (clk_hold)
  );

  always_ff @(posedge clk_hold) begin
    hold[0] <= beat;
    for (int i = 1; i < DEPTH; i++) begin
      hold[i] <= hold[i-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // READ CREDIT
  // A read is granted only if its beat and every beat still in flight fit in the buffer
  // with no beat sent from now on, because tout_ready may stay low for any time.
  assign committed = 3'(count_next) + 3'(inflight[0]) + 3'(inflight[1]);
  assign grant = committed < 3'(DEPTH);

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tout_valid <= 1'b0;
    end else begin
      tout_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    tout_data <= head;
  end

  // BEAT COUNT
  assign done = send && beats == 8'(CORE_BEATS - 1);

  always_ff @(posedge clk_drain or negedge rst_n) begin
    if (!rst_n) begin
      beats <= '0;
    end else if (send) begin
      beats <= beats + 8'd1;
    end
  end

  // LINK CHECKS
  hold_overflow : assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 2'(DEPTH)));

endmodule
