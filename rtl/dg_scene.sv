// Scene analyser: frame-end decisions, histogram analysis, template weights, scene change and prior build.
module dg_scene
  import dg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             frame_accepted,
  input  logic             frame_complete,
  input  logic             frame_error,
  input  logic             sof_overrun,
  input  logic             luma_overflow,
  input  logic             luma_writes_pending,
  input  logic             tile_busy,
  input  logic             template_lock,
  input  logic [19:0]      frame_scene_threshold,

  // HISTOGRAMS
  output logic             color_clear,
  input  logic             color_clear_busy,
  output logic             color_read,
  output logic [7:0]       color_bin,
  input  logic [BIN_W-1:0] color_count,
  input  logic             color_count_valid,
  output logic             edge_clear,
  input  logic             edge_clear_busy,
  output logic             edge_read,
  output logic [7:0]       edge_bin,
  input  logic [BIN_W-1:0] edge_count,
  input  logic             edge_count_valid,

  // TEMPLATE STORE BUILDER PORT
  output logic             template_request,
  output logic             template_write,
  output logic [7:0]       template_point,
  output logic [15:0]      template_prior,
  input  logic             template_grant,
  input  logic             template_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      template_read_data,   // the prior field is not read back
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             front_ready,
  output logic             tile_start,
  output logic             tile_scene_change,
  output logic             scene_update,
  output logic             scene_change,
  output logic [26:0]      scene_weights,
  output logic             drop_geometry,
  output logic             drop_overrun,
  output logic             drop_luma,
  input  logic             scan_en
);

  // A legal frame counts at most 259,200 colour and 257,702 edge samples, so
  // the sums are 19 bits and a colour signature 18 bits wide.
  localparam int TOTAL_W = 19;
  localparam int SIGNATURE_W = 18;

  // Decisions wait 32 cycles after frame_complete, because the last Sobel
  // update and luma beat of a frame land about 20 cycles after it.
  localparam logic [4:0] SETTLE_LAST = 5'd31;

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    SETTLE,
    READ,
    DIVIDE,
    WEIGH,
    FETCH,
    AWAIT,
    MULTIPLY,
    STORE,
    START
  } state_t;

  state_t state;
  logic   clear_pulse;
  logic   first_frame;                 // no frame kept since reset
  logic   luma_lost;
  logic   overrun_seen;
  logic   overrun_pending;
  logic [4:0] step;
  logic   sequence_clk;

  // HISTOGRAM READ
  // Bins are read class by class, band inside, so that each colour signature
  // is complete after sixteen returns. A read takes two cycles of the bin SRAM.
  logic       read_pulse;
  logic [7:0] read_bin;
  logic [8:0] read_index;
  logic [8:0] color_return;
  logic [8:0] edge_return;
  logic       reads_done;
  logic       read_issue;

  assign color_clear = clear_pulse;
  assign edge_clear = clear_pulse;
  assign color_read = read_pulse;
  assign edge_read = read_pulse;
  assign color_bin = read_bin;
  assign edge_bin = read_bin;
  assign reads_done = color_return[8] & edge_return[8];
  assign read_issue = (state == READ) & ~read_pulse & ~read_index[8];

  // SUMS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BIN_W-1:0]   color_value;
  logic [BIN_W-1:0]   edge_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         color_band;
  logic [3:0]         color_class;
  logic [3:0]         edge_band;
  logic [3:0]         edge_class;
  logic [TOTAL_W-1:0] color_sky;
  logic [TOTAL_W-1:0] color_wall;
  logic [TOTAL_W-1:0] edge_sky;
  logic [TOTAL_W-1:0] edge_ground;
  logic [TOTAL_W-1:0] edge_wall;
  logic [TOTAL_W-1:0] sky;
  logic [TOTAL_W-1:0] ground;
  logic [TOTAL_W-1:0] wall;

  assign color_value = color_count_valid ? color_count : '0;
  assign edge_value = edge_count_valid ? edge_count : '0;
  assign color_band = color_return[3:0];
  assign color_class = color_return[7:4];
  assign edge_band = edge_return[3:0];
  assign edge_class = edge_return[7:4];

  assign color_sky = (color_band <= 4'd5 && color_class[3:1] == 3'd3) ? color_value[TOTAL_W-1:0] : '0;
  assign color_wall = (color_band >= 4'd6 && color_band <= 4'd9 && color_class <= 4'd3) ? color_value[TOTAL_W-1:0] : '0;
  assign edge_sky = (edge_band <= 4'd5 && edge_class == 4'd0) ? edge_value[TOTAL_W-1:0] : '0;
  assign edge_ground = (edge_band >= 4'd10 && edge_class >= 4'd2) ? edge_value[TOTAL_W-1:0] : '0;
  assign edge_wall = (edge_band <= 4'd9 && edge_class >= 4'd2) ? edge_value[TOTAL_W-1:0] : '0;

  // SIGNATURE
  // The previous signatures rotate once per class, so the head always holds the class being closed.
  logic [SIGNATURE_W-1:0] class_sum;
  logic                   class_done;
  logic [SIGNATURE_W-1:0] previous [CLASSES];
  logic [SIGNATURE_W:0]   delta;
  logic                   delta_valid;
  logic [TOTAL_W-1:0]     difference;

  always_ff @(posedge sequence_clk) begin
    if (color_count_valid) begin
      class_sum <= (color_band == 4'd0 ? '0 : class_sum) + color_value[SIGNATURE_W-1:0];
    end

    if (class_done) begin
      delta <= {1'b0, class_sum} - {1'b0, previous[0]};
      for (int index = 0; index < CLASSES - 1; index++) begin
        previous[index] <= previous[index+1];
      end
      previous[CLASSES-1] <= class_sum;
    end
  end

  // DIVIDER
  // Restoring division of (x + 1) * 256 by the total, one quotient bit a cycle.
  logic [TOTAL_W-1:0] total;
  logic [TOTAL_W-1:0] remainder;
  logic [TOTAL_W:0]   shifted;
  logic [TOTAL_W+1:0] trial;
  logic               quotient_bit;
  logic [6:0]         quotient;
  logic               second_weight;
  logic [7:0]         sky_weight;
  logic [7:0]         ground_weight;
  logic [8:0]         wall_weight;

  assign shifted = {remainder, 1'b0};
  assign trial = {1'b0, shifted} - {2'b0, total};
  assign quotient_bit = ~trial[TOTAL_W+1];

  // PRIOR BUILD
  // prior = (ws * sky + wg * ground + ww * wall + 128) >> 8, one weight bit a cycle from the top.
  logic [7:0]  point;
  logic [15:0] sky_depth;
  logic [15:0] ground_depth;
  logic [15:0] wall_depth;
  logic [23:0] blend;
  logic [8:0]  sky_factor;
  logic [8:0]  ground_factor;
  logic [8:0]  wall_factor;

  assign template_request = (state == FETCH) | (state == STORE);
  assign template_write = state == STORE;
  assign template_point = point;
  assign template_prior = 16'((blend + 24'd128) >> 8);

  // OUTPUTS
  assign front_ready = state == IDLE;
  assign scene_weights = {wall_weight, 1'b0, ground_weight, 1'b0, sky_weight};

  // DROPS
  logic settle_end;
  logic decide_luma;
  logic decide_overrun;
  logic drop_now;

  assign settle_end = (state == SETTLE) & (step == SETTLE_LAST);
  assign decide_luma = settle_end & luma_lost;
  assign decide_overrun = settle_end & ~luma_lost & overrun_seen;
  assign drop_now = frame_error | decide_luma | decide_overrun;

  // TILE PHASE START
  logic start_now;
  assign start_now = (state == START) & ~luma_writes_pending;

  // CONTROL
  // The pulses and the drop tracking run on the free clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pulse <= 1'b1;
      luma_lost <= 1'b0;
      overrun_pending <= 1'b0;
      read_pulse <= 1'b0;
      class_done <= 1'b0;
      delta_valid <= 1'b0;
      drop_geometry <= 1'b0;
      drop_overrun <= 1'b0;
      drop_luma <= 1'b0;
      tile_start <= 1'b0;
      scene_update <= 1'b0;
    end else begin
      clear_pulse <= ((state == IDLE) & frame_error) | (settle_end & (luma_lost | overrun_seen));
      tile_start <= start_now;
      scene_update <= start_now;
      read_pulse <= read_issue;

      // Drop pulses never share a cycle, so each one is counted
      drop_geometry <= frame_error;
      drop_luma <= decide_luma;
      drop_overrun <= decide_overrun | (overrun_pending & ~drop_now);
      overrun_pending <= (overrun_pending & drop_now) | sof_overrun;

      luma_lost <= (luma_lost & ~frame_accepted) | luma_overflow;
      class_done <= color_count_valid & (color_band == 4'd15);
      delta_valid <= class_done;
    end
  end

  // SEQUENCE CLOCK
  // Everything else in the analyser moves only from frame end until the sequencer is idle again,
  // so one gate covers it. The gate is also open while rst_n is low, because a simulator sees no
  // reset edge when rst_n is low from time zero and would leave the flip-flops at their initial values.
  dg_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    ((state != IDLE) | frame_error | frame_complete | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
      first_frame <= 1'b1;
      overrun_seen <= 1'b0;
      step <= '0;
      read_index <= '0;
      color_return <= '0;
      edge_return <= '0;
      scene_change <= 1'b0;
      tile_scene_change <= 1'b0;
      sky_weight <= '0;
      ground_weight <= '0;
      wall_weight <= '0;
      second_weight <= 1'b0;
      point <= '0;
    end else begin
      if (color_count_valid) begin
        color_return <= color_return + 9'd1;
      end
      if (edge_count_valid) begin
        edge_return <= edge_return + 9'd1;
      end

      unique case (state)
        CLEAR: begin
          if (~clear_pulse & ~color_clear_busy & ~edge_clear_busy) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (frame_error) begin
            state <= CLEAR;
          end else if (frame_complete) begin
            state <= SETTLE;
            overrun_seen <= tile_busy;
            step <= '0;
          end
        end

        SETTLE: begin
          step <= step + 5'd1;
          if (settle_end) begin
            if (luma_lost | overrun_seen) begin
              state <= CLEAR;
            end else begin
              state <= READ;
              read_index <= '0;
              color_return <= '0;
              edge_return <= '0;
            end
          end
        end

        READ: begin
          if (read_issue) begin
            read_index <= read_index + 9'd1;
          end
          if (reads_done) begin
            state <= DIVIDE;
            step <= '0;
            second_weight <= 1'b0;
          end
        end

        DIVIDE: begin
          step <= step + 5'd1;
          if (step[2:0] == 3'd7) begin
            step <= '0;
            second_weight <= 1'b1;
            if (second_weight) begin
              ground_weight <= {quotient[6:0], quotient_bit};
              state <= WEIGH;
            end else begin
              sky_weight <= {quotient[6:0], quotient_bit};
            end
          end
        end

        WEIGH: begin
          wall_weight <= 9'd256 - 9'(sky_weight) - 9'(ground_weight);
          scene_change <= first_frame | ({1'b0, difference} > frame_scene_threshold);
          point <= '0;
          state <= (template_lock & ~first_frame) ? START : FETCH;
        end

        FETCH: begin
          if (template_grant) begin
            state <= AWAIT;
          end
        end

        AWAIT: begin
          step <= '0;
          if (template_valid) begin
            state <= MULTIPLY;
          end
        end

        MULTIPLY: begin
          step <= step + 5'd1;
          if (step[3:0] == 4'd8) begin
            state <= STORE;
          end
        end

        STORE: begin
          if (template_grant) begin
            point <= point + 8'd1;
            state <= (point == 8'd255) ? START : FETCH;
          end
        end

        // The loader may read any row of the plane as soon as the tile phase starts
        START: begin
          if (start_now) begin
            tile_scene_change <= scene_change;
            first_frame <= 1'b0;
            state <= IDLE;
          end
        end

      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge sequence_clk) begin
    if (read_issue) begin
      read_bin <= {read_index[3:0], read_index[7:4]};
    end

    if (settle_end) begin
      sky <= '0;
      ground <= '0;
      wall <= '0;
      difference <= '0;
    end else begin
      sky <= sky + color_sky + edge_sky;
      ground <= ground + edge_ground;
      wall <= wall + color_wall + edge_wall;
      if (delta_valid) begin
        difference <= difference + (delta[SIGNATURE_W] ? ~delta : delta) + TOTAL_W'(delta[SIGNATURE_W]);
      end
    end

    if (state == READ) begin
      total <= sky + ground + wall + TOTAL_W'(3);
      remainder <= sky + 1'b1;
    end else if (state == DIVIDE) begin
      remainder <= quotient_bit ? TOTAL_W'(trial) : TOTAL_W'(shifted);
      quotient <= {quotient[5:0], quotient_bit};
      if (step[2:0] == 3'd7) begin
        remainder <= ground + 1'b1;
      end
    end

    if (state == AWAIT) begin
      sky_depth <= template_read_data[15:0];
      ground_depth <= template_read_data[31:16];
      wall_depth <= template_read_data[47:32];
      blend <= '0;
      sky_factor <= {1'b0, sky_weight};
      ground_factor <= {1'b0, ground_weight};
      wall_factor <= wall_weight;
    end else if (state == MULTIPLY) begin
      blend <= {blend[22:0], 1'b0}
             + (sky_factor[8] ? 24'(sky_depth) : 24'd0)
             + (ground_factor[8] ? 24'(ground_depth) : 24'd0)
             + (wall_factor[8] ? 24'(wall_depth) : 24'd0);
      sky_factor <= {sky_factor[7:0], 1'b0};
      ground_factor <= {ground_factor[7:0], 1'b0};
      wall_factor <= {wall_factor[7:0], 1'b0};
    end
  end

endmodule
