`timescale 1ns / 1ps

module dg_regs_tb;
  import dg_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_request = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic        host_template_request;
  logic        host_template_write;
  logic [7:0]  host_template_point;
  logic [47:0] host_template_data;
  logic        host_template_grant = 1'b0;
  logic        host_template_valid = 1'b0;
  logic [63:0] template_read_data = '0;
  logic        frame_accepted = 1'b0;
  logic        frame_active = 1'b0;
  logic        tile_start = 1'b0;
  logic        tile_scene_change = 1'b0;
  logic        tile_busy = 1'b0;
  logic        tile_done = 1'b0;
  logic [15:0] tile_cycles = '0;
  logic        drop_geometry = 1'b0;
  logic        drop_overrun = 1'b0;
  logic        drop_luma = 1'b0;
  logic        bus_error = 1'b0;
  logic        scene_update = 1'b0;
  logic        scene_change = 1'b0;
  logic [26:0] scene_weights = '0;
  logic        run;
  logic        template_lock;
  logic        irq_level;
  logic [10:0] frame_pairs;
  logic [10:0] frame_lines;
  logic [19:0] frame_luma_base;
  logic [19:0] frame_scene_threshold;
  logic [10:0] tile_pairs;
  logic [10:0] tile_lines;
  logic [63:0] tile_lut;
  logic [3:0]  tile_lambda;
  logic [7:0]  tile_alpha;
  logic [7:0]  tile_gain_luma;
  logic [7:0]  tile_gain_contrast;
  logic [19:0] tile_luma_base;
  logic [19:0] tile_work_base0;
  logic [19:0] tile_work_base1;
  logic [19:0] tile_depth_base;
  logic [19:0] tile_prev_base;
  logic [9:0]  tile_depth_min;
  logic [9:0]  tile_depth_max;
  logic        scan_en = 1'b0;

  int errors = 0;

  dg_regs dut (.*);

  always #4.35 clk = ~clk;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      $display("ERROR %s: got %h, want %h", what, got, want);
      errors++;
    end
  endtask

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int latency);
    @(negedge clk);
    reg_request = 1'b1;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    @(negedge clk);
    reg_request = 1'b0;
    reg_write = $urandom;
    reg_address = $urandom;
    reg_write_data = $urandom;
    latency = 1;
    while (!reg_done) begin
      @(negedge clk);
      latency++;
      if (latency > 200) begin
        $display("ERROR no reg_done for %h", address);
        errors++;
        break;
      end
    end
    read_data = reg_read_data;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int latency;
    access(1'b1, address, data, unused, latency);
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] want);
    logic [31:0] value;
    int latency;
    access(1'b0, address, '0, value, latency);
    check($sformatf("read %h", address), value, want);
    if (!address[11]) begin
      check($sformatf("latency %h", address), latency, 1);
    end
  endtask

  task automatic pulse(ref logic signal);
    @(negedge clk);
    signal = 1'b1;
    @(negedge clk);
    signal = 1'b0;
  endtask

  // TEMPLATE STORE MODEL
  // Grants after a random wait and returns read data two cycles after the grant, with
  // junk on the shared bus in every other cycle.
  logic [63:0] store [256];
  logic [7:0]  read_point;
  int          read_countdown = 0;
  int          grants = 0;

  always @(negedge clk) begin
    host_template_grant = host_template_request && ($urandom_range(0, 3) == 0);
    host_template_valid = (read_countdown == 1);
    template_read_data = host_template_valid ? store[read_point] : {$urandom, $urandom};
  end

  always @(posedge clk) begin
    if (read_countdown > 0) begin
      read_countdown <= read_countdown - 1;
    end
    if (host_template_request && host_template_grant) begin
      grants++;
      if (host_template_write) begin
        store[host_template_point][47:0] <= host_template_data;
      end else begin
        read_point <= host_template_point;
        read_countdown <= 2;
      end
    end
  end

  // HOLD CHECK
  // The request fields must not move while a request waits for its grant.
  logic        held_request = 1'b0;
  logic [56:0] held_fields;

  always @(posedge clk) begin
    if (held_request && host_template_request) begin
      check("template request held", {host_template_write, host_template_point, host_template_data}, held_fields);
    end
    held_request <= host_template_request & ~host_template_grant;
    held_fields <= {host_template_write, host_template_point, host_template_data};
  end

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int latency;

    for (int i = 0; i < 256; i++) begin
      store[i] = {16'(i * 3), 16'(i * 5), 16'(i * 7), 16'(i * 11)};
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Reset values
    read_check(REG_ID, 32'h44470101);
    read_check(REG_CTRL, 32'h0);
    read_check(REG_STATUS, 32'h0);
    read_check(REG_IRQ_ENABLE, 32'h0);
    read_check(REG_GEOMETRY, 32'h043803C0);
    read_check(REG_LAMBDA, 32'd8);
    read_check(REG_RANGE_LO, 32'h13579BDF);
    read_check(REG_RANGE_HI, 32'h0);
    read_check(REG_ALPHA, 32'd64);
    read_check(REG_CUES, 32'h0);
    read_check(REG_SCENE_THRESHOLD, 32'h8000);
    read_check(REG_LUMA_BASE0, 32'h0);
    read_check(REG_DEPTH_BASE1, 32'h0);
    read_check(REG_DEPTH_LIMITS, 32'h03FF0000);
    read_check(REG_WEIGHTS, 32'h0);
    read_check(REG_FRAMES, 32'h0);
    read_check(REG_DEPTH_INDEX, 32'h0);
    read_check(REG_TILE_CYCLES, 32'h0);
    check("run after reset", run, 1'b0);
    check("tile limits after reset", {tile_depth_min, tile_depth_max}, {10'd0, 10'd1023});

    // Field masks
    write_register(REG_CTRL, 32'hFFFFFFFF);
    write_register(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    write_register(REG_GEOMETRY, 32'hFFFFFFFF);
    write_register(REG_LAMBDA, 32'hFFFFFFFF);
    write_register(REG_RANGE_LO, 32'hA5A5F00F);
    write_register(REG_RANGE_HI, 32'h5A5A0FF0);
    write_register(REG_ALPHA, 32'hFFFFFFFF);
    write_register(REG_CUES, 32'hFFFFFFFF);
    write_register(REG_SCENE_THRESHOLD, 32'hFFFFFFFF);
    write_register(REG_LUMA_BASE0, 32'hFFFFFFFF);
    write_register(REG_LUMA_BASE1, 32'h11111FFF);
    write_register(REG_WORK_BASE0, 32'h22222000);
    write_register(REG_WORK_BASE1, 32'h33333000);
    write_register(REG_DEPTH_BASE0, 32'h44444000);
    write_register(REG_DEPTH_BASE1, 32'h55555000);
    write_register(REG_DEPTH_LIMITS, 32'hFFFFFFFF);
    read_check(REG_CTRL, 32'h3);
    read_check(REG_IRQ_ENABLE, 32'h1F);
    read_check(REG_GEOMETRY, 32'h07FF07FF);
    read_check(REG_LAMBDA, 32'hF);
    read_check(REG_RANGE_LO, 32'hA5A5F00F);
    read_check(REG_RANGE_HI, 32'h5A5A0FF0);
    read_check(REG_ALPHA, 32'hFF);
    read_check(REG_CUES, 32'hFFFF);
    read_check(REG_SCENE_THRESHOLD, 32'hFFFFF);
    read_check(REG_LUMA_BASE0, 32'hFFFFF000);
    read_check(REG_LUMA_BASE1, 32'h11111000);
    read_check(REG_WORK_BASE0, 32'h22222000);
    read_check(REG_WORK_BASE1, 32'h33333000);
    read_check(REG_DEPTH_BASE0, 32'h44444000);
    read_check(REG_DEPTH_BASE1, 32'h55555000);
    read_check(REG_DEPTH_LIMITS, 32'h03FF03FF);
    write_register(REG_DEPTH_LIMITS, 32'hA5A5A5A5);
    read_check(REG_DEPTH_LIMITS, 32'h01A501A5);
    check("tile limits wait for tile_start", {tile_depth_min, tile_depth_max}, {10'd0, 10'd1023});
    check("run", run, 1'b1);
    check("template_lock", template_lock, 1'b1);
    write_register(REG_CTRL, 32'h2);
    check("run cleared", run, 1'b0);

    // Read-only and unlisted addresses
    write_register(REG_ID, 32'hFFFFFFFF);
    write_register(REG_WEIGHTS, 32'hFFFFFFFF);
    write_register(REG_FRAMES, 32'hFFFFFFFF);
    write_register(REG_DEPTH_INDEX, 32'hFFFFFFFF);
    write_register(12'h02C, 32'hFFFFFFFF);
    write_register(12'h04C, 32'hFFFFFFFF);
    write_register(12'h7FC, 32'hFFFFFFFF);
    read_check(REG_ID, 32'h44470101);
    read_check(REG_WEIGHTS, 32'h0);
    read_check(REG_FRAMES, 32'h0);
    read_check(REG_DEPTH_INDEX, 32'h0);
    read_check(12'h02C, 32'h0);
    read_check(12'h04C, 32'h0);
    read_check(12'h7FC, 32'h0);
    read_check(12'h012, 32'h0);
    read_check(REG_LAMBDA, 32'hF);

    // Status events, live bits and interrupt
    write_register(REG_IRQ_ENABLE, 32'h0);
    pulse(tile_done);
    pulse(drop_geometry);
    pulse(drop_overrun);
    pulse(drop_luma);
    pulse(bus_error);
    check("irq masked", irq_level, 1'b0);
    read_check(REG_STATUS, 32'h1F);
    tile_busy = 1'b1;
    frame_active = 1'b1;
    read_check(REG_STATUS, 32'h61F);
    tile_busy = 1'b0;
    frame_active = 1'b0;
    write_register(REG_STATUS, 32'hFFFFFFE5);
    read_check(REG_STATUS, 32'h1A);
    write_register(REG_IRQ_ENABLE, 32'h08);
    check("irq on enable", irq_level, 1'b1);
    write_register(REG_STATUS, 32'h08);
    check("irq after clear", irq_level, 1'b0);
    read_check(REG_STATUS, 32'h12);
    write_register(REG_IRQ_ENABLE, 32'h1F);
    check("irq other bit", irq_level, 1'b1);
    write_register(REG_STATUS, 32'h02);
    check("irq on the last bit", irq_level, 1'b1);
    write_register(REG_STATUS, 32'h10);
    check("irq all clear", irq_level, 1'b0);
    read_check(REG_STATUS, 32'h00);

    // A status event in the cycle of its clear keeps the bit
    @(negedge clk);
    reg_request = 1'b1;
    reg_write = 1'b1;
    reg_address = REG_STATUS;
    reg_write_data = 32'h1F;
    bus_error = 1'b1;
    @(negedge clk);
    reg_request = 1'b0;
    bus_error = 1'b0;
    check("irq with event on clear", irq_level, 1'b1);
    read_check(REG_STATUS, 32'h10);
    write_register(REG_STATUS, 32'h10);
    read_check(REG_STATUS, 32'h00);

    // Scene update
    @(negedge clk);
    scene_update = 1'b1;
    scene_change = 1'b1;
    scene_weights = {9'd77, 9'd100, 9'd79};
    @(negedge clk);
    scene_update = 1'b0;
    scene_change = 1'b0;
    scene_weights = '1;
    read_check(REG_WEIGHTS, {3'd0, 9'd77, 1'b0, 9'd100, 1'b0, 9'd79});
    read_check(REG_STATUS, 32'h100);
    pulse(scene_update);
    read_check(REG_STATUS, 32'h000);
    read_check(REG_WEIGHTS, 32'h1FF7FDFF);

    // Frame counters, with drop pulses that meet
    @(negedge clk);
    drop_geometry = 1'b1;
    drop_overrun = 1'b1;
    drop_luma = 1'b1;
    @(negedge clk);
    drop_geometry = 1'b0;
    drop_luma = 1'b0;
    @(negedge clk);
    drop_overrun = 1'b0;
    tile_cycles = 16'hBEEF;
    read_check(REG_FRAMES, 32'h0007_0001);
    read_check(REG_TILE_CYCLES, 32'hBEEF);
    write_register(REG_STATUS, 32'h1F);

    // Settings capture
    write_register(REG_GEOMETRY, {5'd0, 11'd540, 5'd0, 11'd640});
    write_register(REG_LAMBDA, 32'd5);
    write_register(REG_RANGE_LO, 32'h01234567);
    write_register(REG_RANGE_HI, 32'h89ABCDEF);
    write_register(REG_ALPHA, 32'd33);
    write_register(REG_CUES, 32'h0000F00D);
    write_register(REG_SCENE_THRESHOLD, 32'h12345);
    write_register(REG_LUMA_BASE0, 32'hA0000000);
    write_register(REG_LUMA_BASE1, 32'hA0100000);
    write_register(REG_WORK_BASE0, 32'hB0000000);
    write_register(REG_WORK_BASE1, 32'hB0100000);
    write_register(REG_DEPTH_BASE0, 32'hC0000000);
    write_register(REG_DEPTH_BASE1, 32'hC0100000);
    write_register(REG_DEPTH_LIMITS, 32'hFD23FC45);
    check("frame set before accept", frame_pairs, 11'd960);
    pulse(frame_accepted);
    check("frame_pairs", frame_pairs, 11'd640);
    check("frame_lines", frame_lines, 11'd540);
    check("frame_luma_base", frame_luma_base, 20'hA0000);
    check("frame_scene_threshold", frame_scene_threshold, 20'h12345);

    // Host writes after the accept reach neither set
    write_register(REG_GEOMETRY, {5'd0, 11'd8, 5'd0, 11'd64});
    write_register(REG_LAMBDA, 32'd1);
    write_register(REG_RANGE_LO, 32'h0);
    write_register(REG_RANGE_HI, 32'h0);
    write_register(REG_ALPHA, 32'd1);
    write_register(REG_CUES, 32'h0);
    write_register(REG_SCENE_THRESHOLD, 32'h1);
    write_register(REG_WORK_BASE0, 32'hD0000000);
    write_register(REG_WORK_BASE1, 32'hD0100000);
    write_register(REG_DEPTH_BASE0, 32'hE0000000);
    write_register(REG_DEPTH_BASE1, 32'hE0100000);
    write_register(REG_DEPTH_LIMITS, 32'h00010002);
    check("frame set held", frame_pairs, 11'd640);
    check("tile limits held before tile_start", {tile_depth_min, tile_depth_max}, {10'd0, 10'd1023});
    pulse(tile_start);
    check("tile_pairs", tile_pairs, 11'd640);
    check("tile_lines", tile_lines, 11'd540);
    check("tile_lut", tile_lut, 64'h89ABCDEF_01234567);
    check("tile_lambda", tile_lambda, 4'd5);
    check("tile_alpha", tile_alpha, 8'd33);
    check("tile_gain_luma", tile_gain_luma, 8'h0D);
    check("tile_gain_contrast", tile_gain_contrast, 8'hF0);
    check("tile_luma_base", tile_luma_base, 20'hA0000);
    check("tile_work_base0", tile_work_base0, 20'hB0000);
    check("tile_work_base1", tile_work_base1, 20'hB0100);
    check("tile_depth_base", tile_depth_base, 20'hC0100);
    check("tile limits from the frame set", {tile_depth_min, tile_depth_max}, {10'h045, 10'h123});
    check("frame set kept at tile start", frame_pairs, 11'd640);

    // The next frame goes to the other luma plane, and the tile set holds through it
    pulse(frame_accepted);
    check("second frame_pairs", frame_pairs, 11'd64);
    check("second frame_luma_base", frame_luma_base, 20'hA0100);
    check("tile set held", tile_lambda, 4'd5);
    check("tile limits held", {tile_depth_min, tile_depth_max}, {10'h045, 10'h123});
    read_check(REG_DEPTH_INDEX, 32'h2);
    pulse(tile_done);
    check("prev base", tile_prev_base, 20'hC0100);
    read_check(REG_DEPTH_INDEX, 32'h3);
    pulse(tile_start);
    check("second tile_depth_base", tile_depth_base, 20'hE0000);
    check("second tile_luma_base", tile_luma_base, 20'hA0100);
    check("second tile_lambda", tile_lambda, 4'd1);
    check("second tile limits", {tile_depth_min, tile_depth_max}, {10'd2, 10'd1});
    pulse(tile_done);
    check("second prev base", tile_prev_base, 20'hE0000);
    read_check(REG_DEPTH_INDEX, 32'h2);
    read_check(REG_FRAMES, 32'h0007_0003);

    // A frame accepted in the cycle of tile_start takes the plane after the toggle
    write_register(REG_DEPTH_LIMITS, 32'h02000100);
    pulse(frame_accepted);
    check("third frame_luma_base", frame_luma_base, 20'hA0000);
    write_register(REG_DEPTH_LIMITS, 32'h03000300);
    @(negedge clk);
    frame_accepted = 1'b1;
    tile_start = 1'b1;
    @(negedge clk);
    frame_accepted = 1'b0;
    tile_start = 1'b0;
    check("tile set from old frame set", tile_pairs, 11'd64);
    check("tile limits from old frame set", {tile_depth_min, tile_depth_max}, {10'h100, 10'h200});
    check("frame on the other plane", frame_luma_base, 20'hA0100);
    check("tile on its own plane", tile_luma_base, 20'hA0000);
    pulse(tile_done);

    // Template window
    write_register(12'h808, 32'h2222_1111);
    check("low word stays off the store", grants, 0);
    write_register(12'h80C, 32'hFFFF_3333);
    check("one grant", grants, 1);
    check("point 1", store[1], {16'(3), 16'h3333, 16'h2222, 16'h1111});
    read_check(12'h808, 32'h2222_1111);
    read_check(12'h80C, 32'h0003_3333);
    write_register(12'hFF8, 32'h6666_5555);
    write_register(12'hFFC, 32'h0000_7777);
    check("point 255", store[255], {16'(255 * 3), 16'h7777, 16'h6666, 16'h5555});
    read_check(12'hFFC, {16'(255 * 3), 16'h7777});
    read_check(12'h900, {16'(32 * 7), 16'(32 * 11)});
    read_check(12'h904, {16'(32 * 3), 16'(32 * 5)});
    read_check(12'h902, 32'h0);
    check("misaligned stays off the store", grants, 7);
    for (int i = 0; i < 20; i++) begin
      logic [7:0] point;
      point = 8'($urandom);
      write_register({1'b1, point, 3'b000}, 32'h1234_0000 + i);
      write_register({1'b1, point, 3'b100}, 32'h9999_0000 + i);
      store[point][63:48] = 16'(i);
      read_check({1'b1, point, 3'b000}, 32'h1234_0000 + i);
      read_check({1'b1, point, 3'b100}, {16'(i), 16'(i)});
    end

    // Core reset returns every register to its reset value
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    read_check(REG_GEOMETRY, 32'h043803C0);
    read_check(REG_FRAMES, 32'h0);
    read_check(REG_DEPTH_INDEX, 32'h0);
    check("prev base after reset", tile_prev_base, 20'h0);
    check("tile set after reset", tile_lut, 64'h0);
    check("tile limits after reset", {tile_depth_min, tile_depth_max}, {10'd0, 10'd1023});
    read_check(REG_DEPTH_LIMITS, 32'h03FF0000);
    pulse(tile_start);
    check("tile limits from the frame set after reset", {tile_depth_min, tile_depth_max}, {10'd0, 10'd1023});

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
