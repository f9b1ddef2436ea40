// Register block: host registers, status and counters, template window and the working copies of the settings.
module dg_regs
  import dg_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // REGISTER PORT
  input  logic                reg_request,
  input  logic                reg_write,
  input  logic [11:0]         reg_address,
  input  logic [31:0]         reg_write_data,
  output logic                reg_done,
  output logic [31:0]         reg_read_data,

  // TEMPLATE STORE
  output logic                host_template_request,
  output logic                host_template_write,
  output logic [7:0]          host_template_point,
  output logic [47:0]         host_template_data,
  input  logic                host_template_grant,
  input  logic                host_template_valid,
  input  logic [63:0]         template_read_data,

  // EVENTS AND STATE
  input  logic                frame_accepted,
  input  logic                frame_active,
  input  logic                tile_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                tile_scene_change,    // not needed here, the writer takes it
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                tile_busy,
  input  logic                tile_done,
  input  logic [15:0]         tile_cycles,
  input  logic                drop_geometry,
  input  logic                drop_overrun,
  input  logic                drop_luma,
  input  logic                bus_error,
  input  logic                scene_update,
  input  logic                scene_change,
  input  logic [26:0]         scene_weights,

  // CONTROL
  output logic                run,
  output logic                template_lock,
  output logic                irq_level,

  // FRAME SET
  output logic [10:0]         frame_pairs,
  output logic [10:0]         frame_lines,
  output logic [19:0]         frame_luma_base,
  output logic [19:0]         frame_scene_threshold,

  // TILE SET
  output logic [10:0]         tile_pairs,
  output logic [10:0]         tile_lines,
  output logic [63:0]         tile_lut,
  output logic [LAMBDA_W-1:0] tile_lambda,
  output logic [ALPHA_W-1:0]  tile_alpha,
  output logic [7:0]          tile_gain_luma,
  output logic [7:0]          tile_gain_contrast,
  output logic [19:0]         tile_luma_base,
  output logic [19:0]         tile_work_base0,
  output logic [19:0]         tile_work_base1,
  output logic [19:0]         tile_depth_base,
  output logic [19:0]         tile_prev_base,
  output logic [9:0]          tile_depth_min,
  output logic [9:0]          tile_depth_max,
  input  logic                scan_en
);

  // HOST REGISTERS
  logic [4:0]          status;                // FRAME_DONE, DROP_GEOMETRY, DROP_OVERRUN, DROP_LUMA, BUS_ERROR
  logic                status_scene_change;
  logic [4:0]          irq_enable;
  logic [10:0]         pairs;
  logic [10:0]         lines;
  logic [LAMBDA_W-1:0] lambda;
  logic [31:0]         range_low;
  logic [31:0]         range_high;
  logic [ALPHA_W-1:0]  alpha;
  logic [7:0]          gain_luma;
  logic [7:0]          gain_contrast;
  logic [19:0]         scene_threshold;
  logic [19:0]         luma_base0;
  logic [19:0]         luma_base1;
  logic [19:0]         work_base0;
  logic [19:0]         work_base1;
  logic [19:0]         depth_base0;
  logic [19:0]         depth_base1;
  logic [9:0]          depth_min;
  logic [9:0]          depth_max;
  logic [26:0]         weights;               // {ww, wg, ws}
  logic [15:0]         frames_done;
  logic [15:0]         frames_dropped;
  logic                luma_index;
  logic                depth_index;           // plane that the next tile phase writes
  logic                depth_map_valid;

  // FRAME SET HELD FOR THE TILE PHASE
  logic [63:0]         frame_lut;
  logic [LAMBDA_W-1:0] frame_lambda;
  logic [ALPHA_W-1:0]  frame_alpha;
  logic [7:0]          frame_gain_luma;
  logic [7:0]          frame_gain_contrast;
  logic [19:0]         frame_work_base0;
  logic [19:0]         frame_work_base1;
  logic [19:0]         frame_depth_base0;
  logic [19:0]         frame_depth_base1;
  logic [9:0]          frame_depth_min;
  logic [9:0]          frame_depth_max;

  // TEMPLATE ACCESS
  logic [31:0]         template_holding;      // {ground, sky} of the last low-word write
  logic [15:0]         template_wall;
  logic                template_high;
  logic                template_read_wait;

  // DECODE
  logic        write_strobe;
  logic        template_hit;
  logic        store_access;
  logic [31:0] register_value;
  logic [4:0]  status_clear;
  logic [4:0]  status_next;
  logic [4:0]  irq_enable_next;
  logic [1:0]  drop_count;
  logic        capture_luma_index;

  assign write_strobe = reg_request & reg_write;
  assign template_hit = reg_address[11] & (reg_address[1:0] == 2'b00);
  assign store_access = reg_request & template_hit & (reg_address[2] | ~reg_write);

  // REGISTER CLOCK
  // One gate serves the whole block, open for a host access or a returning template read, a
  // status event, a scene result and the two copy pulses, and the groups keep their own load
  // conditions behind it. Every gate adds about 1% to the top testbench's simulation time,
  // so the block has no more. The gate is also open while rst_n is low, because a simulator
  // sees no reset edge when rst_n is low from time zero and would leave the flip-flops at
  // their initial values.
  logic register_load;
  logic register_clk;

  assign register_load = reg_request | (template_read_wait & host_template_valid)
                       | tile_done | drop_geometry | drop_overrun | drop_luma | bus_error
                       | scene_update | frame_accepted | tile_start;

  dg_clock_gate u_register_gate (
    .clk       (clk),
    .enable    (register_load | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  // CONTROL AND SETTINGS
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      template_lock <= 1'b0;
      pairs <= 11'd960;
      lines <= 11'd1080;
      lambda <= LAMBDA_W'(8);
      range_low <= 32'h13579BDF;
      range_high <= 32'h0;
      alpha <= ALPHA_W'(64);
      gain_luma <= 8'd0;
      gain_contrast <= 8'd0;
      scene_threshold <= 20'h08000;
      luma_base0 <= '0;
      luma_base1 <= '0;
      work_base0 <= '0;
      work_base1 <= '0;
      depth_base0 <= '0;
      depth_base1 <= '0;
      depth_min <= 10'd0;
      depth_max <= 10'd1023;
    end else if (write_strobe) begin
      case (reg_address)
        REG_CTRL: begin
          run <= reg_write_data[0];
          template_lock <= reg_write_data[1];
        end
        REG_GEOMETRY: begin
          pairs <= reg_write_data[10:0];
          lines <= reg_write_data[26:16];
        end
        REG_LAMBDA: begin
          lambda <= reg_write_data[LAMBDA_W-1:0];
        end
        REG_RANGE_LO: begin
          range_low <= reg_write_data;
        end
        REG_RANGE_HI: begin
          range_high <= reg_write_data;
        end
        REG_ALPHA: begin
          alpha <= reg_write_data[ALPHA_W-1:0];
        end
        REG_CUES: begin
          gain_luma <= reg_write_data[7:0];
          gain_contrast <= reg_write_data[15:8];
        end
        REG_SCENE_THRESHOLD: begin
          scene_threshold <= reg_write_data[19:0];
        end
        REG_LUMA_BASE0: begin
          luma_base0 <= reg_write_data[31:12];
        end
        REG_LUMA_BASE1: begin
          luma_base1 <= reg_write_data[31:12];
        end
        REG_WORK_BASE0: begin
          work_base0 <= reg_write_data[31:12];
        end
        REG_WORK_BASE1: begin
          work_base1 <= reg_write_data[31:12];
        end
        REG_DEPTH_BASE0: begin
          depth_base0 <= reg_write_data[31:12];
        end
        REG_DEPTH_BASE1: begin
          depth_base1 <= reg_write_data[31:12];
        end
        REG_DEPTH_LIMITS: begin
          depth_min <= reg_write_data[9:0];
          depth_max <= reg_write_data[25:16];
        end
        default: begin
        end
      endcase
    end
  end

  // STATUS AND INTERRUPT
  // A status event in the same cycle as a write-one-to-clear keeps its bit set.
  assign status_clear = (write_strobe && (reg_address == REG_STATUS)) ? reg_write_data[4:0] : 5'd0;
  assign status_next = (status & ~status_clear) | {bus_error, drop_luma, drop_overrun, drop_geometry, tile_done};
  assign irq_enable_next = (write_strobe && (reg_address == REG_IRQ_ENABLE)) ? reg_write_data[4:0] : irq_enable;

  // The level is registered from the next values so that the synchronizer on hclk sees a
  // flip-flop output and no extra cycle is added.
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      irq_enable <= '0;
      irq_level <= 1'b0;
      status_scene_change <= 1'b0;
      weights <= '0;
    end else begin
      status <= status_next;
      irq_enable <= irq_enable_next;
      irq_level <= |(status_next & irq_enable_next);
      if (scene_update) begin
        status_scene_change <= scene_change;
        weights <= scene_weights;
      end
    end
  end

  // FRAME COUNTERS
  assign drop_count = {1'b0, drop_geometry} + {1'b0, drop_overrun} + {1'b0, drop_luma};

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_done <= '0;
      frames_dropped <= '0;
    end else begin
      if (tile_done) begin
        frames_done <= frames_done + 16'd1;
      end
      frames_dropped <= frames_dropped + {14'd0, drop_count};
    end
  end

  // PLANE INDICES
  // A frame accepted in the cycle of tile_start already gets the other luma plane.
  assign capture_luma_index = luma_index ^ tile_start;

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_index <= 1'b0;
      depth_index <= 1'b0;
      depth_map_valid <= 1'b0;
      tile_prev_base <= '0;
    end else begin
      if (tile_start) begin
        luma_index <= ~luma_index;
      end
      if (tile_done) begin
        depth_index <= ~depth_index;
        depth_map_valid <= 1'b1;
        tile_prev_base <= tile_depth_base;
      end
    end
  end

  // FRAME SET
  // The video input checks a frame's first pair against the copy before it is
  // loaded, so the copy starts at the register defaults rather than at zero.
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pairs <= 11'd960;
      frame_lines <= 11'd1080;
      frame_luma_base <= '0;
      frame_scene_threshold <= '0;
      frame_lut <= '0;
      frame_lambda <= '0;
      frame_alpha <= '0;
      frame_gain_luma <= '0;
      frame_gain_contrast <= '0;
      frame_work_base0 <= '0;
      frame_work_base1 <= '0;
      frame_depth_base0 <= '0;
      frame_depth_base1 <= '0;
      frame_depth_min <= 10'd0;
      frame_depth_max <= 10'd1023;
    end else if (frame_accepted) begin
      frame_pairs <= pairs;
      frame_lines <= lines;
      frame_luma_base <= capture_luma_index ? luma_base1 : luma_base0;
      frame_scene_threshold <= scene_threshold;
      frame_lut <= {range_high, range_low};
      frame_lambda <= lambda;
      frame_alpha <= alpha;
      frame_gain_luma <= gain_luma;
      frame_gain_contrast <= gain_contrast;
      frame_work_base0 <= work_base0;
      frame_work_base1 <= work_base1;
      frame_depth_base0 <= depth_base0;
      frame_depth_base1 <= depth_base1;
      frame_depth_min <= depth_min;
      frame_depth_max <= depth_max;
    end
  end

  // TILE SET
  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_pairs <= 11'd960;
      tile_lines <= 11'd1080;
      tile_lut <= '0;
      tile_lambda <= '0;
      tile_alpha <= '0;
      tile_gain_luma <= '0;
      tile_gain_contrast <= '0;
      tile_luma_base <= '0;
      tile_work_base0 <= '0;
      tile_work_base1 <= '0;
      tile_depth_base <= '0;
      tile_depth_min <= 10'd0;
      tile_depth_max <= 10'd1023;
    end else if (tile_start) begin
      tile_pairs <= frame_pairs;
      tile_lines <= frame_lines;
      tile_lut <= frame_lut;
      tile_lambda <= frame_lambda;
      tile_alpha <= frame_alpha;
      tile_gain_luma <= frame_gain_luma;
      tile_gain_contrast <= frame_gain_contrast;
      tile_luma_base <= frame_luma_base;
      tile_work_base0 <= frame_work_base0;
      tile_work_base1 <= frame_work_base1;
      tile_depth_base <= depth_index ? frame_depth_base1 : frame_depth_base0;
      tile_depth_min <= frame_depth_min;
      tile_depth_max <= frame_depth_max;
    end
  end

  // READ MUX
  always_comb begin
    case (reg_address)
      REG_ID:              register_value = ID_VALUE;
      REG_CTRL:            register_value = {30'd0, template_lock, run};
      REG_STATUS:          register_value = {21'd0, frame_active, tile_busy, status_scene_change, 3'd0, status};
      REG_IRQ_ENABLE:      register_value = {27'd0, irq_enable};
      REG_GEOMETRY:        register_value = {5'd0, lines, 5'd0, pairs};
      REG_LAMBDA:          register_value = {{(32-LAMBDA_W){1'b0}}, lambda};
      REG_RANGE_LO:        register_value = range_low;
      REG_RANGE_HI:        register_value = range_high;
      REG_ALPHA:           register_value = {{(32-ALPHA_W){1'b0}}, alpha};
      REG_CUES:            register_value = {16'd0, gain_contrast, gain_luma};
      REG_SCENE_THRESHOLD: register_value = {12'd0, scene_threshold};
      REG_LUMA_BASE0:      register_value = {luma_base0, 12'd0};
      REG_LUMA_BASE1:      register_value = {luma_base1, 12'd0};
      REG_WORK_BASE0:      register_value = {work_base0, 12'd0};
      REG_WORK_BASE1:      register_value = {work_base1, 12'd0};
      REG_DEPTH_BASE0:     register_value = {depth_base0, 12'd0};
      REG_DEPTH_BASE1:     register_value = {depth_base1, 12'd0};
      REG_DEPTH_LIMITS:    register_value = {6'd0, depth_max, 6'd0, depth_min};
      REG_WEIGHTS:         register_value = {3'd0, weights[26:18], 1'b0, weights[17:9], 1'b0, weights[8:0]};
      REG_FRAMES:          register_value = {frames_dropped, frames_done};
      REG_DEPTH_INDEX:     register_value = {30'd0, depth_map_valid, depth_map_valid & ~depth_index};
      REG_TILE_CYCLES:     register_value = {16'd0, tile_cycles};
      default:             register_value = 32'd0;
    endcase
  end

  // TEMPLATE WINDOW
  // A low-word write only fills the holding register. A high-word write and every read
  // go to the store, which may keep the request waiting behind the loader and the builder.
  assign host_template_data = {template_wall, template_holding};

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      template_holding <= '0;
    end else if (write_strobe && template_hit && !reg_address[2]) begin
      template_holding <= reg_write_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_template_request <= 1'b0;
      template_read_wait <= 1'b0;
    end else begin
      if (store_access) begin
        host_template_request <= 1'b1;
      end else if (host_template_grant) begin
        host_template_request <= 1'b0;
      end

      if (host_template_request && host_template_grant && !host_template_write) begin
        template_read_wait <= 1'b1;
      end else if (host_template_valid) begin
        template_read_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge register_clk) begin
    if (store_access) begin
      host_template_write <= reg_write;
      host_template_point <= reg_address[10:3];
      template_high <= reg_address[2];
      template_wall <= reg_write_data[15:0];
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= (reg_request & ~store_access)
                | (host_template_request & host_template_grant & host_template_write)
                | (template_read_wait & host_template_valid);
    end
  end

  always_ff @(posedge register_clk) begin
    if (reg_request && !reg_write) begin
      reg_read_data <= register_value;
    end else if (template_read_wait && host_template_valid) begin
      reg_read_data <= template_high ? template_read_data[63:32] : template_read_data[31:0];
    end
  end

endmodule
