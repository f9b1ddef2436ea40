`timescale 1ns/1ps
module dg_top_tb;
  import dg_pkg::*;
  import dg_tb_pkg::*;

  localparam int MAX_FRAMES = 16;
  localparam int MAX_SAMPLES = 1 << 17;
  localparam int MAX_REQUESTS = 64;
  localparam int VIDEO_DEPTH = 1 << 18;
  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] EVENTS = 32'h1F;
  localparam logic [31:0] WEIGHTS_MASK = 32'h1FF7_FDFF;

  // STATUS BITS
  localparam int FRAME_DONE = 0;
  localparam int DROP_GEOMETRY = 1;
  localparam int DROP_OVERRUN = 2;
  localparam int DROP_LUMA = 3;
  localparam int BUS_ERROR = 4;
  localparam int SCENE_CHANGE = 8;
  localparam int TILE_BUSY = 9;
  localparam int FRAME_ACTIVE = 10;

  // MEMORY REGION KINDS
  localparam int LUMA_WRITE = 0;
  localparam int TILE_WRITE = 1;
  localparam int LOADER_READ = 2;
  localparam int WRITER_READ = 3;

  // TIME LIMITS IN CLK CYCLES
  localparam longint TILE_START_LIMIT = 100_000;
  localparam longint FRAME_DONE_LIMIT = 300_000;
  localparam longint DROP_LIMIT = 100_000;
  localparam int RESIDENCY_MIN = 742;          // 486 tile-in beats and 256 tile-out beats
  localparam int RESIDENCY_MAX = 4000;         // at four lanes, with the workload's read latency of 20 to 64
  localparam int DROP_GAP = 1024;              // idle cycles before the frame after a drop
  localparam real DRIVE_DELAY = 1.0;           // after the clock edge, as in the AHB host

  // GEOMETRY DROPS
  // The short line of a geometry drop is line LINES / 2 and ends after its fifth pair. With six
  // blanking cycles after each line, the histogram clear that the drop starts then meets the colour
  // sample of pair 2 and the edge sample closed by the last pair of the line above. Each further
  // geometry drop of a run starts its frame on the other clk cycle parity than the one before, so
  // that one of them puts those samples on each phase of the histogram port.
  localparam int SHORT_PAIRS = 5;

  // WIDE FRAME
  // A 960-pair frame that the bench checks on its own, for the full-width luma path.
  localparam int WIDE_PAIRS = 960;
  localparam int WIDE_LINES = 8;
  localparam logic [31:0] WIDE_BASE = 32'h000C_0000;
  localparam int WIDE_STALL_MAX = 40;          // a burst of four beats must be taken within 48 cycles

  // LONG WRITE STALLS
  localparam int LONG_STALL_MIN = 100;
  localparam int LONG_STALL_MAX = 300;
  localparam int LONG_STALL_OPEN_MIN = 50;     // open cycles between long stalls
  localparam int LONG_STALL_OPEN_MAX = 400;
  localparam int LUMA_QUIET = 512;             // cycles without a pair before no luma burst can wait

  // FRAME REGISTERS IN RECORD ORDER
  localparam logic [11:0] FRAME_REGISTER [13] = '{
    REG_GEOMETRY, REG_LAMBDA, REG_RANGE_LO, REG_RANGE_HI, REG_ALPHA, REG_CUES, REG_SCENE_THRESHOLD,
    REG_LUMA_BASE0, REG_LUMA_BASE1, REG_WORK_BASE0, REG_WORK_BASE1, REG_DEPTH_BASE0, REG_DEPTH_BASE1};
  localparam logic [31:0] FRAME_REGISTER_MASK [13] = '{
    32'h07FF_07FF, 32'h0000_000F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_00FF, 32'h0000_FFFF, 32'h000F_FFFF,
    32'hFFFF_F000, 32'hFFFF_F000, 32'hFFFF_F000, 32'hFFFF_F000, 32'hFFFF_F000, 32'hFFFF_F000};
  localparam logic [31:0] FRAME_REGISTER_RESET [13] = '{
    32'h0438_03C0, 32'd8, 32'h1357_9BDF, 32'd0, 32'd64, 32'd0, 32'h0000_8000,
    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};

  // DEPTH LIMITS
  // The limits run checks the package against the specification's offset and ID, because every
  // other check takes them from the package.
  localparam logic [31:0] LIMITS_RESET = 32'h03FF_0000;
  localparam logic [31:0] LIMITS_UNUSED = 32'hFC00_FC00;
  localparam logic [11:0] LIMITS_OFFSET = 12'h048;
  localparam logic [31:0] LIMITS_ID = 32'h4447_0101;

  // RUN SETTINGS
  string  test_name;
  string  case_root;
  string  case_name;
  string  case_path;
  int     seed;
  real    period_ns;
  longint watchdog_limit;

  // CLOCKS AND RESETS
  logic   clk;
  logic   hclk;
  logic   rst_n;
  logic   hresetn;
  longint cycle = 0;
  real    core_min_ns;                         // shortest legal rst_n pulse
  real    core_ready_ns;                       // when the core last left reset

  // VIDEO
  logic [47:0] vid_data;
  logic        vid_valid;
  logic        vid_sof;
  logic        vid_eol;

  // AXI4
  logic [AXI_ID_W-1:0]   axi_awid;
  logic [AXI_ADDR_W-1:0] axi_awaddr;
  logic [7:0]            axi_awlen;
  logic [2:0]            axi_awsize;
  logic [1:0]            axi_awburst;
  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [AXI_DATA_W-1:0] axi_wdata;
  logic [AXI_STRB_W-1:0] axi_wstrb;
  logic                  axi_wlast;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [AXI_ID_W-1:0]   axi_bid;
  logic [1:0]            axi_bresp;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic [AXI_ID_W-1:0]   axi_arid;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [AXI_ID_W-1:0]   axi_rid;
  logic [AXI_DATA_W-1:0] axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;
  logic                  axi_rvalid;
  logic                  axi_rready;

  // PASS-THROUGH, AHB, SCAN
  logic [PASS_W-1:0]     pass_in = '0;
  logic [PASS_W-1:0]     pass_out;
  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [2:0]            ahb_hburst;
  logic [3:0]            ahb_hprot;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  logic                  ahb_hreadyout;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hresp;
  logic                  irq;
  logic                  scan_en;
  logic                  test_mode;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  // DESIGN AND BENCH UNITS
  dg_top dut (.*);

  dg_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  dg_ahb_host u_host (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  logic video_hold;
  int   video_line;
  int   video_pair;

  dg_video_source u_video (
    .clk            (clk),
    .hold_last_line (video_hold),
    .vid_data       (vid_data),
    .vid_valid      (vid_valid),
    .vid_sof        (vid_sof),
    .vid_eol        (vid_eol),
    .line_index     (video_line),
    .pair_index     (video_pair)
  );

  // CYCLE COUNT AND WATCHDOG
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_limit)
      fail($sformatf("watchdog: run %s still going after %0d clk cycles", test_name, cycle));
  end

  // PASS-THROUGH
  // The two stages have no reset, so the check runs through every reset.
  int unsigned        pass_random;
  int                 pass_edges = 0;
  logic [PASS_W-1:0]  pass_history [2];

  always @(posedge clk) begin
    logic [PASS_W-1:0] value;
    if (pass_edges == 0)
      pass_random = random_seed(seed, 13);
    pass_edges++;
    if (pass_edges >= 3 && pass_out !== pass_history[1])
      fail("pass_out is not pass_in delayed by two clk cycles");
    pass_history[1] = pass_history[0];
    pass_history[0] = pass_in;
    for (int word = 0; word < (PASS_W + 31) / 32; word++)
      value[32 * word +: 32] = random_next(pass_random);
    pass_in <= value;
    scan_in <= TOP_CHAINS'(random_next(pass_random));
  end

  // CASE DATA
  logic [31:0] case_words [8];
  logic [31:0] frame_words [MAX_FRAMES * 16];
  logic [63:0] template_words [256];
  logic [63:0] template_update [256];
  logic [63:0] template_current [256];
  logic [31:0] limit_words [MAX_FRAMES * 2];   // per frame: DEPTH_LIMITS, and the write while it is received
  bit          case_limits;
  logic [16:0] expected [MAX_SAMPLES];
  int          frame_count;
  int          total_pairs;
  int          pair_offset [MAX_FRAMES];
  int          frame_request [MAX_FRAMES];

  function automatic logic [31:0] record(input int frame, input int word);
    return frame_words[frame * 16 + word];
  endfunction

  function automatic int pairs_of(input int frame);
    logic [31:0] geometry;
    geometry = record(frame, 0);
    return int'(geometry[10:0]);
  endfunction

  function automatic int lines_of(input int frame);
    logic [31:0] geometry;
    geometry = record(frame, 0);
    return int'(geometry[26:16]);
  endfunction

  function automatic bit kept_of(input int frame);
    logic [31:0] flags;
    flags = record(frame, 14);
    return flags[0];
  endfunction

  function automatic bit scene_of(input int frame);
    logic [31:0] flags;
    flags = record(frame, 14);
    return flags[1];
  endfunction

  function automatic int reason_of(input int frame);
    logic [31:0] flags;
    flags = record(frame, 14);
    return int'(flags[3:2]);
  endfunction

  function automatic int luma_index_of(input int frame);
    logic [31:0] flags;
    flags = record(frame, 14);
    return int'(flags[8]);
  endfunction

  function automatic int depth_index_of(input int frame);
    logic [31:0] flags;
    flags = record(frame, 14);
    return int'(flags[9]);
  endfunction

  function automatic logic [31:0] luma_base_of(input int frame);
    return record(frame, 7 + luma_index_of(frame));
  endfunction

  function automatic logic [31:0] depth_base_of(input int frame);
    return record(frame, 11 + depth_index_of(frame));
  endfunction

  function automatic logic [31:0] limits_of(input int frame);
    return case_limits ? limit_words[2 * frame] : LIMITS_RESET;
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string path;
    case_name = name;
    case_path = {case_root, "/", name};
    path = {case_path, "/case.hex"};
    if (!file_exists(path))
      fail($sformatf("case %s: %s is missing", name, path));
    $readmemh(path, case_words);
    frame_count = int'(case_words[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES)
      fail($sformatf("case %s holds %0d frames, the bench takes 1 to %0d", name, frame_count, MAX_FRAMES));
    path = {case_path, "/frames.hex"};
    if (!file_exists(path))
      fail($sformatf("case %s: %s is missing", name, path));
    $readmemh(path, frame_words);
    path = {case_path, "/templates.hex"};
    if (!file_exists(path))
      fail($sformatf("case %s: %s is missing", name, path));
    $readmemh(path, template_words);
    path = {case_path, "/video.hex"};
    if (!file_exists(path))
      fail($sformatf("case %s: %s is missing", name, path));
    u_video.load(path);
    path = {case_path, "/limits.hex"};
    case_limits = file_exists(path);
    if (case_limits)
      $readmemh(path, limit_words);

    total_pairs = 0;
    for (int frame = 0; frame < frame_count; frame++) begin
      pair_offset[frame] = total_pairs;
      total_pairs += pairs_of(frame) * lines_of(frame);
      frame_request[frame] = -1;
    end
    if (total_pairs + WIDE_PAIRS * WIDE_LINES > VIDEO_DEPTH)
      fail($sformatf("case %s holds %0d pairs, more than the video source keeps", name, total_pairs));
    $display("case %s: %0d frames, %0d pairs", name, frame_count, total_pairs);
  endtask

  task automatic load_expected(input string path, input int count);
    if (!file_exists(path))
      fail($sformatf("vector file %s is missing", path));
    if (count > MAX_SAMPLES)
      fail($sformatf("vector file %s: %0d samples is more than the bench holds", path, count));
    for (int index = 0; index < count; index++)
      expected[index] = 17'h1_0000;
    $readmemh(path, expected);
    for (int index = 0; index < count; index++)
      if (expected[index][16])
        fail($sformatf("vector file %s holds fewer than %0d values", path, count));
  endtask

  // FRAME BOOKKEEPING
  int          kept_done;                      // depth maps completed since the core reset
  int          dropped;                        // drops taken since the core reset
  int          drops_pending;                  // requested frames that will drop
  bit          map_valid;                      // a depth map exists for D[prev]
  logic [31:0] map_base;
  logic [31:0] weights_last;
  int          first_request;
  longint      last_done_cycle;
  int          inject_frame;                   // frame after which the drops run adds its overruns
  int          geometry_request;               // video request of the last geometry drop

  // REGISTER ACCESS
  logic [4:0] irq_enable;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    u_host.transfer(1'b1, address, data, 3'b010, unused, error, aborted);
    if (aborted || error)
      fail($sformatf("ahb: write of 0x%08h to 0x%03h got %s", data, address, aborted ? "no answer" : "ERROR"));
    if (address == REG_IRQ_ENABLE)
      irq_enable = data[4:0];
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    u_host.transfer(1'b0, address, 32'd0, 3'b010, data, error, aborted);
    if (aborted || error)
      fail($sformatf("ahb: read of 0x%03h got %s", address, aborted ? "no answer" : "ERROR"));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %s reads 0x%08h, expected 0x%08h under mask 0x%08h", name, data, value, mask));
  endtask

  task automatic access_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                                     input string what);
    logic [31:0] unused;
    bit error;
    bit aborted;
    u_host.transfer(write, address, 32'h0000_0003, size, unused, error, aborted);
    if (aborted || !error)
      fail($sformatf("ahb: %s at 0x%03h was not refused with ERROR", what, address));
  endtask

  // STATUS AND INTERRUPT
  int         expect_count [5];                // pending frames that may raise each event
  logic [4:0] status_seen;

  function automatic logic [4:0] status_allowed();
    logic [4:0] allowed;
    for (int index = 0; index < 5; index++)
      allowed[index] = expect_count[index] > 0;
    return allowed;
  endfunction

  task automatic check_events(input logic [31:0] status);
    logic [4:0] extra;
    extra = status[4:0] & ~status_allowed();
    if (extra != 0)
      fail($sformatf("STATUS 0x%08h shows events 0x%02h that nothing should raise now", status, extra));
  endtask

  // irq is sampled at each hclk edge, so a change three cycles after an event shows at the fourth.
  task automatic wait_irq(input bit level, input int hclk_cycles, input string what);
    int count;
    count = 0;
    while (irq !== level) begin
      u_host.idle(1);
      count++;
      if (count > hclk_cycles)
        fail($sformatf("irq did not go %s within %0d hclk cycles %s", level ? "high" : "low", hclk_cycles, what));
    end
  endtask

  // Read STATUS, take its events and clear them. irq must follow within three hclk cycles both ways.
  task automatic service_status(output logic [31:0] status);
    logic [31:0] again;
    reg_read(REG_STATUS, status);
    check_events(status);
    if ((status[4:0] & irq_enable) == 0 && irq) begin
      u_host.idle(4);
      reg_read(REG_STATUS, status);
      check_events(status);
      if (irq && (status[4:0] & irq_enable) == 0)
        fail($sformatf("irq is high while STATUS 0x%08h holds no enabled event", status));
    end
    if (status[4:0] == 0)
      return;
    if ((status[4:0] & irq_enable) != 0)
      wait_irq(1'b1, 4, "after an enabled STATUS event");
    status_seen |= status[4:0];
    reg_write(REG_STATUS, {27'd0, status[4:0]});
    u_host.idle(4);
    if (irq) begin
      reg_read(REG_STATUS, again);
      check_events(again);
      if ((again[4:0] & irq_enable) == 0)
        fail($sformatf("irq stays high after STATUS was cleared to 0x%08h", again));
    end
  endtask

  task automatic wait_event(input int event_bit, input longint limit, input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    while (!status_seen[event_bit]) begin
      while (!irq) begin
        u_host.idle(1);
        if (cycle - start > limit)
          fail($sformatf("%s: STATUS bit %0d not set within %0d clk cycles", what, event_bit, limit));
      end
      service_status(status);
    end
    status_seen[event_bit] = 1'b0;
    expect_count[event_bit]--;
  endtask

  // MEMORY PLANES
  task automatic open_luma_write(input logic [31:0] base0, input logic [31:0] base1, input int index,
                                 input int width, input int rows);
    u_memory.keep_previous(LUMA_WRITE);
    if (index != 1)
      u_memory.set_region(LUMA_WRITE, 0, base0, LUMA_PITCH, width, rows);
    if (index != 0)
      u_memory.set_region(LUMA_WRITE, 1, base1, LUMA_PITCH, width, rows);
  endtask

  task automatic open_tile_planes(input logic [31:0] luma, input logic [31:0] work0, input logic [31:0] work1,
                                  input logic [31:0] depth, input int width, input int rows, input bit prev);
    u_memory.clear_regions(TILE_WRITE);
    u_memory.clear_regions(LOADER_READ);
    u_memory.clear_regions(WRITER_READ);
    u_memory.set_region(LOADER_READ, 0, luma, LUMA_PITCH, LUMA_PITCH, rows);
    u_memory.set_region(LOADER_READ, 1, work0, DEPTH_PITCH, DEPTH_PITCH, rows);
    u_memory.set_region(LOADER_READ, 2, work1, DEPTH_PITCH, DEPTH_PITCH, rows);
    u_memory.set_region(TILE_WRITE, 0, work0, DEPTH_PITCH, 2 * width, rows);
    u_memory.set_region(TILE_WRITE, 1, work1, DEPTH_PITCH, 2 * width, rows);
    u_memory.set_region(TILE_WRITE, 2, depth, DEPTH_PITCH, 2 * width, rows);
    if (prev)
      u_memory.set_region(WRITER_READ, 0, map_base, DEPTH_PITCH, DEPTH_PITCH, rows);
  endtask

  task automatic compare_plane(input int frame, input string plane, input logic [31:0] base, input bit wide);
    int width;
    int rows;
    int pitch;
    int mismatches;
    logic [15:0] actual;
    width = pairs_of(frame);
    rows = lines_of(frame) / 2;
    pitch = wide ? DEPTH_PITCH : LUMA_PITCH;
    load_expected($sformatf("%s/expect_%0d_%s.hex", case_path, frame, plane), width * rows);
    mismatches = 0;
    for (int y = 0; y < rows; y++)
      for (int x = 0; x < width; x++) begin
        if (wide)
          actual = u_memory.read_half(base + 32'(pitch * y + 2 * x));
        else
          actual = {8'd0, u_memory.read_byte(base + 32'(pitch * y + x))};
        if (actual != expected[y * width + x][15:0]) begin
          mismatches++;
          if (mismatches <= 8)
            $display("  frame %0d %s (%0d, %0d) at 0x%08h: 0x%04h, expected 0x%04h", frame, plane, x, y,
                     base + 32'(pitch * y + (wide ? 2 * x : x)), actual, expected[y * width + x][15:0]);
        end
      end
    if (mismatches > 0)
      fail($sformatf("frame %0d: %0d of %0d samples of plane %s differ from the model", frame, mismatches,
                     width * rows, plane));
  endtask

  // Every D sample of the frame must show a depth from MIN to MAX, or MAX alone when MIN is above MAX.
  task automatic check_depth_range(input int frame, input logic [31:0] base);
    logic [31:0] limits;
    int low;
    int high;
    int outside;
    logic [15:0] state;
    limits = limits_of(frame);
    high = int'(limits[25:16]);
    low = int'(limits[9:0]) > high ? high : int'(limits[9:0]);
    outside = 0;
    for (int y = 0; y < lines_of(frame) / 2; y++)
      for (int x = 0; x < pairs_of(frame); x++) begin
        state = u_memory.read_half(base + 32'(DEPTH_PITCH * y + 2 * x));
        if (int'(state[15:6]) < low || int'(state[15:6]) > high) begin
          outside++;
          if (outside <= 8)
            $display("  frame %0d D (%0d, %0d): 0x%04h, depth %0d outside [%0d, %0d]", frame, x, y, state,
                     state[15:6], low, high);
        end
      end
    if (outside > 0)
      fail($sformatf("frame %0d: %0d D samples lie outside DEPTH_LIMITS 0x%08h", frame, outside, limits));
  endtask

  task automatic compare_priors(input int frame);
    logic [31:0] data;
    int mismatches;
    load_expected($sformatf("%s/expect_%0d_prior.hex", case_path, frame), 256);
    mismatches = 0;
    for (int point = 0; point < 256; point++) begin
      reg_read(REG_TEMPLATE + 12'(8 * point + 4), data);
      if (data[31:16] != expected[point][15:0] || data[15:0] != template_current[point][47:32]) begin
        mismatches++;
        if (mismatches <= 8)
          $display("  frame %0d point %0d: prior 0x%04h wall 0x%04h, expected 0x%04h and 0x%04h", frame, point,
                   data[31:16], data[15:0], expected[point][15:0], template_current[point][47:32]);
      end
    end
    if (mismatches > 0)
      fail($sformatf("frame %0d: %0d of 256 template points differ in prior or wall", frame, mismatches));
  endtask

  // Planes are scrubbed once checked, so that a write missing from a later frame cannot pass on
  // an earlier frame's data. The new D[prev] and any plane the next frame's luma goes to are kept.
  task automatic scrub_frame(input int frame);
    int rows;
    logic [31:0] plane [4];
    int bytes [4];
    rows = lines_of(frame) / 2;
    plane[0] = luma_base_of(frame);
    bytes[0] = rows * LUMA_PITCH;
    plane[1] = record(frame, 9);
    bytes[1] = rows * DEPTH_PITCH;
    plane[2] = record(frame, 10);
    bytes[2] = rows * DEPTH_PITCH;
    plane[3] = record(frame, 12 - depth_index_of(frame));
    bytes[3] = rows * DEPTH_PITCH;
    for (int index = 0; index < 4; index++)
      if (plane[index] != map_base && !u_memory.overlaps(LUMA_WRITE, plane[index], bytes[index]))
        u_memory.scrub(plane[index], bytes[index]);
  endtask

  // TEMPLATES
  task automatic write_templates(input bit update);
    for (int point = 0; point < 256; point++) begin
      template_current[point] = update ? template_update[point] : template_words[point];
      reg_write(REG_TEMPLATE + 12'(8 * point), template_current[point][31:0]);
      reg_write(REG_TEMPLATE + 12'(8 * point + 4), {16'd0, template_current[point][47:32]});
    end
  endtask

  task automatic verify_templates();
    for (int point = 0; point < 256; point++)
      reg_expect(REG_TEMPLATE + 12'(8 * point), template_current[point][31:0], 32'hFFFF_FFFF,
                 $sformatf("template %0d low", point));
  endtask

  // VIDEO REQUESTS
  int     video_requested;
  int     video_started;
  int     video_finished;
  int     request_offset [MAX_REQUESTS];
  int     request_pairs [MAX_REQUESTS];
  int     request_lines [MAX_REQUESTS];
  int     request_short [MAX_REQUESTS];
  int     request_parity [MAX_REQUESTS];       // clk cycle parity of vid_sof, or -1 for any
  int     request_gap [MAX_REQUESTS];
  int     request_stall_line [MAX_REQUESTS];
  int     request_stall_pair [MAX_REQUESTS];
  int     request_stall_cycles [MAX_REQUESTS];
  longint request_sof_cycle [MAX_REQUESTS];

  function automatic int request_video(input int offset, input int pairs, input int lines, input int short_line,
                                       input int gap);
    int index;
    index = video_requested;
    if (index >= MAX_REQUESTS)
      $fatal(1, "BENCH FAIL more than %0d frames requested", MAX_REQUESTS);
    request_offset[index] = offset;
    request_pairs[index] = pairs;
    request_lines[index] = lines;
    request_short[index] = short_line;
    request_parity[index] = -1;
    request_gap[index] = gap;
    request_stall_line[index] = -1;
    request_stall_pair[index] = 0;
    request_stall_cycles[index] = 0;
    request_sof_cycle[index] = -1;
    video_requested = index + 1;
    return index;
  endfunction

  task automatic wait_video(input int index);
    wait (video_finished > index);
  endtask

  // LONG WRITE STALLS
  // The backpressure run holds AWREADY and WREADY low long enough to fill the tile writer, so
  // that the partitions stop sending tile-out beats. A luma burst must still be taken within
  // 48 cycles, so a long stall starts only while the video source is idle or holds back the
  // last line of a frame, and the source waits for the stall to end before it sends again.
  bit          long_stalls = 1'b0;
  bit          long_stall_block = 1'b0;
  bit          video_active = 1'b0;
  int          video_quiet = 0;                // clk cycles since the last pair
  int          long_stall_open = 0;
  int          long_stall_count = 0;

  always @(negedge clk) begin
    int length;
    video_quiet = vid_valid ? 0 : video_quiet + 1;
    if (long_stalls && !long_stall_block && !u_memory.write_stalled()) begin
      if (long_stall_open > 0)
        long_stall_open--;
      else if (video_quiet >= LUMA_QUIET && (!video_active || (video_hold && video_line >= 0
               && video_line == request_lines[video_started - 1] - 1))) begin
        // The lengths come from the memory model's random numbers. A random state of this module,
        // updated only here, stayed at 0 in the sign-off build of the bench.
        length = u_memory.draw(LONG_STALL_MIN, LONG_STALL_MAX);
        long_stall_open = u_memory.draw(LONG_STALL_OPEN_MIN, LONG_STALL_OPEN_MAX);
        u_memory.stall_writes(length);
        long_stall_count++;
      end
    end
  end

  // Flags that the generator reads are changed on rising edges, and the stall count is read on
  // falling ones. An hclk edge can fall on the same instant as a clk edge, and the order of the
  // processes at one instant differs between builds.
  task automatic wait_long_stall(input bit resume);
    if (long_stalls) begin
      @(posedge clk);
      long_stall_block = 1'b1;
      do
        @(negedge clk);
      while (u_memory.write_stalled());
    end
    if (resume)
      video_hold = 1'b0;
    if (long_stalls) begin
      @(posedge clk);
      long_stall_block = 1'b0;
    end
  endtask

  task automatic hold_video();
    if (long_stalls)
      @(posedge clk);
    video_hold = 1'b1;
  endtask

  // The video process sends requested frames in order, and forces a write stall where a request asks.
  initial begin
    video_requested = 0;
    video_started = 0;
    video_finished = 0;
    forever begin
      @(posedge clk);
      if (video_requested > video_started) begin
        automatic int index;
        index = video_started;
        video_started++;
        video_active = 1'b1;
        wait_long_stall(1'b0);
        u_video.idle(request_gap[index]);
        if (request_parity[index] >= 0 && cycle % 2 != request_parity[index])
          u_video.idle(1);
        request_sof_cycle[index] = cycle;
        if (request_stall_line[index] >= 0)
          fork
            begin
              wait (video_line == request_stall_line[index] && video_pair >= request_stall_pair[index]);
              u_memory.stall_writes(request_stall_cycles[index]);
            end
          join_none
        u_video.send_frame(request_offset[index], request_pairs[index], request_lines[index],
                           request_short[index], SHORT_PAIRS);
        video_active = 1'b0;
        video_finished = index + 1;
      end
    end
  end

  // FRAME CHECKS
  task automatic forget_state();
    kept_done = 0;
    dropped = 0;
    drops_pending = 0;
    map_valid = 1'b0;
    map_base = '0;
    weights_last = '0;
    geometry_request = -1;
    status_seen = '0;
    irq_enable = '0;
    for (int index = 0; index < 5; index++)
      expect_count[index] = 0;
    u_memory.clear_all_regions();
  endtask

  task automatic check_frames_register();
    logic [31:0] data;
    reg_read(REG_FRAMES, data);
    if (int'(data[15:0]) != kept_done || int'(data[31:16]) < dropped || int'(data[31:16]) > dropped + drops_pending)
      fail($sformatf("FRAMES reads %0d done and %0d dropped, expected %0d done and %0d to %0d dropped",
                     data[15:0], data[31:16], kept_done, dropped, dropped + drops_pending));
  endtask

  task automatic program_frame(input int frame);
    string path;
    for (int word = 0; word < 13; word++)
      reg_write(FRAME_REGISTER[word], record(frame, word));
    if (case_limits)
      reg_write(REG_DEPTH_LIMITS, limits_of(frame));
    path = $sformatf("%s/templates_%0d.hex", case_path, frame);
    if (file_exists(path)) begin
      $readmemh(path, template_update);
      write_templates(1'b1);
      verify_templates();
    end
    reg_write(REG_CTRL, record(frame, 13));
    if ((record(frame, 13) & CTRL_RUN) != 0)
      u_memory.allow_traffic(1'b1);
  endtask

  task automatic check_frame_registers(input int frame);
    for (int word = 0; word < 13; word++)
      reg_expect(FRAME_REGISTER[word], record(frame, word), FRAME_REGISTER_MASK[word],
                 $sformatf("at 0x%03h", FRAME_REGISTER[word]));
    reg_expect(REG_CTRL, record(frame, 13), 32'h3, "CTRL");
    if (case_limits)
      reg_expect(REG_DEPTH_LIMITS, limits_of(frame), 32'hFFFF_FFFF, "DEPTH_LIMITS");
  endtask

  // The luma writer overflows once its eight beats are full, so a luma drop needs a stall longer than
  // the time that the frame takes to make sixteen beats.
  function automatic int luma_stall_cycles(input int pairs);
    return (2 * ((256 + pairs - 1) / pairs) + 1) * (pairs + 64) * 2;
  endfunction

  task automatic request_case_frame(input int frame, input int gap);
    int reason;
    int lines;
    int index;
    reason = reason_of(frame);
    lines = lines_of(frame);
    if (kept_of(frame))
      open_luma_write(record(frame, 7), record(frame, 8), luma_index_of(frame), pairs_of(frame), lines / 2);
    else if (reason != 2)
      open_luma_write(record(frame, 7), record(frame, 8), 2, pairs_of(frame), lines / 2);
    if (kept_of(frame)) begin
      expect_count[FRAME_DONE]++;
    end else begin
      if (reason == 0)
        fail($sformatf("case %s frame %0d is dropped without a reason", case_name, frame));
      expect_count[reason]++;
      drops_pending++;
    end
    index = request_video(pair_offset[frame], pairs_of(frame), lines,
                          (!kept_of(frame) && reason == 1) ? lines / 2 : -1, gap);
    if (!kept_of(frame) && reason == 1) begin
      if (geometry_request >= 0)
        request_parity[index] = 1 - int'(request_sof_cycle[geometry_request] % 2);
      geometry_request = index;
    end
    if (!kept_of(frame) && reason == 3) begin
      request_stall_line[index] = lines / 2 - 1;
      request_stall_cycles[index] = luma_stall_cycles(pairs_of(frame));
    end
    frame_request[frame] = index;
  endtask

  // Requests frame f and, right behind it, a following frame that the case drops for overrun:
  // that frame's vid_sof then arrives during the frame-end work of frame f.
  task automatic request_with_overrun(input int frame, input int gap);
    request_case_frame(frame, gap);
    if (kept_of(frame) && frame + 1 < frame_count && !kept_of(frame + 1) && reason_of(frame + 1) == 2)
      request_case_frame(frame + 1, 8);
    if (test_name == "drops" && frame == inject_frame) begin
      expect_count[DROP_OVERRUN]++;
      drops_pending++;
      void'(request_video(pair_offset[frame], pairs_of(frame), 4, -1, 8));
    end
  endtask

  task automatic wait_tile_busy(input string what);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      service_status(status);
      if (status[TILE_BUSY])
        break;
      if (status_seen[FRAME_DONE])
        fail($sformatf("%s: FRAME_DONE came before TILE_BUSY was seen", what));
      if (cycle - start > TILE_START_LIMIT)
        fail($sformatf("%s: tile phase did not start within %0d clk cycles of the frame end", what,
                       TILE_START_LIMIT));
    end
    if (status[FRAME_ACTIVE])
      fail($sformatf("%s: FRAME_ACTIVE set in the tile phase while no frame is being sent", what));
  endtask

  // Both results are read before either is judged, so that one message shows what each histogram gave.
  task automatic check_analysis(input int frame);
    logic [31:0] status;
    logic [31:0] weights;
    string after;
    reg_read(REG_STATUS, status);
    check_events(status);
    reg_read(REG_WEIGHTS, weights);
    after = (frame > 0 && !kept_of(frame - 1)) ? $sformatf(" (after the drop of frame %0d)", frame - 1) : "";
    if (status[SCENE_CHANGE] != scene_of(frame) || (weights & WEIGHTS_MASK) != (record(frame, 15) & WEIGHTS_MASK))
      fail($sformatf("frame %0d: STATUS.SCENE_CHANGE is %0d and WEIGHTS 0x%08h, expected %0d and 0x%08h%s", frame,
                     status[SCENE_CHANGE], weights, scene_of(frame), record(frame, 15), after));
    weights_last = record(frame, 15);
    check_frames_register();
  endtask

  task automatic finish_frame(input int frame);
    logic [31:0] status;
    logic [31:0] data;
    longint start;

    // irq and STATUS are kept through an hresetn pulse
    if (test_name == "reset_fabric" && frame == 0) begin
      start = cycle;
      while (!irq) begin
        u_host.idle(1);
        if (cycle - start > FRAME_DONE_LIMIT)
          fail("frame 0: no interrupt for FRAME_DONE");
      end
      fabric_reset(4);
      wait_irq(1'b1, 4, "after an hresetn pulse with FRAME_DONE pending");
    end

    wait_event(FRAME_DONE, FRAME_DONE_LIMIT, $sformatf("frame %0d", frame));
    last_done_cycle = cycle;
    kept_done++;
    reg_read(REG_STATUS, status);
    check_events(status);
    if (status[TILE_BUSY])
      fail($sformatf("frame %0d: TILE_BUSY still set after FRAME_DONE", frame));
    if (status[SCENE_CHANGE] != scene_of(frame))
      fail($sformatf("frame %0d: STATUS.SCENE_CHANGE changed to %0d during the tile phase", frame,
                     status[SCENE_CHANGE]));
    reg_expect(REG_DEPTH_INDEX, {30'd0, 1'b1, 1'(depth_index_of(frame))}, 32'h3, "DEPTH_INDEX");
    check_frames_register();
    reg_read(REG_TILE_CYCLES, data);
    if (int'(data[15:0]) < RESIDENCY_MIN)
      fail($sformatf("TILE_CYCLES reads %0d, shorter than a residency can be", data[15:0]));

    compare_plane(frame, "luma", luma_base_of(frame), 1'b0);
    compare_plane(frame, "work0", record(frame, 9), 1'b1);
    compare_plane(frame, "work1", record(frame, 10), 1'b1);
    compare_plane(frame, "depth", depth_base_of(frame), 1'b1);
    if (test_name == "limits")
      check_depth_range(frame, depth_base_of(frame));
    map_valid = 1'b1;
    map_base = depth_base_of(frame);
    scrub_frame(frame);
    $display("frame %0d: done at clk cycle %0d, planes and registers match", frame, cycle);
  endtask

  task automatic take_drop(input int reason, input string what);
    wait_event(reason, DROP_LIMIT, what);
    dropped++;
    drops_pending--;
    check_frames_register();
    reg_expect(REG_WEIGHTS, weights_last, WEIGHTS_MASK, $sformatf("WEIGHTS after %s", what));
    $display("%s: dropped as expected at clk cycle %0d", what, cycle);
  endtask

  // CASE FLOW
  // Frame f+1 is programmed and started in the tile phase of frame f, and its last line is held
  // back until frame f has been checked, so that its own tile phase cannot overwrite W0 and W1.
  task automatic run_frames();
    int next;
    for (int frame = 0; frame < frame_count; frame++)
      frame_request[frame] = -1;
    program_frame(0);
    check_frame_registers(0);
    request_with_overrun(0, 32);
    first_request = frame_request[0];
    for (int frame = 0; frame < frame_count; frame++) begin
      if (frame_request[frame] < 0)
        fail($sformatf("case %s frame %0d was never sent", case_name, frame));
      during_video(frame);
      wait_video(frame_request[frame]);
      if (kept_of(frame)) begin
        open_tile_planes(luma_base_of(frame), record(frame, 9), record(frame, 10), depth_base_of(frame),
                         pairs_of(frame), lines_of(frame) / 2, !scene_of(frame) && map_valid);
        wait_tile_busy($sformatf("frame %0d", frame));
        check_analysis(frame);
        during_tile_phase(frame);
        compare_priors(frame);
        next = frame + 1;
        while (next < frame_count && frame_request[next] >= 0)
          next++;
        if (next < frame_count) begin
          hold_video();
          program_frame(next);
          request_with_overrun(next, 32);
        end
        finish_frame(frame);
        wait_long_stall(1'b1);
      end else begin
        take_drop(reason_of(frame), $sformatf("frame %0d", frame));
        next = frame + 1;
        while (next < frame_count && frame_request[next] >= 0)
          next++;
        if (next < frame_count) begin
          program_frame(next);
          request_with_overrun(next, DROP_GAP);
        end
      end
    end
  endtask

  // RESETS
  task automatic release_core_reset();
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    core_ready_ns = $realtime;
  endtask

  task automatic fabric_reset(input int cycles);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
  endtask

  // An access in the first hclk cycle after the core leaves reset may be refused while the crossing
  // comes back, but it must be answered, and every access three cycles later must be taken.
  task automatic first_access_after_core_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    @(posedge hclk);
    u_host.transfer_now(1'b0, REG_ID, 32'd0, 3'b010, data, error, aborted);
    if (aborted)
      fail("ahb: first access after the core reset got no answer");
    if (!error && data != ID_VALUE)
      fail($sformatf("ahb: first access after the core reset read ID as 0x%08h", data));
    settle_after_core_reset();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID three hclk cycles after the core reset");
  endtask

  // Assert rst_n between clock edges, refuse accesses meanwhile, and release it.
  task automatic core_reset_with_accesses(input real low_ns, input bit settle);
    real start;
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    start = $realtime;
    u_host.idle(4);
    access_expect_error(1'b1, REG_LAMBDA, 3'b010, "write during the core reset");
    access_expect_error(1'b0, REG_ID, 3'b010, "read during the core reset");
    if ($realtime - start < low_ns)
      #(low_ns - ($realtime - start));
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    core_ready_ns = $realtime;
    forget_state();
    if (settle)
      settle_after_core_reset();
  endtask

  task automatic settle_after_core_reset();
    while ($realtime < core_ready_ns + 61.0)
      u_host.idle(1);
  endtask

  // RUN START
  task automatic power_on_reset(input real core_low_ns, input int fabric_cycles);
    fork
      begin
        #(core_low_ns);
        release_core_reset();
      end
      begin
        repeat (fabric_cycles) @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
    join
    forget_state();
  endtask

  task automatic check_register_defaults();
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CTRL, 32'd0, 32'h3, "CTRL at reset");
    reg_expect(REG_STATUS, 32'd0, 32'h71F, "STATUS at reset");
    reg_expect(REG_IRQ_ENABLE, 32'd0, 32'h1F, "IRQ_ENABLE at reset");
    for (int word = 0; word < 13; word++)
      reg_expect(FRAME_REGISTER[word], FRAME_REGISTER_RESET[word], FRAME_REGISTER_MASK[word],
                 $sformatf("at 0x%03h after reset", FRAME_REGISTER[word]));
    reg_expect(REG_WEIGHTS, 32'd0, WEIGHTS_MASK, "WEIGHTS at reset");
    reg_expect(REG_FRAMES, 32'd0, 32'hFFFF_FFFF, "FRAMES at reset");
    reg_expect(REG_DEPTH_INDEX, 32'd0, 32'h3, "DEPTH_INDEX at reset");
    reg_expect(REG_TILE_CYCLES, 32'd0, 32'hFFFF, "TILE_CYCLES at reset");
    if (irq !== 1'b0)
      fail("irq is not low after reset");
  endtask

  task automatic check_register_access();
    logic [31:0] pattern;
    logic [11:0] unlisted [4];

    // read and write
    for (int word = 0; word < 13; word++) begin
      pattern = 32'hA5C3_5A3C ^ (32'h0101_0101 * word);
      reg_write(FRAME_REGISTER[word], pattern);
      reg_expect(FRAME_REGISTER[word], pattern, FRAME_REGISTER_MASK[word], "after a write");
      reg_write(FRAME_REGISTER[word], ~pattern);
      reg_expect(FRAME_REGISTER[word], ~pattern, FRAME_REGISTER_MASK[word], "after a write");
    end
    reg_expect(REG_LUMA_BASE0, ~(32'hA5C3_5A3C ^ (32'h0101_0101 * 7)) & 32'hFFFF_F000, 32'hFFFF_FFFF,
               "LUMA_BASE0 low bits");
    reg_expect(REG_DEPTH_LIMITS, LIMITS_RESET, 32'hFFFF_FFFF, "DEPTH_LIMITS at reset");
    reg_write(REG_DEPTH_LIMITS, 32'hA5C3_5A3C);
    reg_expect(REG_DEPTH_LIMITS, 32'hA5C3_5A3C & ~LIMITS_UNUSED, 32'hFFFF_FFFF, "DEPTH_LIMITS after a write");
    reg_write(REG_DEPTH_LIMITS, 32'h5A3C_A5C3);
    reg_expect(REG_DEPTH_LIMITS, 32'h5A3C_A5C3 & ~LIMITS_UNUSED, 32'hFFFF_FFFF, "DEPTH_LIMITS after a write");
    reg_write(REG_DEPTH_LIMITS, LIMITS_RESET);
    reg_write(REG_IRQ_ENABLE, 32'h15);
    reg_expect(REG_IRQ_ENABLE, 32'h15, 32'h1F, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0A);
    reg_expect(REG_IRQ_ENABLE, 32'h0A, 32'h1F, "IRQ_ENABLE");
    reg_write(REG_CTRL, 32'h2);
    reg_expect(REG_CTRL, 32'h2, 32'h3, "CTRL");
    reg_write(REG_CTRL, 32'h0);

    // read-only and unlisted addresses
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write(REG_WEIGHTS, 32'hFFFF_FFFF);
    reg_write(REG_FRAMES, 32'hFFFF_FFFF);
    reg_write(REG_DEPTH_INDEX, 32'hFFFF_FFFF);
    reg_write(REG_TILE_CYCLES, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_WEIGHTS, 32'd0, 32'hFFFF_FFFF, "WEIGHTS after a write");
    reg_expect(REG_FRAMES, 32'd0, 32'hFFFF_FFFF, "FRAMES after a write");
    reg_expect(REG_DEPTH_INDEX, 32'd0, 32'hFFFF_FFFF, "DEPTH_INDEX after a write");
    reg_expect(REG_TILE_CYCLES, 32'd0, 32'hFFFF, "TILE_CYCLES after a write");
    reg_expect(REG_STATUS, 32'd0, 32'h71F, "STATUS after a write");
    unlisted = '{12'h02C, 12'h04C, 12'h060, 12'h7FC};
    foreach (unlisted[index]) begin
      reg_write(unlisted[index], 32'hFFFF_FFFF);
      reg_expect(unlisted[index], 32'd0, 32'hFFFF_FFFF, $sformatf("unlisted 0x%03h", unlisted[index]));
    end

    // access sizes
    reg_write(REG_LAMBDA, 32'd5);
    access_expect_error(1'b1, REG_LAMBDA, 3'b000, "byte write");
    access_expect_error(1'b1, REG_LAMBDA, 3'b001, "halfword write");
    access_expect_error(1'b0, REG_LAMBDA, 3'b000, "byte read");
    reg_expect(REG_LAMBDA, 32'd5, 32'hF, "LAMBDA after refused writes");

    // template holding register
    reg_write(REG_TEMPLATE + 12'd56, 32'h1111_2222);
    reg_write(REG_TEMPLATE + 12'd60, 32'h0000_3333);
    reg_expect(REG_TEMPLATE + 12'd56, 32'h1111_2222, 32'hFFFF_FFFF, "template 7 low");
    reg_expect(REG_TEMPLATE + 12'd60, 32'h0000_3333, 32'h0000_FFFF, "template 7 wall");
    reg_write(REG_TEMPLATE + 12'd56, 32'h4444_5555);
    reg_expect(REG_TEMPLATE + 12'd56, 32'h1111_2222, 32'hFFFF_FFFF, "template 7 low before its high word");
    reg_write(REG_TEMPLATE + 12'd60, 32'hFFFF_6666);
    reg_expect(REG_TEMPLATE + 12'd56, 32'h4444_5555, 32'hFFFF_FFFF, "template 7 low after its high word");
    reg_expect(REG_TEMPLATE + 12'd60, 32'h0000_6666, 32'h0000_FFFF, "template 7 wall");
  endtask

  task automatic start_run(input string name, input bit access_test);
    load_case(name);
    check_register_defaults();
    if (access_test)
      check_register_access();
    write_templates(1'b0);
    reg_write(REG_IRQ_ENABLE, EVENTS);
  endtask

  task automatic end_run();
    logic [31:0] status;
    service_status(status);
    if (status[TILE_BUSY] || status[FRAME_ACTIVE])
      fail($sformatf("STATUS 0x%08h still shows work after the last frame", status));
    check_frames_register();
  endtask

  // TEST HOOKS
  task automatic during_video(input int frame);
    if (case_limits)
      write_limits_in_flight(frame);
    if (test_name == "reset_fabric" && frame == 0)
      fabric_reset_sweep(record(0, 13), record(0, 0));
    if (test_name == "run_enable" && frame == frame_count - 1) begin
      reg_write(REG_CTRL, record(frame, 13) & ~CTRL_RUN);
      $display("frame %0d: RUN cleared while the frame is in flight", frame);
    end
  endtask

  task automatic during_tile_phase(input int frame);
    int index;
    if (test_name == "reset_fabric" && frame == 0)
      fabric_reset_sweep(record(0, 13), record(0, 0));
    if (test_name == "backpressure" && frame == 0) begin
      expect_count[BUS_ERROR]++;
      u_memory.inject_error_responses(1);
    end
    if (test_name == "drops" && frame == inject_frame) begin
      // the vid_sof sent during frame-end work
      take_drop(DROP_OVERRUN, "vid_sof during frame-end work");

      // a small frame that completes while the tile phase runs
      reg_write(REG_GEOMETRY, {5'd0, 11'd8, 5'd0, 11'd64});
      open_luma_write(record(frame, 7), record(frame, 8), 1 - luma_index_of(frame), 64, 4);
      expect_count[DROP_OVERRUN]++;
      drops_pending++;
      index = request_video(pair_offset[frame + 1], 64, 8, -1, 32);
      wait_video(index);
      take_drop(DROP_OVERRUN, "frame completed during a tile phase");
      if (status_seen[FRAME_DONE])
        fail($sformatf("frame %0d: tile phase ended before the overrun frame completed", frame));
      reg_write(REG_GEOMETRY, record(frame, 0));
    end
  endtask

  // The host writes new limits, with ones in the unused bits, after the frame's vid_sof and before
  // its tile phase starts, between the two copies. The frame must still use the limits of its vid_sof.
  task automatic write_limits_in_flight(input int frame);
    logic [31:0] status;
    logic [31:0] value;
    int index;
    index = frame_request[frame];
    wait (video_started > index);
    wait (video_line >= 1 || video_finished > index);
    value = limit_words[2 * frame + 1];
    reg_write(REG_DEPTH_LIMITS, value | LIMITS_UNUSED);
    reg_read(REG_STATUS, status);
    check_events(status);
    if (status[TILE_BUSY] || status_seen[FRAME_DONE])
      fail($sformatf("frame %0d: DEPTH_LIMITS was written after the tile phase started", frame));
    reg_expect(REG_DEPTH_LIMITS, value, 32'hFFFF_FFFF, "DEPTH_LIMITS written while a frame is received");
    $display("frame %0d: DEPTH_LIMITS 0x%08h written while the frame is received", frame, value);
  endtask

  // Assert hresetn d hclk cycles after an access starts, for each d over a register crossing,
  // and start a new access in the first cycle after its release.
  task automatic fabric_reset_sweep(input logic [31:0] ctrl, input logic [31:0] geometry);
    logic [31:0] data;
    bit error;
    bit aborted;
    for (int delay = 0; delay < 10; delay++) begin
      fork
        begin
          if (delay % 2 == 0)
            u_host.transfer(1'b1, REG_CTRL, ctrl, 3'b010, data, error, aborted);
          else
            u_host.transfer(1'b0, REG_GEOMETRY, 32'd0, 3'b010, data, error, aborted);
          if (!aborted && error)
            fail("ahb: access before an hresetn pulse got ERROR");
          if (!aborted && delay % 2 == 1 && data != geometry)
            fail($sformatf("ahb: GEOMETRY read 0x%08h before an hresetn pulse", data));
        end
        begin
          @(posedge hclk);
          repeat (delay) @(posedge hclk);
          #(DRIVE_DELAY);
          hresetn = 1'b0;
        end
      join
      repeat (3) @(posedge hclk);
      @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      if (delay % 2 == 0) begin
        u_host.transfer_now(1'b0, REG_ID, 32'd0, 3'b010, data, error, aborted);
        if (aborted || error || data != ID_VALUE)
          fail($sformatf("ahb: read in the first cycle after hresetn got %s 0x%08h", error ? "ERROR" : "OKAY",
                         data));
      end else begin
        u_host.transfer_now(1'b1, REG_IRQ_ENABLE, EVENTS, 3'b010, data, error, aborted);
        if (aborted || error)
          fail("ahb: write in the first cycle after hresetn was not taken");
      end
      reg_expect(REG_CTRL, ctrl, 32'h3, "CTRL after an hresetn pulse");
      reg_expect(REG_IRQ_ENABLE, EVENTS, 32'h1F, "IRQ_ENABLE after an hresetn pulse");
    end
    $display("hresetn in each of ten cycles of an access: registers kept, first access taken");
  endtask

  // Resets at their shortest in each hclk cycle of a write to LAMBDA. Which of the two values the
  // write leaves is free when only hresetn falls, and a core reset always restores 8.
  task automatic minimum_reset_sweep(input bit core, input bit fabric);
    logic [31:0] data;
    logic [3:0] previous;
    bit error;
    bit aborted;
    string which;
    reg_read(REG_LAMBDA, data);
    previous = data[3:0];
    for (int delay = 0; delay < 8; delay++) begin
      fork
        u_host.transfer(1'b1, REG_LAMBDA, 32'(delay + 1), 3'b010, data, error, aborted);
        begin
          @(posedge hclk);
          repeat (delay) @(posedge hclk);
          #(DRIVE_DELAY);
          if (fabric)
            hresetn = 1'b0;
          if (core) begin
            #(2.1);
            rst_n = 1'b0;
          end
          fork
            if (core) begin
              #(core_min_ns);
              rst_n = 1'b1;
            end
            if (fabric) begin
              repeat (4) @(posedge hclk);
              #(DRIVE_DELAY);
              hresetn = 1'b1;
            end
          join
        end
      join
      if (core) begin
        repeat (2) @(posedge clk);
        core_ready_ns = $realtime;
        first_access_after_core_reset();
        reg_expect(REG_LAMBDA, 32'd8, 32'hF, "LAMBDA after a core reset");
      end else begin
        u_host.transfer_now(1'b0, REG_LAMBDA, 32'd0, 3'b010, data, error, aborted);
        if (aborted || error)
          fail("ahb: read in the first cycle after hresetn was not taken");
        if (data[3:0] != 4'(delay + 1) && data[3:0] != previous)
          fail($sformatf("LAMBDA reads %0d after an hresetn pulse, expected %0d or %0d", data[3:0], previous,
                         delay + 1));
        reg_write(REG_LAMBDA, 32'(delay + 1));
        previous = 4'(delay + 1);
      end
    end
    if (core)
      forget_state();
    which = core ? "rst_n" : "hresetn";
    if (core && fabric)
      which = "rst_n and hresetn";
    $display("shortest %s in each of eight cycles of an access: answered and recovered", which);
  endtask

  // WIDE FRAME
  function automatic int pixel_luma(input logic [23:0] pixel);
    return (77 * int'(pixel[23:16]) + 150 * int'(pixel[15:8]) + 29 * int'(pixel[7:0]) + 128) >> 8;
  endfunction

  task automatic make_wide_frame();
    int unsigned state;
    state = random_seed(seed, 11);
    for (int index = 0; index < WIDE_PAIRS * WIDE_LINES; index++)
      u_video.put(total_pairs + index, {16'(random_next(state)), random_next(state)});
  endtask

  task automatic program_wide_frame();
    reg_write(REG_GEOMETRY, {5'd0, 11'(WIDE_LINES), 5'd0, 11'(WIDE_PAIRS)});
    for (int word = 1; word < 7; word++)
      reg_write(FRAME_REGISTER[word], record(0, word));
    for (int word = 7; word < 13; word++)
      reg_write(FRAME_REGISTER[word], WIDE_BASE + 32'h2000 * (word - 7));
    open_luma_write(WIDE_BASE, WIDE_BASE + 32'h2000, 0, WIDE_PAIRS, WIDE_LINES / 2);
    reg_write(REG_CTRL, CTRL_RUN);
    u_memory.allow_traffic(1'b1);
  endtask

  task automatic compare_wide_luma();
    logic [47:0] pair [2];
    int value;
    int mismatches;
    mismatches = 0;
    for (int y = 0; y < WIDE_LINES / 2; y++)
      for (int x = 0; x < WIDE_PAIRS; x++) begin
        pair[0] = u_video.pairs[total_pairs + 2 * y * WIDE_PAIRS + x];
        pair[1] = u_video.pairs[total_pairs + (2 * y + 1) * WIDE_PAIRS + x];
        value = (pixel_luma(pair[0][23:0]) + pixel_luma(pair[0][47:24]) + pixel_luma(pair[1][23:0])
                 + pixel_luma(pair[1][47:24]) + 2) >> 2;
        if (u_memory.read_byte(WIDE_BASE + 32'(LUMA_PITCH * y + x)) != 8'(value)) begin
          mismatches++;
          if (mismatches <= 8)
            $display("  wide frame luma (%0d, %0d): 0x%02h, expected 0x%02h", x, y,
                     u_memory.read_byte(WIDE_BASE + 32'(LUMA_PITCH * y + x)), value);
        end
      end
    if (mismatches > 0)
      fail($sformatf("wide frame: %0d luma samples differ", mismatches));
  endtask

  // TEST PREAMBLES
  // Each test brings the block to the point where the case frames are run, which happens in one
  // place for every test.
  task automatic prepare_reset_core();
    int half;
    start_run("reset", 1'b0);

    // reset in the middle of a frame
    program_frame(0);
    request_case_frame(0, 32);
    half = lines_of(0) / 2;
    wait (video_line >= half);
    core_reset_with_accesses(400.0, 1'b1);
    wait_video(frame_request[0]);
    end_run();
    $display("core reset in the middle of a frame: accesses refused, rest of the frame ignored");

    // reset in the middle of a tile phase
    write_templates(1'b0);
    reg_write(REG_IRQ_ENABLE, EVENTS);
    program_frame(0);
    request_case_frame(0, 32);
    wait_video(frame_request[0]);
    open_tile_planes(luma_base_of(0), record(0, 9), record(0, 10), depth_base_of(0), pairs_of(0),
                     lines_of(0) / 2, 1'b0);
    wait_tile_busy("frame 0 before the reset");
    repeat (3000) @(posedge clk);
    core_reset_with_accesses(300.0, 1'b0);

    // vid_sof and an access in the first cycle after the reset
    fork
      u_video.send_frame(pair_offset[0], pairs_of(0), lines_of(0), -1, 0);
      first_access_after_core_reset();
    join
    u_host.idle(20);
    end_run();
    check_register_defaults();
    $display("core reset in the middle of a tile phase: first vid_sof ignored, first access answered");
    write_templates(1'b0);
    reg_write(REG_IRQ_ENABLE, EVENTS);
  endtask

  task automatic prepare_reset_min();
    load_case("reset");
    check_register_defaults();
    check_register_access();
    minimum_reset_sweep(1'b1, 1'b0);
    minimum_reset_sweep(1'b0, 1'b1);
    minimum_reset_sweep(1'b1, 1'b1);
    check_register_defaults();
    write_templates(1'b0);
    reg_write(REG_IRQ_ENABLE, EVENTS);
  endtask

  task automatic send_ignored_frame(input string what);
    int index;
    index = request_video(pair_offset[0], pairs_of(0), lines_of(0), -1, 32);
    wait_video(index);
    u_host.idle(20);
    end_run();
    $display("%s: ignored as expected", what);
  endtask

  task automatic prepare_run_enable();
    int index;
    int half;
    start_run("reset", 1'b1);

    // RUN still 0 from reset, bases unprogrammed
    send_ignored_frame("frame with RUN 0 after reset");

    // programmed but not running
    for (int word = 0; word < 13; word++)
      reg_write(FRAME_REGISTER[word], record(0, word));
    send_ignored_frame("programmed frame with RUN 0");

    // RUN set in the middle of a frame takes effect at the next vid_sof
    index = request_video(pair_offset[0], pairs_of(0), lines_of(0), -1, 32);
    half = lines_of(0) / 2;
    wait (video_line >= half);
    reg_write(REG_CTRL, record(0, 13));
    wait_video(index);
    u_host.idle(20);
    end_run();
    $display("frame with RUN set in its middle: ignored as expected");
  endtask

  task automatic conclude_run_enable();
    while (u_memory.writes_pending() > 0 || u_memory.reads_pending() > 0)
      @(posedge clk);
    u_memory.allow_traffic(1'b0);
    send_ignored_frame("frame after RUN was cleared");
  endtask

  task automatic prepare_luma_stall();
    int index;
    logic [31:0] status;
    start_run("reset", 1'b0);
    make_wide_frame();

    // full-width frame under write stalls that keep within the luma writer's margin
    u_memory.configure_writes(6, WIDE_STALL_MAX, 48, 1'b1, 32);
    program_wide_frame();
    index = request_video(total_pairs, WIDE_PAIRS, WIDE_LINES, -1, 32);
    wait_video(index);
    open_tile_planes(WIDE_BASE, WIDE_BASE + 32'h4000, WIDE_BASE + 32'h6000, WIDE_BASE + 32'h8000, WIDE_PAIRS,
                     WIDE_LINES / 2, 1'b0);
    wait_tile_busy("wide frame");
    compare_wide_luma();
    $display("wide frame: luma matches under write stalls");
    core_reset_with_accesses(200.0, 1'b1);

    // a 200-cycle stall in a line drops the frame
    reg_write(REG_IRQ_ENABLE, EVENTS);
    u_memory.configure_writes(0, 1, 0, 1'b1, 32);
    program_wide_frame();
    expect_count[DROP_LUMA]++;
    drops_pending++;
    index = request_video(total_pairs, WIDE_PAIRS, WIDE_LINES, -1, 32);
    request_stall_line[index] = 3;
    request_stall_pair[index] = 100;
    request_stall_cycles[index] = 200;
    wait_video(index);
    take_drop(DROP_LUMA, "wide frame with a 200-cycle write stall");
    repeat (2000) @(posedge clk);
    service_status(status);
    if (status[TILE_BUSY] || status[FRAME_ACTIVE])
      fail($sformatf("STATUS 0x%08h shows work after a luma drop", status));

    // the case frames under write stalls of up to 64 cycles
    u_memory.configure_writes(8, 64, 32, 1'b1, 32);
    write_templates(1'b0);
  endtask

  task automatic prepare_case(input string name);
    start_run(name, 1'b0);
    inject_frame = -1;
    if (test_name == "drops") begin
      for (int frame = 0; frame + 1 < frame_count; frame++)
        if (kept_of(frame) && kept_of(frame + 1) && pairs_of(frame + 1) * lines_of(frame + 1) >= 512)
          inject_frame = frame;
      if (inject_frame < 0)
        $display("note: case %s has no kept pair of frames, so no overrun is added", name);
    end
  endtask

  // FULL-HEIGHT CASE
  // Runs after the scene case from a core reset, because the case starts from the state after reset.
  task automatic run_tall_case();
    core_reset_with_accesses(200.0, 1'b1);
    start_run("tall", 1'b0);
    run_frames();
    end_run();
  endtask

  // LIMITS CASE
  // Runs after the settings case from a core reset, because the case starts from the state after reset.
  // Only this run and the register access test touch DEPTH_LIMITS, so that the other runs keep their
  // release 1.3 timing cycle for cycle.
  task automatic run_limits_case();
    reg_write(LIMITS_OFFSET, 32'h0123_0321);
    core_reset_with_accesses(200.0, 1'b1);
    start_run("limits", 1'b0);
    if (!case_limits)
      fail("case limits: limits.hex is missing");
    if (REG_DEPTH_LIMITS != LIMITS_OFFSET || ID_VALUE != LIMITS_ID)
      fail($sformatf("dg_pkg places DEPTH_LIMITS at 0x%03h with ID 0x%08h, expected 0x%03h and 0x%08h",
                     REG_DEPTH_LIMITS, ID_VALUE, LIMITS_OFFSET, LIMITS_ID));
    reg_expect(LIMITS_OFFSET, LIMITS_RESET, 32'hFFFF_FFFF, "DEPTH_LIMITS at reset");
    reg_expect(REG_ID, LIMITS_ID, 32'hFFFF_FFFF, "ID");
    reg_write(LIMITS_OFFSET, 32'hFFFF_FFFF);
    reg_expect(LIMITS_OFFSET, ~LIMITS_UNUSED, 32'hFFFF_FFFF, "DEPTH_LIMITS after writing ones");
    reg_write(LIMITS_OFFSET, 32'd0);
    reg_expect(LIMITS_OFFSET, 32'd0, 32'hFFFF_FFFF, "DEPTH_LIMITS after writing zeros");
    run_frames();
    end_run();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.7;
    if (!$value$plusargs("watchdog=%d", watchdog_limit))
      watchdog_limit = (test_name == "scene") ? 1_200_000 : 400_000;
    core_min_ns = (8.0 * period_ns > 80.0) ? 8.0 * period_ns : 80.0;

    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    video_hold = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    first_request = -1;
    last_done_cycle = 0;
    inject_frame = -1;
    core_ready_ns = 0.0;
    forget_state();

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(1.3 + 1.7 * (seed % 7));
        forever #10.0 hclk = ~hclk;
      end
    join_none
    // Both resets fall after time zero, so that the asynchronous resets act before the first clock edge.
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #0.5;

    // stimulus settings
    u_memory.configure_reads(seed, 20, 64, 3, 8, 5);
    u_memory.configure_writes(3, 8, 0, 1'b0, 32);
    u_video.configure(seed, 6, 0, 1);
    case (test_name)
      "workload": begin
        u_memory.configure_reads(seed, 20, 64, 0, 1, 0);
        u_memory.configure_writes(0, 1, 0, 1'b0, 16);
        u_video.configure(seed, 8, 0, 1);
      end
      "backpressure": begin
        u_memory.configure_reads(seed, 20, 64, 8, 64, 10);
        u_memory.configure_writes(8, 64, 0, 1'b0, 64);
        u_video.configure(seed, 4, 20, 4);
        long_stalls = 1'b1;
      end
      "blend":
        u_video.configure(seed, 0, 0, 1);
      "histogram":
        u_video.configure(seed, 2, 35, 3);
      default: ;
    endcase

    if (test_name == "reset_min")
      power_on_reset(core_min_ns, 4);
    else
      power_on_reset(97.3, 6);
    case (test_name)
      "workload", "backpressure":
        prepare_case("workload");
      "blend", "histogram", "scene", "settings", "drops":
        prepare_case(test_name);
      "limits":
        prepare_case("settings");
      "reset_core":
        prepare_reset_core();
      "reset_fabric":
        prepare_case("reset");
      "reset_min":
        prepare_reset_min();
      "luma_stall":
        prepare_luma_stall();
      "run_enable":
        prepare_run_enable();
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    run_frames();

    if (test_name == "backpressure") begin
      wait_event(BUS_ERROR, DROP_LIMIT, "SLVERR write response");
      if (long_stall_count == 0)
        fail("no long write stall was applied");
      $display("%0d long write stalls applied", long_stall_count);
    end
    if (test_name == "run_enable")
      conclude_run_enable();
    end_run();
    $display("FIGURE cycles %0d", last_done_cycle - request_sof_cycle[first_request]);
    if (test_name == "workload") begin
      logic [31:0] tile_cycles;
      reg_read(REG_TILE_CYCLES, tile_cycles);
      $display("FIGURE tile_cycles %0d", tile_cycles[15:0]);
      if (LANES == 4 && int'(tile_cycles[15:0]) > RESIDENCY_MAX)
        fail($sformatf("TILE_CYCLES reads %0d, longer than the %0d cycles allowed per tile", tile_cycles[15:0],
                       RESIDENCY_MAX));
    end
    if (test_name == "scene")
      run_tall_case();
    if (test_name == "limits")
      run_limits_case();
    $display("BENCH PASS");
    $finish;
  end

endmodule
