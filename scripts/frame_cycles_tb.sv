`timescale 1ns/1ps
module frame_cycles_tb #(
  parameter int LATENCY_MIN = 20,           // memory read latency in core cycles
  parameter int LATENCY_MAX = 64
);
  import dg_pkg::*;

  localparam real CLK_PERIOD = 8.7;
  localparam real HCLK_PERIOD = 20.0;
  localparam int LINE_CYCLES = 1704;        // 1,125 line periods of 1080p60 at 115 MHz
  localparam int FRAME_LINE_PERIODS = 1125;
  localparam int ACTIVE_LINES = 1080;
  localparam int ACTIVE_PAIRS = 960;
  localparam int FRAME_PIXELS = ACTIVE_LINES * ACTIVE_PAIRS;
  localparam int MEMORY_WORDS = 1 << 19;    // 8 MB of 16-byte words
  localparam int AHB_WAIT_LIMIT = 4000;

  // SETTINGS
  string folder;
  int frames;
  longint cycle_limit;
  int unsigned seed;
  int dump_first;                           // memory words dumped at the end
  int dump_last;

  initial begin
    if (!$value$plusargs("dir=%s", folder))
      folder = ".";
    if (!$value$plusargs("frames=%d", frames))
      frames = 2;
    if (!$value$plusargs("limit=%d", cycle_limit))
      cycle_limit = 64'(frames + 2) * LINE_CYCLES * FRAME_LINE_PERIODS;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("dump_first=%h", dump_first))
      dump_first = 0;
    if (!$value$plusargs("dump_last=%h", dump_last))
      dump_last = 0;
    void'($urandom(seed));
  end

  // PORTS
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  hclk = 1'b0;
  logic                  hresetn = 1'b0;
  logic [47:0]           vid_data = '0;
  logic                  vid_valid = 1'b0;
  logic                  vid_sof = 1'b0;
  logic                  vid_eol = 1'b0;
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
  logic [AXI_ID_W-1:0]   axi_bid = '0;
  logic [1:0]            axi_bresp = '0;
  logic                  axi_bvalid = 1'b0;
  logic                  axi_bready;
  logic [AXI_ID_W-1:0]   axi_arid;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [AXI_ID_W-1:0]   axi_rid = '0;
  logic [AXI_DATA_W-1:0] axi_rdata = '0;
  logic [1:0]            axi_rresp = '0;
  logic                  axi_rlast = 1'b0;
  logic                  axi_rvalid = 1'b0;
  logic                  axi_rready;
  logic [PASS_W-1:0]     pass_in = '0;
  logic [PASS_W-1:0]     pass_out;
  logic                  ahb_hsel = 1'b0;
  logic [11:0]           ahb_haddr = '0;
  logic [1:0]            ahb_htrans = 2'b00;
  logic                  ahb_hwrite = 1'b0;
  logic [2:0]            ahb_hsize = 3'b010;
  logic [2:0]            ahb_hburst = 3'b000;
  logic [3:0]            ahb_hprot = 4'b0011;
  logic [31:0]           ahb_hwdata = '0;
  logic                  ahb_hready;
  logic                  ahb_hreadyout;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hresp;
  logic                  irq;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  assign ahb_hready = ahb_hreadyout;

  dg_top dut (.*);

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // VIDEO SOURCE
  // Each frame is 1,125 line periods of 1,704 cycles, 1.917 M cycles in all. The first 1,080
  // periods carry 960 pairs at their start, the rest are vertical blanking.
  logic [47:0] pixels [FRAME_PIXELS];
  bit video_on = 1'b0;
  int video_frame = 0;
  int video_line = 0;
  int video_column = 0;

  always @(posedge clk) begin
    logic active;

    if (video_on && video_frame < frames) begin
      if (video_line == 0 && video_column == 0) begin
        $readmemh($sformatf("%s/frame_%0d.hex", folder, video_frame), pixels);
        $display("VIDEO_START frame %0d cycle %0d", video_frame, cycle);
      end
      if (video_column == 0 && video_line % 120 == 0 && video_line < ACTIVE_LINES)
      begin
        $display("PROGRESS frame %0d line %0d cycle %0d", video_frame, video_line, cycle);
        $fflush();
      end

      active = video_line < ACTIVE_LINES && video_column < ACTIVE_PAIRS;
      vid_valid <= active;
      vid_sof <= active && video_line == 0 && video_column == 0;
      vid_eol <= active && video_column == ACTIVE_PAIRS - 1;
      vid_data <= active ? pixels[video_line * ACTIVE_PAIRS + video_column] : '0;

      if (video_column == LINE_CYCLES - 1) begin
        video_column <= 0;
        if (video_line == FRAME_LINE_PERIODS - 1) begin
          video_line <= 0;
          video_frame <= video_frame + 1;
        end else begin
          video_line <= video_line + 1;
        end
      end else begin
        video_column <= video_column + 1;
      end
    end else begin
      vid_valid <= 1'b0;
      vid_sof <= 1'b0;
      vid_eol <= 1'b0;
      vid_data <= '0;
    end
  end

  // AXI MEMORY
  // Bursts wait 20 to 64 cycles. Reads keep their order within an ID, and a later burst of the
  // other ID may overtake.
  logic [AXI_DATA_W-1:0] memory [MEMORY_WORDS];

  typedef struct {
    logic [AXI_ID_W-1:0] id;
    int                  word;
    int                  beats;
    longint              due;
  } burst_t;

  burst_t read_queue [2][$];
  burst_t write_queue[$];
  burst_t response_queue[$];
  bit     reading = 1'b0;
  int     read_port = 0;
  int     read_beat = 0;
  int     write_beat = 0;
  int     memory_errors = 0;

  function automatic longint latency();
    return cycle + longint'($urandom_range(LATENCY_MAX, LATENCY_MIN));
  endfunction

  function automatic int word_index(logic [AXI_ADDR_W-1:0] address, string channel);
    if (address[AXI_ADDR_W-1:4] >= MEMORY_WORDS || address[3:0] != 0) begin
      memory_errors++;
      $display("MEMORY_ERROR %s address 0x%08h at cycle %0d", channel, address, cycle);
      return 0;
    end
    return int'(address[AXI_ADDR_W-1:4]);
  endfunction

  always @(posedge clk) begin
    burst_t burst;
    int port;
    int word;

    // address channels
    if (axi_arvalid && axi_arready) begin
      port = int'(axi_arid[0]);
      burst.id = axi_arid;
      burst.word = word_index(axi_araddr, "read");
      burst.beats = int'(axi_arlen) + 1;
      burst.due = latency();
      if (read_queue[port].size() > 0 && read_queue[port][$].due > burst.due)
        burst.due = read_queue[port][$].due;
      read_queue[port].push_back(burst);
    end
    if (axi_awvalid && axi_awready) begin
      burst.id = axi_awid;
      burst.word = word_index(axi_awaddr, "write");
      burst.beats = int'(axi_awlen) + 1;
      burst.due = 0;
      write_queue.push_back(burst);
    end

    // write data
    if (axi_wvalid && axi_wready) begin
      word = write_queue[0].word + write_beat;
      for (int lane = 0; lane < AXI_STRB_W; lane++)
        if (axi_wstrb[lane])
          memory[word][8*lane +: 8] = axi_wdata[8*lane +: 8];
      write_beat++;
      if (axi_wlast != (write_beat == write_queue[0].beats)) begin
        memory_errors++;
        $display("MEMORY_ERROR wlast at beat %0d of %0d, cycle %0d", write_beat, write_queue[0].beats,
                 cycle);
      end
      if (axi_wlast) begin
        burst = write_queue.pop_front();
        burst.due = latency();
        if (response_queue.size() > 0 && response_queue[$].due > burst.due)
          burst.due = response_queue[$].due;
        response_queue.push_back(burst);
        write_beat = 0;
      end
    end

    // responses
    if (axi_bvalid && axi_bready)
      void'(response_queue.pop_front());
    if (axi_rvalid && axi_rready) begin
      read_beat++;
      if (axi_rlast) begin
        void'(read_queue[read_port].pop_front());
        reading = 1'b0;
        read_beat = 0;
      end
    end

    // next read burst: the earlier due of the two ID heads
    if (!reading) begin
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (read_queue[candidate].size() > 0 && read_queue[candidate][0].due <= cycle
            && (!reading || read_queue[candidate][0].due < read_queue[read_port][0].due)) begin
          reading = 1'b1;
          read_port = candidate;
        end
      end
    end

    axi_arready <= read_queue[0].size() + read_queue[1].size() < 32;
    axi_awready <= write_queue.size() < 16;
    axi_wready <= write_queue.size() > 0 || (axi_awvalid && axi_awready);
    axi_bvalid <= response_queue.size() > 0 && response_queue[0].due <= cycle;
    axi_bid <= response_queue.size() > 0 ? response_queue[0].id : '0;
    axi_bresp <= 2'b00;
    axi_rvalid <= reading;
    if (reading) begin
      axi_rid <= read_queue[read_port][0].id;
      axi_rdata <= memory[read_queue[read_port][0].word + read_beat];
      axi_rlast <= read_beat == read_queue[read_port][0].beats - 1;
    end
    axi_rresp <= 2'b00;
  end

  // AHB HOST
  int ahb_errors = 0;

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits = 0;

    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do begin
      @(posedge hclk);
      waits++;
    end while (!ahb_hready && waits < AHB_WAIT_LIMIT);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do begin
      @(posedge hclk);
      waits++;
    end while (!ahb_hreadyout && waits < AHB_WAIT_LIMIT);
    read_data = ahb_hrdata;
    if (waits >= AHB_WAIT_LIMIT || ahb_hresp) begin
      ahb_errors++;
      $display("AHB_ERROR %s 0x%03h at cycle %0d", write ? "write" : "read", address, cycle);
    end
  endtask

  // SEQUENCE
  initial begin
    int setup_file;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] value;
    bit busy = 1'b0;
    int results = 0;
    int frame_done = 0;

    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (400) @(posedge clk);

    // registers and templates, as address and data pairs
    setup_file = $fopen({folder, "/setup.hex"}, "r");
    if (setup_file == 0)
      $fatal(1, "no setup.hex in %s", folder);
    while ($fscanf(setup_file, "%h %h", address, data) == 2)
      ahb_transfer(1'b1, address, data, value);
    $fclose(setup_file);
    $display("SETUP_DONE cycle %0d", cycle);
    video_on = 1'b1;

    // STATUS is polled for the start of each tile phase and for frame events
    while (results < frames && cycle < cycle_limit) begin
      ahb_transfer(1'b0, REG_STATUS, '0, status);
      if (status[9] && !busy) begin
        $display("TILE_START cycle %0d", cycle);
        $fflush();
      end
      busy = status[9];
      if (status[4:0] != 0) begin
        ahb_transfer(1'b1, REG_STATUS, {27'd0, status[4:0]}, value);
        if (status[1] || status[2] || status[3]) begin
          results++;
          $display("DROP cycle %0d STATUS 0x%08h", cycle, status);
        end
        if (status[4])
          $display("BUS_ERROR cycle %0d", cycle);
        if (status[0]) begin
          results++;
          ahb_transfer(1'b0, REG_TILE_CYCLES, '0, value);
          $write("FRAME_DONE cycle %0d STATUS 0x%08h TILE_CYCLES %0d", cycle, status, value[15:0]);
          ahb_transfer(1'b0, REG_FRAMES, '0, value);
          $write(" FRAMES 0x%08h", value);
          ahb_transfer(1'b0, REG_DEPTH_INDEX, '0, value);
          $write(" DEPTH_INDEX 0x%08h", value);
          ahb_transfer(1'b0, REG_WEIGHTS, '0, value);
          $display(" WEIGHTS 0x%08h", value);
        end
      end
    end
    if (results < frames)
      $display("TIME_OUT cycle %0d with %0d of %0d frames ended", cycle, results, frames);

    if (dump_last > dump_first)
      $writememh({folder, "/memory.hex"}, memory, dump_first, dump_last);
    $display("END cycle %0d ahb_errors %0d memory_errors %0d", cycle, ahb_errors, memory_errors);
    $finish;
  end

endmodule
