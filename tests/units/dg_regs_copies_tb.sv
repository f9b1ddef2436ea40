`timescale 1ns / 1ps

module dg_regs_copies_tb;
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

  dg_regs dut (.*);

  always #4.35 clk = ~clk;

  int errors = 0;

  // EXPECTED COPIES
  // A setting is {MAX, MIN} of DEPTH_LIMITS and ALPHA. At each edge the tile copy takes the
  // frame copy of the frame whose tile phase starts, even if the next frame is accepted in the
  // same cycle, and the frame copy takes the host value as it stood before the cycle of
  // acceptance. A write in the cycle of acceptance is left for the next frame.
  typedef struct packed {
    logic [9:0] max;
    logic [9:0] min;
    logic [7:0] alpha;
  } setting_t;

  setting_t host;
  setting_t frame;
  setting_t tile;
  logic     frame_known = 1'b0;
  logic     tile_known = 1'b0;
  string    label = "";
  int       cycle = 0;

  function automatic string show(setting_t value);
    return $sformatf("MIN %0d MAX %0d ALPHA %0d", value.min, value.max, value.alpha);
  endfunction

  // The frame copy has no port, so it is read inside the block
  task automatic check_copies();
    setting_t frame_seen;
    setting_t tile_seen;
    frame_seen = '{max: dut.frame_depth_max, min: dut.frame_depth_min, alpha: dut.frame_alpha};
    tile_seen = '{max: tile_depth_max, min: tile_depth_min, alpha: tile_alpha};
    if (frame_known && frame_seen !== frame) begin
      $display("ERROR %s, cycle %0d: frame copy %s, want %s", label, cycle, show(frame_seen), show(frame));
      errors++;
    end
    if (tile_known && tile_seen !== tile) begin
      $display("ERROR %s, cycle %0d: tile copy %s, want %s", label, cycle, show(tile_seen), show(tile));
      errors++;
    end
  endtask

  // ONE CYCLE
  // Inputs change at the falling edge, and the copies are checked at the next one.
  task automatic clock(input logic write, input logic [11:0] address, input logic [31:0] data,
                       input logic accept, input logic start, input logic done);
    reg_request = write;
    reg_write = write;
    reg_address = address;
    reg_write_data = data;
    frame_accepted = accept;
    tile_start = start;
    tile_done = done;
    @(negedge clk);
    reg_request = 1'b0;
    reg_write = 1'b0;
    frame_accepted = 1'b0;
    tile_start = 1'b0;
    tile_done = 1'b0;

    if (start) begin
      tile = frame;
      tile_known = frame_known;
    end
    if (accept) begin
      frame = host;
      frame_known = 1'b1;
    end
    if (write && address == REG_DEPTH_LIMITS) begin
      host.min = data[9:0];
      host.max = data[25:16];
    end
    if (write && address == REG_ALPHA) host.alpha = data[7:0];
    cycle++;
    check_copies();
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) clock(1'b0, '0, '0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    clock(1'b1, address, data, 1'b0, 1'b0, 1'b0);
    if (!reg_done) begin
      $display("ERROR %s: no reg_done a cycle after the write to %h", label, address);
      errors++;
    end
    idle(1);
  endtask

  task automatic write_setting(input setting_t value);
    write_register(REG_DEPTH_LIMITS, {6'd0, value.max, 6'd0, value.min});
    write_register(REG_ALPHA, {24'd0, value.alpha});
  endtask

  task automatic accept_frame();
    clock(1'b0, '0, '0, 1'b1, 1'b0, 1'b0);
    idle(2);
  endtask

  task automatic start_tiles();
    clock(1'b0, '0, '0, 1'b0, 1'b1, 1'b0);
    idle(2);
  endtask

  task automatic finish_tiles();
    clock(1'b0, '0, '0, 1'b0, 1'b0, 1'b1);
    idle(2);
  endtask

  task automatic read_host(input logic [11:0] address, input logic [31:0] want);
    clock(1'b0, '0, '0, 1'b0, 1'b0, 1'b0);
    reg_address = address;
    reg_request = 1'b1;
    @(negedge clk);
    reg_request = 1'b0;
    cycle++;
    check_copies();
    if (!reg_done || reg_read_data !== want) begin
      $display("ERROR %s: read %h gave %h (reg_done %b), want %h", label, address, reg_read_data, reg_done, want);
      errors++;
    end
  endtask

  // ALIGNMENTS
  // Offsets are in cycles from the window's reference cycle, and NONE leaves the input low.
  // Writes to this port have no wait states, so each alignment has one outcome. The case that
  // the specification leaves open, a write still in AHB wait states at vid_sof, is decided
  // ahead of this block. The next frame can be accepted only from the cycle of tile_start, so
  // acceptance a cycle before tile_start is not driven.
  localparam int NONE = 99;

  typedef struct {
    logic [11:0] address;
    int          write_at;
    int          accept_at;
    int          start_at;
  } alignment_t;

  alignment_t cases[$];

  function automatic setting_t value_of(int index, int which);
    setting_t value;
    value.min = 10'(16 * index + which);
    value.max = 10'(1000 - 16 * index - which);
    value.alpha = 8'(40 + 4 * index + which);
    return value;
  endfunction

  function automatic string offset(int at);
    return at == NONE ? "-" : $sformatf("%0d", at);
  endfunction

  // A case starts from an accepted frame whose copy holds "accepted", with "held" written since.
  // With a tile_start in the window the tile copy still holds the frame before ("older"), and
  // without one that frame's tile phase has already started. "window" is written in the window.
  task automatic run_case(input int index, input alignment_t alignment);
    setting_t older;
    setting_t accepted;
    setting_t held;
    setting_t window;
    logic [31:0] data;
    string outcome;

    older = value_of(index, 0);
    accepted = value_of(index, 1);
    held = value_of(index, 2);
    window = value_of(index, 3);
    label = $sformatf("%s write %s accept %s tile_start %s",
                      alignment.address == REG_ALPHA ? "ALPHA" : "DEPTH_LIMITS",
                      offset(alignment.write_at), offset(alignment.accept_at), offset(alignment.start_at));
    cycle = 0;

    // Two frames, which also clear any fault carried over from the case before
    frame_known = 1'b0;
    tile_known = 1'b0;
    write_setting(older);
    accept_frame();
    start_tiles();
    finish_tiles();
    write_setting(accepted);
    accept_frame();
    if (alignment.start_at == NONE) start_tiles();
    write_setting(held);

    // Window
    data = alignment.address == REG_ALPHA ? {24'd0, window.alpha} : {6'd0, window.max, 6'd0, window.min};
    cycle = -4;
    for (int at = -3; at <= 4; at++) begin
      clock(at == alignment.write_at, alignment.address, data, at == alignment.accept_at,
            at == alignment.start_at, 1'b0);
    end
    outcome = "no acceptance";
    if (alignment.accept_at != NONE) begin
      if (alignment.address == REG_ALPHA) begin
        outcome = dut.frame_alpha == window.alpha ? "frame copy took the write"
                : dut.frame_alpha == held.alpha ? "frame copy kept the value from before the write" : "frame copy unknown";
      end else begin
        outcome = dut.frame_depth_min == window.min ? "frame copy took the write"
                : dut.frame_depth_min == held.min ? "frame copy kept the value from before the write" : "frame copy unknown";
      end
    end
    if (alignment.start_at != NONE) begin
      outcome = {outcome, tile_depth_min == accepted.min && tile_alpha == accepted.alpha
                 ? ", tile copy took its own frame" : ", tile copy wrong"};
    end
    $display("%s: %s", label, outcome);

    // The window's frame copy reaches the ports at its tile phase, and the write reaches the
    // frame after it if not that one
    if (alignment.accept_at == NONE) accept_frame();
    finish_tiles();
    start_tiles();
    accept_frame();
    read_host(REG_DEPTH_LIMITS, {6'd0, host.max, 6'd0, host.min});
    read_host(REG_ALPHA, {24'd0, host.alpha});
    finish_tiles();
  endtask

  // SEQUENCE
  initial begin
    logic [11:0] registers[2] = '{REG_DEPTH_LIMITS, REG_ALPHA};

    host = '{max: 10'd1023, min: 10'd0, alpha: 8'd64};
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    foreach (registers[r]) begin
      // Write against acceptance, with the frame's tile phase already started
      for (int at = -2; at <= 2; at++) cases.push_back('{registers[r], at, 0, NONE});

      // Write against tile_start, with no acceptance near
      for (int at = -2; at <= 2; at++) cases.push_back('{registers[r], at, NONE, 0});

      // Acceptance from the cycle of tile_start on, with no write near
      if (r == 0) begin
        for (int at = 0; at <= 2; at++) cases.push_back('{registers[r], NONE, at, 0});
      end

      // All three
      for (int accept = 0; accept <= 1; accept++) begin
        for (int at = -1; at <= 2; at++) cases.push_back('{registers[r], at, accept, 0});
      end
    end

    foreach (cases[i]) run_case(i, cases[i]);

    $display("%0d alignments", cases.size());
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
