`timescale 1ns / 1ps

module dg_regs_scene_tb;
  import dg_pkg::*;

  localparam int STEPS = 400;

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
  logic        scan_en = 1'b0;

  dg_regs dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .reg_request           (reg_request),
    .reg_write             (reg_write),
    .reg_address           (reg_address),
    .reg_write_data        (reg_write_data),
    .reg_done              (reg_done),
    .reg_read_data         (reg_read_data),
    .host_template_request (host_template_request),
    .host_template_write   (host_template_write),
    .host_template_point   (host_template_point),
    .host_template_data    (host_template_data),
    .host_template_grant   (host_template_grant),
    .host_template_valid   (host_template_valid),
    .template_read_data    (template_read_data),
    .frame_accepted        (frame_accepted),
    .frame_active          (frame_active),
    .tile_start            (tile_start),
    .tile_scene_change     (tile_scene_change),
    .tile_busy             (tile_busy),
    .tile_done             (tile_done),
    .tile_cycles           (tile_cycles),
    .drop_geometry         (drop_geometry),
    .drop_overrun          (drop_overrun),
    .drop_luma             (drop_luma),
    .bus_error             (bus_error),
    .scene_update          (scene_update),
    .scene_change          (scene_change),
    .scene_weights         (scene_weights),
    .run                   (run),
    .template_lock         (template_lock),
    .irq_level             (irq_level),
    .frame_pairs           (frame_pairs),
    .frame_lines           (frame_lines),
    .frame_luma_base       (frame_luma_base),
    .frame_scene_threshold (frame_scene_threshold),
    .tile_pairs            (tile_pairs),
    .tile_lines            (tile_lines),
    .tile_lut              (tile_lut),
    .tile_lambda           (tile_lambda),
    .tile_alpha            (tile_alpha),
    .tile_gain_luma        (tile_gain_luma),
    .tile_gain_contrast    (tile_gain_contrast),
    .tile_luma_base        (tile_luma_base),
    .tile_work_base0       (tile_work_base0),
    .tile_work_base1       (tile_work_base1),
    .tile_depth_base       (tile_depth_base),
    .tile_prev_base        (tile_prev_base),
    .scan_en               (scan_en)
  );

  always #4.35 clk = ~clk;

  int errors = 0;
  int weight_reads = 0;
  int results = 0;
  int resets = 0;

  // SCENE PORT
  // Between results the analyser's weights and flag follow its datapath, so the bench puts new
  // random values on them one step after every rising edge. A result is driven from a falling
  // edge and held through the next rising edge.
  logic [26:0] weights_expected = '0;
  logic        change_expected = 1'b0;

  always @(posedge clk) begin
    #1;
    if (!scene_update) begin
      scene_weights = 27'($urandom);
      scene_change = 1'($urandom);
    end
  end

  task automatic scene_result(input logic [26:0] weights, input logic change);
    @(negedge clk);
    scene_update = 1'b1;
    scene_weights = weights;
    scene_change = change;
    @(negedge clk);
    scene_update = 1'b0;
    weights_expected = weights;
    change_expected = change;
    results++;
  endtask

  // REGISTER ACCESS
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int wait_cycles;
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
    wait_cycles = 0;
    while (!reg_done) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 20) begin
        $display("ERROR no reg_done for %h", address);
        errors++;
        break;
      end
    end
    read_data = reg_read_data;
  endtask

  function automatic logic [31:0] weights_field(logic [26:0] weights);
    return {3'd0, weights[26:18], 1'b0, weights[17:9], 1'b0, weights[8:0]};
  endfunction

  task automatic check_weights(input string when);
    logic [31:0] value;
    access(1'b0, REG_WEIGHTS, '0, value);
    weight_reads++;
    if (value !== weights_field(weights_expected)) begin
      $display("ERROR %s: WEIGHTS reads %h, expected %h from the last scene result", when, value,
               weights_field(weights_expected));
      errors++;
    end
  endtask

  task automatic check_scene_change(input string when);
    logic [31:0] value;
    access(1'b0, REG_STATUS, '0, value);
    if (value[8] !== change_expected) begin
      $display("ERROR %s: STATUS.SCENE_CHANGE reads %b, expected %b from the last scene result", when, value[8],
               change_expected);
      errors++;
    end
  endtask

  // EVENTS
  // Each opens the register clock for one cycle without a scene result.
  task automatic pulse_event(input int which);
    @(negedge clk);
    case (which)
      0: tile_done = 1'b1;
      1: drop_geometry = 1'b1;
      2: drop_overrun = 1'b1;
      3: drop_luma = 1'b1;
      4: bus_error = 1'b1;
      5: frame_accepted = 1'b1;
      default: tile_start = 1'b1;
    endcase
    @(negedge clk);
    {tile_done, drop_geometry, drop_overrun, drop_luma, bus_error, frame_accepted, tile_start} = '0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    weights_expected = '0;
    change_expected = 1'b0;
    resets++;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] unused;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Reset value, held while the analyser's outputs move and the host reads
    check_weights("after reset");
    check_weights("second read after reset");
    check_scene_change("after reset");
    check_weights("after a STATUS read");

    // First result, then other register clock openings
    scene_result({9'd77, 9'd100, 9'd79}, 1'b1);
    check_weights("first result");
    check_scene_change("first result");
    for (int which = 0; which < 7; which++) begin
      pulse_event(which);
      check_weights($sformatf("after event %0d", which));
    end
    access(1'b1, REG_LAMBDA, 32'd3, unused);
    check_weights("after a LAMBDA write");
    access(1'b1, REG_STATUS, 32'hFFFF_FFFF, unused);
    check_weights("after a STATUS write");
    check_scene_change("after a STATUS write");

    // Random mix of results, events, host accesses and resets
    for (int step = 0; step < STEPS; step++) begin
      case ($urandom_range(0, 9))
        0: scene_result(27'($urandom), 1'($urandom));
        1, 2: check_weights($sformatf("step %0d", step));
        3: check_scene_change($sformatf("step %0d", step));
        4, 5: pulse_event($urandom_range(0, 6));
        6: access(1'b1, REG_CUES, $urandom, unused);
        7: access(1'b0, 12'($urandom_range(0, 23) * 4), '0, unused);
        8: repeat ($urandom_range(1, 6)) @(negedge clk);
        default: if ($urandom_range(0, 4) == 0) core_reset();
      endcase
    end
    check_weights("end of run");
    check_scene_change("end of run");

    $display("scene results %0d, WEIGHTS reads %0d, core resets %0d, errors %0d", results, weight_reads, resets, errors);
    if (results < 10 || weight_reads < 50 || resets == 0) begin
      $display("ERROR too few results, reads or resets");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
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
