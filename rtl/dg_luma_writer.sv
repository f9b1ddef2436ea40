// Luma writer: packs downscaled luma into 4-beat bursts of plane L, holding up to eight beats.
module dg_luma_writer
  import dg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  frame_accepted,
  input  logic [19:0]           frame_luma_base,

  input  logic                  down_valid,
  input  logic [7:0]            down_luma,
  input  logic [9:0]            down_x,
  input  logic [9:0]            down_y,

  output logic                  aw_valid,
  input  logic                  aw_ready,
  output logic [AXI_ADDR_W-1:0] aw_addr,
  output logic                  w_valid,
  input  logic                  w_ready,
  output logic [AXI_DATA_W-1:0] w_data,
  output logic                  w_last,
  input  logic                  b_done,

  output logic                  overflow,
  output logic                  writes_pending,
  input  logic                  scan_en
);

  // The buffer is two burst slots of four beats. A slot fills in place, one
  // sample shifted into its current beat per cycle, and is sent as one burst.
  logic [7:0][AXI_DATA_W-1:0] beat;
  logic [1:0][25:0]      slot_address;       // burst address [31:6]
  logic [1:0]            slot_full;
  logic                  fill_slot;
  logic                  send_slot;
  logic                  sending;
  logic [1:0]            send_beat;
  logic                  discard;            // rest of the frame dropped after an overflow

  // FILL
  logic take;
  logic burst_start;
  logic burst_end;
  logic no_room;

  assign take = down_valid & ~discard;
  assign burst_start = take & (down_x[5:0] == 6'd0);
  assign burst_end = take & (down_x[5:0] == 6'd63);
  assign no_room = burst_start & slot_full[fill_slot];

  // A slot's address is written with its first sample, under the gate of its first beat. Each
  // beat is a register of its own, not an array element, so that no memory is inferred from
  // writes on eight clocks.
  for (genvar index = 0; index < 8; index++) begin : g_beat
    logic                  beat_clk;
    logic [AXI_DATA_W-1:0] data;

    dg_clock_gate u_gate (
      .clk       (clk),
      .enable    (take & ~no_room & (3'(index) == {fill_slot, down_x[5:4]})),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= {down_luma, data[AXI_DATA_W-1:8]};
    end

    assign beat[index] = data;

    if (index % 4 == 0) begin : g_address
      logic [25:0] address;

      always_ff @(posedge beat_clk) begin
        if (down_x[3:0] == 4'd0) begin
          address <= {frame_luma_base + 20'(down_y[9:2]), down_y[1:0], down_x[9:6]};
        end
      end

      assign slot_address[index/4] = address;
    end
  end

  // WRITE RESPONSES
  // The tile phase reads the plane back, and a read may pass a write that has no response yet,
  // so the scene analyser waits until every burst sent has been answered. The count never wraps:
  // with 255 bursts unanswered no burst is sent.
  logic [7:0] unanswered;
  logic       answer_room;

  assign answer_room = unanswered != 8'hFF;
  assign writes_pending = (slot_full != '0) | (unanswered != '0);

  // SEND
  logic w_done;
  assign aw_valid = slot_full[send_slot] & ~sending & answer_room;
  assign aw_addr = {slot_address[send_slot], 6'b0};
  assign w_valid = sending;
  assign w_data = beat[{send_slot, send_beat}];
  assign w_last = send_beat == 2'd3;
  assign w_done = w_valid & w_ready & w_last;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= '0;
      fill_slot <= 1'b0;
      send_slot <= 1'b0;
      sending <= 1'b0;
      send_beat <= '0;
      discard <= 1'b0;
      overflow <= 1'b0;
      unanswered <= '0;
    end else begin
      overflow <= no_room;
      unanswered <= unanswered + 8'(aw_valid & aw_ready) - 8'(b_done);

      if (frame_accepted) begin
        discard <= 1'b0;
      end else if (no_room) begin
        discard <= 1'b1;
      end

      if (burst_end) begin
        fill_slot <= ~fill_slot;
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (burst_end & (fill_slot == 1'(slot))) begin
          slot_full[slot] <= 1'b1;
        end else if (w_done & (send_slot == 1'(slot))) begin
          slot_full[slot] <= 1'b0;
        end
      end

      if (aw_valid & aw_ready) begin
        sending <= 1'b1;
      end else if (w_done) begin
        sending <= 1'b0;
      end

      if (w_done) begin
        send_slot <= ~send_slot;
      end

      if (w_valid & w_ready) begin
        send_beat <= send_beat + 2'd1;
      end
    end
  end

endmodule
