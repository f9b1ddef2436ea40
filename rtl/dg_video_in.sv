// Video input: pair capture, frame acceptance, geometry check and luma of both pixels.
module dg_video_in
  import dg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] vid_data,
  input  logic        vid_valid,
  input  logic        vid_sof,
  input  logic        vid_eol,

  input  logic        run,
  input  logic        front_ready,
  input  logic [10:0] frame_pairs,
  input  logic [10:0] frame_lines,

  output logic        pixel_valid,
  output logic [47:0] pixel_data,
  output logic [15:0] pixel_luma,
  output logic [9:0]  pixel_x,
  output logic [10:0] pixel_y,

  output logic        frame_accepted,
  output logic        frame_complete,
  output logic        frame_error,
  output logic        sof_overrun,
  output logic        frame_active,
  input  logic        scan_en
);

  // INPUT CAPTURE
  logic        in_valid;
  logic        in_sof;
  logic        in_eol;
  logic [47:0] in_data;
  logic        stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eol <= 1'b0;
    end else begin
      in_valid <= vid_valid;
      in_sof <= vid_valid & vid_sof;
      in_eol <= vid_valid & vid_eol;
    end
  end

  // Pair data, geometry and luma are clocked from a pair's capture to its output register. The
  // reset values of the gated registers are never used. active stays on clk, because a simulator
  // applies the reset of a gated register only on an edge of rst_n or of its own clock, and
  // rst_n may be low from time zero.
  logic pixel_clk;

  dg_clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (vid_valid | in_valid | stage_valid),
    .scan_en   (scan_en),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    in_data <= vid_data;
  end

  // FRAME CONTROL
  logic        active;                 // inside an accepted, error-free frame
  logic [10:0] count_x;                // pairs taken in the current line
  logic [10:0] count_y;                // lines ended in the current frame
  logic [9:0]  stage_x;
  logic [10:0] stage_y;
  logic        stage_complete;
  logic        stage_error;

  // A start of frame is refused while a frame end is still in the pipeline,
  // because front_ready falls only once the scene has seen that end.
  logic ending;
  assign ending = stage_complete | stage_error | frame_complete | frame_error;

  logic accept;
  logic overrun;
  logic early_sof;
  assign accept = in_sof & ~active & run & front_ready & ~ending;
  assign overrun = in_sof & ~active & run & ~(front_ready & ~ending);
  assign early_sof = in_sof & active;

  // Position and checks of a pair inside the frame
  logic        in_frame;
  logic [10:0] position_x;
  logic [10:0] position_y;
  logic        past_line;
  logic        last_pair;
  logic        last_line;
  logic        bad_pair;
  logic        frame_done;

  assign in_frame = accept | (in_valid & ~in_sof & active);
  assign position_x = in_sof ? 11'd0 : count_x;
  assign position_y = in_sof ? 11'd0 : count_y;
  assign past_line = position_x == frame_pairs;
  assign last_pair = position_x == frame_pairs - 11'd1;
  assign last_line = position_y == frame_lines - 11'd1;
  assign bad_pair = past_line | (in_eol & ~last_pair);
  assign frame_done = in_eol & last_pair & last_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      stage_valid <= 1'b0;
      stage_complete <= 1'b0;
      stage_error <= 1'b0;
      frame_accepted <= 1'b0;
      sof_overrun <= 1'b0;
    end else begin
      frame_accepted <= accept;
      sof_overrun <= overrun;
      stage_valid <= in_frame & ~bad_pair;
      stage_complete <= in_frame & frame_done;
      stage_error <= early_sof | (in_frame & bad_pair);

      if (early_sof) begin
        active <= 1'b0;
      end else if (in_frame) begin
        active <= ~bad_pair & ~frame_done;
      end
    end
  end

  always_ff @(posedge pixel_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_x <= '0;
      count_y <= '0;
    end else if (in_frame & ~early_sof) begin
      if (in_eol) begin
        count_x <= '0;
        count_y <= position_y + 11'd1;
      end else begin
        count_x <= position_x + 11'd1;
        count_y <= position_y;
      end
    end
  end

  always_ff @(posedge pixel_clk) begin
    stage_x <= position_x[9:0];
    stage_y <= position_y;
  end

  // LUMA OF BOTH PIXELS
  logic [47:0] stage_data;
  logic [14:0] red_term [2];
  logic [14:0] green_term [2];         // 150 G is even, so 75 G is kept
  logic [12:0] blue_term [2];

  always_ff @(posedge pixel_clk) begin
    stage_data <= in_data;
    for (int pixel = 0; pixel < 2; pixel++) begin
      red_term[pixel] <= 15'({in_data[24*pixel+16 +: 8], 6'b0}) + 15'({in_data[24*pixel+16 +: 8], 3'b0})
                       + 15'({in_data[24*pixel+16 +: 8], 2'b0}) + 15'(in_data[24*pixel+16 +: 8]);
      green_term[pixel] <= 15'({in_data[24*pixel+8 +: 8], 6'b0}) + 15'({in_data[24*pixel+8 +: 8], 3'b0})
                         + 15'({in_data[24*pixel+8 +: 8], 1'b0}) + 15'(in_data[24*pixel+8 +: 8]);
      // 29 B as 32 B - 2 B - B, with the rounding constant folded in
      blue_term[pixel] <= {in_data[24*pixel +: 8], 5'b0} + 13'd128
                        - 13'({in_data[24*pixel +: 8], 1'b0}) - 13'(in_data[24*pixel +: 8]);
    end
  end

  // OUTPUT REGISTERS
  logic [15:0] luma_sum [2];

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      luma_sum[pixel] = 16'(red_term[pixel]) + {green_term[pixel], 1'b0} + 16'(blue_term[pixel]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid <= 1'b0;
      frame_complete <= 1'b0;
      frame_error <= 1'b0;
      frame_active <= 1'b0;
    end else begin
      pixel_valid <= stage_valid;
      frame_complete <= stage_complete;
      frame_error <= stage_error;
      if (accept) begin
        frame_active <= 1'b1;
      end else if (frame_complete | frame_error) begin
        frame_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge pixel_clk) begin
    pixel_data <= stage_data;
    pixel_x <= stage_x;
    pixel_y <= stage_y;
    pixel_luma <= {8'(luma_sum[1] >> 8), 8'(luma_sum[0] >> 8)};
  end

endmodule
