`timescale 1ns / 1ps

package dg_luma_order_pkg;

  localparam int PAIRS = 64;
  localparam int MAX_LINES = 76;

  // PLANES
  localparam logic [31:0] LUMA_BASE [2] = '{32'h0000_0000, 32'h0002_0000};
  localparam logic [31:0] WORK_BASE [2] = '{32'h0004_0000, 32'h0006_0000};
  localparam logic [31:0] DEPTH_BASE [2] = '{32'h0008_0000, 32'h000A_0000};
  localparam logic [31:0] CUES = 32'h0000_1830;      // GAIN_CONTRAST 24, GAIN_LUMA 48

  // Template fields in u10.6, below 65,504
  function automatic logic [15:0] template_field(input int point, input int field);
    int unsigned value;
    value = (point + 1) * 32'h9E37_79B1 + field * 32'h85EB_CA6B;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    return 16'(value % 65504);
  endfunction

endpackage

module dg_luma_order_memory
  import dg_pkg::*;
#(
  parameter string NAME = "memory"
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [AXI_ID_W-1:0]   awid,
  input  logic [AXI_ADDR_W-1:0] awaddr,
  input  logic [7:0]            awlen,
  input  logic [2:0]            awsize,
  input  logic [1:0]            awburst,
  input  logic                  awvalid,
  output logic                  awready,
  input  logic [AXI_DATA_W-1:0] wdata,
  input  logic [AXI_STRB_W-1:0] wstrb,
  input  logic                  wlast,
  input  logic                  wvalid,
  output logic                  wready,
  output logic [AXI_ID_W-1:0]   bid,
  output logic [1:0]            bresp,
  output logic                  bvalid,
  input  logic                  bready,
  input  logic [AXI_ID_W-1:0]   arid,
  input  logic [AXI_ADDR_W-1:0] araddr,
  input  logic [7:0]            arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,
  input  logic                  arvalid,
  output logic                  arready,
  output logic [AXI_ID_W-1:0]   rid,
  output logic [AXI_DATA_W-1:0] rdata,
  output logic [1:0]            rresp,
  output logic                  rlast,
  output logic                  rvalid,
  input  logic                  rready
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam int REPORTS = 4;               // messages of each kind

  typedef struct {
    logic [AXI_ID_W-1:0] id;
    logic [31:0]         address;
    int                  beats;
  } request_t;

  typedef struct {
    logic [AXI_ID_W-1:0]   id;
    logic [31:0]           address;
    logic [3:0][127:0]     data;
    longint                due;
  } write_t;

  // SETTINGS AND RESULTS
  int     luma_delay = 0;                   // cycles from a luma burst's last beat to its response, 0 for 1 to 12
  int     errors = 0;
  int     hazards = 0;                      // reads of a beat whose write is unanswered
  int     early_reads = 0;                  // ID 0 reads while a luma write is unanswered
  longint cycle = 0;
  longint mark_cycle = 0;
  longint first_loader_read = -1;
  longint last_luma_response = -1;

  // STORE
  // A write reaches the store, and the reads, only with its response.
  logic [127:0] store [int unsigned];
  int           unanswered [int unsigned];
  int           luma_unanswered = 0;

  function automatic logic [127:0] fill(input int unsigned key);
    int unsigned value;
    value = key * 32'h9E37_79B1;
    return {value ^ 32'h1234_5678, value * 32'd7, ~value, value ^ (value >> 13)};
  endfunction

  function automatic logic [127:0] beat_at(input int unsigned key);
    return store.exists(key) ? store[key] : fill(key);
  endfunction

  function automatic bit written(input logic [31:0] address);
    return store.exists(address[31:4]);
  endfunction

  function automatic logic [15:0] sample(input logic [31:0] address);
    logic [127:0] beat;
    beat = beat_at(address[31:4]);
    return beat[8 * address[3:0] +: 16];
  endfunction

  function automatic void erase(input logic [31:0] base, input int rows, input int pitch);
    for (int row = 0; row < rows; row++) begin
      for (int offset = 0; offset < pitch; offset += 16) begin
        store.delete((base + 32'(row * pitch + offset)) >> 4);
      end
    end
  endfunction

  function automatic void clear();
    store.delete();
  endfunction

  function automatic void mark();
    mark_cycle = cycle;
    first_loader_read = -1;
  endfunction

  function automatic void commit(input write_t write);
    for (int beat = 0; beat < 4; beat++) begin
      int unsigned key;
      key = write.address[31:4] + 28'(beat);
      store[key] = write.data[beat];
      unanswered[key]--;
      if (unanswered[key] == 0) unanswered.delete(key);
    end
    if (write.id == ID_LUMA) begin
      luma_unanswered--;
      last_luma_response = cycle;
    end
  endfunction

  // CHANNEL STATE
  request_t     write_request[$];
  logic [127:0] write_beat[$];
  logic         write_last[$];
  write_t       response_queue [2][$];
  write_t       answering;
  logic [127:0] read_beat [2][$];
  logic         read_last [2][$];
  longint       read_due [2][$];

  // FABRIC
  // Every address and data beat is taken at once. Read data follows its address by 20 to 64
  // cycles, in order within an ID, and is read from the store when the address is taken.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      bid <= '0;
      bresp <= OKAY;
      rvalid <= 1'b0;
      rid <= '0;
      rdata <= '0;
      rresp <= OKAY;
      rlast <= 1'b0;
      write_request.delete();
      write_beat.delete();
      write_last.delete();
      unanswered.delete();
      luma_unanswered = 0;
      for (int queue = 0; queue < 2; queue++) begin
        response_queue[queue].delete();
        read_beat[queue].delete();
        read_last[queue].delete();
        read_due[queue].delete();
      end
    end else begin
      cycle++;
      awready <= 1'b1;
      wready <= 1'b1;
      arready <= 1'b1;

      // WRITE ADDRESS AND DATA
      if (awvalid && awready) begin
        request_t request;
        if (awlen != 8'd3 || awsize != 3'd4 || awburst != 2'b01 || awaddr[5:0] != 0 || awid > 1) begin
          $display("ERROR %s: write burst at 0x%08h with ID %0d, length %0d, size %0d, type %0d", NAME, awaddr,
                   awid, awlen, awsize, awburst);
          errors++;
        end
        request.id = awid;
        request.address = awaddr;
        request.beats = int'(awlen) + 1;
        write_request.push_back(request);
        for (int beat = 0; beat < request.beats; beat++) begin
          int unsigned key;
          key = awaddr[31:4] + 28'(beat);
          unanswered[key] = unanswered.exists(key) ? unanswered[key] + 1 : 1;
        end
        if (awid == ID_LUMA) luma_unanswered++;
      end
      if (wvalid && wready) begin
        if (wstrb != '1) begin
          $display("ERROR %s: write strobes 0x%04h", NAME, wstrb);
          errors++;
        end
        write_beat.push_back(wdata);
        write_last.push_back(wlast);
      end
      while (write_request.size() > 0 && write_beat.size() >= write_request[0].beats) begin
        write_t write;
        write.id = write_request[0].id;
        write.address = write_request[0].address;
        for (int beat = 0; beat < 4; beat++) begin
          write.data[beat] = write_beat.pop_front();
          if (write_last.pop_front() != (beat == 3)) begin
            $display("ERROR %s: WLAST on beat %0d of the burst at 0x%08h", NAME, beat, write.address);
            errors++;
          end
        end
        write.due = cycle + longint'(write.id == ID_LUMA && luma_delay > 0 ? luma_delay : $urandom_range(1, 12));
        response_queue[write.id[0]].push_back(write);
        void'(write_request.pop_front());
      end

      // WRITE RESPONSE
      if (bvalid && bready) begin
        commit(answering);
        bvalid <= 1'b0;
      end
      if (!bvalid || bready) begin
        int pick;
        pick = -1;
        for (int queue = 0; queue < 2; queue++) begin
          if (response_queue[queue].size() > 0 && response_queue[queue][0].due <= cycle
              && (pick < 0 || response_queue[queue][0].due < response_queue[pick][0].due)) begin
            pick = queue;
          end
        end
        if (pick >= 0) begin
          answering = response_queue[pick].pop_front();
          bvalid <= 1'b1;
          bid <= answering.id;
          bresp <= OKAY;
        end
      end

      // READ ADDRESS
      if (arvalid && arready) begin
        int     queue;
        longint due;
        queue = int'(arid[0]);
        if (arsize != 3'd4 || arburst != 2'b01 || araddr[3:0] != 0 || arid > 1
            || int'(araddr[11:0]) + 16 * (int'(arlen) + 1) > 4096) begin
          $display("ERROR %s: read burst at 0x%08h with ID %0d, length %0d, size %0d, type %0d", NAME, araddr,
                   arid, arlen, arsize, arburst);
          errors++;
        end
        if (arid == ID_LOADER) begin
          if (first_loader_read < 0) first_loader_read = cycle;
          if (luma_unanswered > 0) begin
            if (early_reads < REPORTS) begin
              $display("ERROR %s: ID 0 read of 0x%08h in cycle %0d with %0d luma writes unanswered", NAME, araddr,
                       cycle, luma_unanswered);
            end
            early_reads++;
          end
        end
        due = cycle + longint'($urandom_range(20, 64));
        if (read_due[queue].size() > 0 && read_due[queue][$] > due) due = read_due[queue][$];
        for (int beat = 0; beat <= int'(arlen); beat++) begin
          int unsigned key;
          key = araddr[31:4] + 28'(beat);
          if (unanswered.exists(key)) begin
            if (hazards < REPORTS) begin
              $display("ERROR %s: read of 0x%08h in cycle %0d before the response of its write", NAME,
                       key << 4, cycle);
            end
            hazards++;
          end
          read_beat[queue].push_back(beat_at(key));
          read_last[queue].push_back(beat == int'(arlen));
          read_due[queue].push_back(due);
        end
      end

      // READ DATA
      if (rvalid && rready) begin
        rvalid <= 1'b0;
      end
      if (!rvalid || rready) begin
        int pick;
        int first;
        pick = -1;
        first = $urandom_range(0, 1);
        for (int step = 0; step < 2; step++) begin
          int queue;
          queue = first ^ step;
          if (pick < 0 && read_beat[queue].size() > 0 && read_due[queue][0] <= cycle) pick = queue;
        end
        if (pick >= 0) begin
          rvalid <= 1'b1;
          rid <= AXI_ID_W'(pick);
          rdata <= read_beat[pick].pop_front();
          rlast <= read_last[pick].pop_front();
          rresp <= OKAY;
          void'(read_due[pick].pop_front());
        end
      end
    end
  end

endmodule

module dg_luma_order_system
  import dg_pkg::*;
  import dg_luma_order_pkg::*;
#(
  parameter string NAME = "system"
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [47:0] vid_data,
  input  logic        vid_valid,
  input  logic        vid_sof,
  input  logic        vid_eol
);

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

  assign ahb_hready = ahb_hreadyout;

  dg_top u_top (.*);

  dg_luma_order_memory #(.NAME(NAME)) u_memory (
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

  // HOST
  // Single transfers, driven 1 ns after the hclk edge so that they never race the design's flip-flops.
  int errors = 0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waits;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge hclk); while (!ahb_hreadyout);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!ahb_hreadyout && waits < 2000);
    if (!ahb_hreadyout || ahb_hresp) begin
      $display("ERROR %s: AHB %s of 0x%03h %s", NAME, write ? "write" : "read", address,
               ahb_hresp ? "got ERROR" : "not answered");
      errors++;
    end
    read_data = ahb_hrdata;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  // Bases, cues, interrupts and all template points, then RUN with TEMPLATE_LOCK in one write
  task automatic setup(input bit lock, input int lines);
    reg_write(REG_LUMA_BASE0, LUMA_BASE[0]);
    reg_write(REG_LUMA_BASE1, LUMA_BASE[1]);
    reg_write(REG_WORK_BASE0, WORK_BASE[0]);
    reg_write(REG_WORK_BASE1, WORK_BASE[1]);
    reg_write(REG_DEPTH_BASE0, DEPTH_BASE[0]);
    reg_write(REG_DEPTH_BASE1, DEPTH_BASE[1]);
    reg_write(REG_CUES, CUES);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    reg_write(REG_GEOMETRY, {5'd0, 11'(lines), 5'd0, 11'(PAIRS)});
    for (int point = 0; point < 256; point++) begin
      reg_write(REG_TEMPLATE + 12'(8 * point), {template_field(point, 1), template_field(point, 0)});
      reg_write(REG_TEMPLATE + 12'(8 * point + 4), {16'd0, template_field(point, 2)});
    end
    reg_write(REG_CTRL, {30'd0, lock, 1'b1});
  endtask

  // Read the results of a finished frame and clear FRAME_DONE, which must be the only event
  task automatic close_frame(input int frame, input int maps, output logic [31:0] status,
                             output logic [31:0] weights, output logic [31:0] depth_index);
    logic [31:0] frames;
    int waits;
    reg_read(REG_STATUS, status);
    if (status[4:0] != 5'b00001 || status[10:9] != 2'b00) begin
      $display("ERROR %s frame %0d: STATUS 0x%08h, expected FRAME_DONE alone", NAME, frame, status);
      errors++;
    end
    reg_write(REG_STATUS, {27'd0, status[4:0]});
    reg_read(REG_FRAMES, frames);
    if (frames != 32'(maps)) begin
      $display("ERROR %s frame %0d: FRAMES 0x%08h, expected %0d done and none dropped", NAME, frame, frames, maps);
      errors++;
    end
    reg_read(REG_WEIGHTS, weights);
    reg_read(REG_DEPTH_INDEX, depth_index);
    waits = 0;
    while (irq && waits < 8) begin
      @(posedge hclk);
      waits++;
    end
    if (irq) begin
      $display("ERROR %s frame %0d: irq still high after FRAME_DONE was cleared", NAME, frame);
      errors++;
    end
  endtask

endmodule

module dg_luma_order_tb;
  import dg_pkg::*;
  import dg_luma_order_pkg::*;

  localparam int BLANKING = 8;
  localparam int FRAME_LIMIT = 200_000;     // clk cycles from the last pair to FRAME_DONE
  localparam int REPORTS = 4;

  // FRAMES
  // Lines and luma write-response delay of each frame. Under TEMPLATE_LOCK only the first frame
  // after the reset builds its prior, and the others start their tile phase a few hundred cycles
  // after their last pair. Without the lock every frame builds, which takes about 4,100 cycles.
  localparam int LOCK_FRAMES = 6;
  localparam int LOCK_LINES [LOCK_FRAMES] = '{8, 8, 76, 40, 16, 60};
  localparam int LOCK_DELAY [LOCK_FRAMES] = '{709, 709, 2000, 1300, 700, 1000};
  localparam int FREE_FRAMES = 4;
  localparam int FREE_LINES [FREE_FRAMES] = '{8, 76, 24, 8};
  localparam int FREE_DELAY [FREE_FRAMES] = '{4600, 6000, 5000, 4600};

  // CLOCKS AND RESETS
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  logic   rst_n = 1'b1;
  logic   hresetn = 1'b1;
  longint cycle = 0;

  always #4.35 clk = ~clk;

  initial begin
    #3.3;
    forever #10 hclk = ~hclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // VIDEO
  logic [47:0] vid_data = '0;
  logic        vid_valid = 1'b0;
  logic        vid_sof = 1'b0;
  logic        vid_eol = 1'b0;

  // SYSTEMS
  // The same frames go to a design whose fabric answers luma writes late and to one whose
  // fabric answers every write within 12 cycles.
  dg_luma_order_system #(.NAME("late")) late (.*);
  dg_luma_order_system #(.NAME("prompt")) prompt (.*);

  int errors = 0;

  // FRAME CONTENT
  // Gradients with noise, shifted for every frame, so that no two frames share a luma row
  logic [47:0] pixels [PAIRS * MAX_LINES];
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void make_frame(input int lines, input int index);
    random_state = 32'h2545_F491 * 32'(index + 1);
    for (int line = 0; line < lines; line++) begin
      for (int column = 0; column < 2 * PAIRS; column++) begin
        logic [7:0] red;
        logic [7:0] green;
        logic [7:0] blue;
        red = 8'(2 * column + 3 * line + 53 * index + (random_next() & 63));
        green = 8'(5 * line - column + 29 * index + (random_next() & 31));
        blue = 8'(7 * line - 3 * column + 97 * index + (random_next() & 127));
        pixels[line * PAIRS + column / 2][24 * (column % 2) +: 24] = {red, green, blue};
      end
    end
  endfunction

  function automatic int pixel_luma(input int line, input int column);
    logic [23:0] pixel;
    pixel = pixels[line * PAIRS + column / 2][24 * (column % 2) +: 24];
    return (77 * int'(pixel[23:16]) + 150 * int'(pixel[15:8]) + 29 * int'(pixel[7:0]) + 128) >> 8;
  endfunction

  function automatic logic [7:0] luma(input int x, input int y);
    return 8'((pixel_luma(2 * y, 2 * x) + pixel_luma(2 * y, 2 * x + 1) + pixel_luma(2 * y + 1, 2 * x)
               + pixel_luma(2 * y + 1, 2 * x + 1) + 2) >> 2);
  endfunction

  task automatic send_frame(input int lines);
    @(posedge clk);
    for (int line = 0; line < lines; line++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        #1;
        vid_valid = 1'b1;
        vid_data = pixels[line * PAIRS + pair];
        vid_sof = line == 0 && pair == 0;
        vid_eol = pair == PAIRS - 1;
        @(posedge clk);
      end
      #1;
      vid_valid = 1'b0;
      vid_sof = 1'b0;
      vid_eol = 1'b0;
      repeat (BLANKING) @(posedge clk);
    end
  endtask

  // PLANE CHECKS
  // Both frame buffers must hold every sample of the plane, and the same value.
  function automatic void compare_plane(input int frame, input string plane, input logic [31:0] base,
                                        input int pitch, input int rows, input bit work);
    int differ;
    int missing;
    differ = 0;
    missing = 0;
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < PAIRS; x++) begin
        logic [31:0] address;
        logic [15:0] slow;
        logic [15:0] fast;
        address = base + 32'(pitch * y + 2 * x);
        if (!late.u_memory.written(address) || !prompt.u_memory.written(address)) begin
          missing++;
          continue;
        end
        slow = late.u_memory.sample(address);
        fast = prompt.u_memory.sample(address);
        if (slow !== fast || (work && fast[15:10] != 0)) begin
          if (differ < REPORTS) begin
            $display("ERROR frame %0d: %s sample (%0d, %0d) is 0x%04h with late luma responses, 0x%04h with prompt ones",
                     frame, plane, x, y, slow, fast);
          end
          differ++;
        end
      end
    end
    if (differ != 0 || missing != 0) begin
      $display("ERROR frame %0d: %0d of %0d samples of %s differ and %0d are not written", frame, differ,
               rows * PAIRS, plane, missing);
      errors++;
    end
  endfunction

  function automatic void check_luma(input int frame, input logic [31:0] base, input int rows);
    int differ;
    differ = 0;
    for (int y = 0; y < rows; y++) begin
      for (int x = 0; x < PAIRS; x++) begin
        logic [31:0] address;
        logic [15:0] slow;
        logic [15:0] fast;
        logic [7:0]  expected;
        address = base + 32'(LUMA_PITCH * y + x);
        slow = late.u_memory.sample(address);
        fast = prompt.u_memory.sample(address);
        expected = luma(x, y);
        if (!late.u_memory.written(address) || !prompt.u_memory.written(address) || slow[7:0] !== expected
            || fast[7:0] !== expected) begin
          differ++;
        end
      end
    end
    if (differ != 0) begin
      $display("ERROR frame %0d: %0d luma samples differ from the video", frame, differ);
      errors++;
    end
  endfunction

  // RUN
  int serial = 0;                           // frames sent since time zero

  task automatic core_reset(input bit lock, input int lines);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    late.u_memory.clear();
    prompt.u_memory.clear();
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    repeat (4) @(posedge hclk);
    fork
      late.setup(lock, lines);
      prompt.setup(lock, lines);
    join
  endtask

  task automatic run_frame(input int frame, input int lines, input int delay, input bit exposed);
    logic [31:0] geometry;
    logic [31:0] status [2];
    logic [31:0] weights [2];
    logic [31:0] depth_index [2];
    longint      start;
    int          rows;
    int          plane;
    longint      slow_start;
    longint      fast_start;
    longint      slow_response;
    int          hazards;
    int          early_reads;

    rows = lines / 2;
    plane = frame % 2;
    geometry = {5'd0, 11'(lines), 5'd0, 11'(PAIRS)};
    late.u_memory.luma_delay = delay;
    fork
      late.reg_write(REG_GEOMETRY, geometry);
      prompt.reg_write(REG_GEOMETRY, geometry);
    join
    make_frame(lines, serial);
    serial++;
    hazards = late.u_memory.hazards;
    early_reads = late.u_memory.early_reads;
    send_frame(lines);
    late.u_memory.mark();
    prompt.u_memory.mark();

    start = cycle;
    while (!(late.irq && prompt.irq) && cycle - start < FRAME_LIMIT) @(posedge clk);
    if (!(late.irq && prompt.irq)) begin
      $display("ERROR frame %0d: no FRAME_DONE within %0d cycles (irq %b late, %b prompt)", frame, FRAME_LIMIT,
               late.irq, prompt.irq);
      errors++;
    end
    fork
      late.close_frame(frame, frame + 1, status[0], weights[0], depth_index[0]);
      prompt.close_frame(frame, frame + 1, status[1], weights[1], depth_index[1]);
    join

    slow_start = late.u_memory.first_loader_read - late.u_memory.mark_cycle;
    fast_start = prompt.u_memory.first_loader_read - prompt.u_memory.mark_cycle;
    slow_response = late.u_memory.last_luma_response - late.u_memory.mark_cycle;
    hazards = late.u_memory.hazards - hazards;
    early_reads = late.u_memory.early_reads - early_reads;
    $display("frame %0d: %0d x %0d, luma responses %0d cycles late, first loader read %0d cycles after the last pair (%0d with prompt responses), last luma response at %0d, %0d reads before their write's response, %0d loader reads with luma writes unanswered",
             frame, PAIRS, lines, delay, slow_start, fast_start, slow_response, hazards, early_reads);

    // The prompt design must start reading before the late responses would arrive, or the frame
    // shows nothing
    if (exposed && fast_start >= delay) begin
      $display("ERROR frame %0d: the tile phase starts %0d cycles after the last pair with prompt responses, not before the delayed ones",
               frame, fast_start);
      errors++;
    end
    if (late.u_memory.first_loader_read < 0 || slow_start <= slow_response) begin
      $display("ERROR frame %0d: first loader read at %0d, last luma response at %0d", frame, slow_start, slow_response);
      errors++;
    end

    if (weights[0] != weights[1] || status[0][8] != status[1][8] || depth_index[0] != depth_index[1]) begin
      $display("ERROR frame %0d: WEIGHTS 0x%08h and 0x%08h, SCENE_CHANGE %b and %b, DEPTH_INDEX %0d and %0d", frame,
               weights[0], weights[1], status[0][8], status[1][8], depth_index[0], depth_index[1]);
      errors++;
    end
    if (depth_index[1] != 32'(2 + plane) || (frame == 0 && !status[1][8])) begin
      $display("ERROR frame %0d: DEPTH_INDEX %0d, SCENE_CHANGE %b", frame, depth_index[1], status[1][8]);
      errors++;
    end

    check_luma(frame, LUMA_BASE[plane], rows);
    compare_plane(frame, "W0", WORK_BASE[0], DEPTH_PITCH, rows, 1'b1);
    compare_plane(frame, "W1", WORK_BASE[1], DEPTH_PITCH, rows, 1'b1);
    compare_plane(frame, "D", DEPTH_BASE[plane], DEPTH_PITCH, rows, 1'b0);

    // The next frame must write its own W0, W1 and D again, while the D just written stays as D[prev]
    late.u_memory.erase(WORK_BASE[0], MAX_LINES / 2, DEPTH_PITCH);
    late.u_memory.erase(WORK_BASE[1], MAX_LINES / 2, DEPTH_PITCH);
    late.u_memory.erase(DEPTH_BASE[1 - plane], MAX_LINES / 2, DEPTH_PITCH);
    prompt.u_memory.erase(WORK_BASE[0], MAX_LINES / 2, DEPTH_PITCH);
    prompt.u_memory.erase(WORK_BASE[1], MAX_LINES / 2, DEPTH_PITCH);
    prompt.u_memory.erase(DEPTH_BASE[1 - plane], MAX_LINES / 2, DEPTH_PITCH);
  endtask

  initial begin
    int hazards;
    int early_reads;

    // Both resets fall after time zero, so that the asynchronous resets act before the first edge
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (10) @(posedge clk);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;

    // TEMPLATE_LOCK: the first frame builds its prior, the later ones start on the analysis alone
    $display("CTRL RUN and TEMPLATE_LOCK");
    core_reset(1'b1, LOCK_LINES[0]);
    for (int frame = 0; frame < LOCK_FRAMES; frame++) begin
      run_frame(frame, LOCK_LINES[frame], LOCK_DELAY[frame], frame > 0);
    end

    // RUN alone: every frame builds its prior
    $display("CTRL RUN");
    core_reset(1'b0, FREE_LINES[0]);
    for (int frame = 0; frame < FREE_FRAMES; frame++) begin
      run_frame(frame, FREE_LINES[frame], FREE_DELAY[frame], 1'b1);
    end

    hazards = late.u_memory.hazards + prompt.u_memory.hazards;
    early_reads = late.u_memory.early_reads + prompt.u_memory.early_reads;
    errors += late.errors + prompt.errors + late.u_memory.errors + prompt.u_memory.errors + hazards + early_reads;
    $display("%0d frames, %0d reads before their write's response, %0d loader reads with luma writes unanswered, %0d errors",
             serial, hazards, early_reads, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #40ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
