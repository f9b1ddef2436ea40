`timescale 1ns/1ps
module dg_axi_memory
  import dg_pkg::*;
  import dg_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // WRITE ADDRESS
  input  logic [AXI_ID_W-1:0]   awid,
  input  logic [AXI_ADDR_W-1:0] awaddr,
  input  logic [7:0]            awlen,
  input  logic [2:0]            awsize,
  input  logic [1:0]            awburst,
  input  logic                  awvalid,
  output logic                  awready,

  // WRITE DATA
  input  logic [AXI_DATA_W-1:0] wdata,
  input  logic [AXI_STRB_W-1:0] wstrb,
  input  logic                  wlast,
  input  logic                  wvalid,
  output logic                  wready,

  // WRITE RESPONSE
  output logic [AXI_ID_W-1:0]   bid,
  output logic [1:0]            bresp,
  output logic                  bvalid,
  input  logic                  bready,

  // READ ADDRESS
  input  logic [AXI_ID_W-1:0]   arid,
  input  logic [AXI_ADDR_W-1:0] araddr,
  input  logic [7:0]            arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,
  input  logic                  arvalid,
  output logic                  arready,

  // READ DATA
  output logic [AXI_ID_W-1:0]   rid,
  output logic [AXI_DATA_W-1:0] rdata,
  output logic [1:0]            rresp,
  output logic                  rlast,
  output logic                  rvalid,
  input  logic                  rready
);

  localparam int WORDS = 1 << 19;             // 8 MB in 16-byte words
  localparam int BYTES = WORDS * 16;
  localparam int KINDS = 4;
  localparam int SLOTS = 4;
  localparam int DATA_LIMIT = 32;             // write beats held ahead of their address
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Region kinds, each a set of planes that one requester may touch.
  localparam int LUMA_WRITE = 0;
  localparam int TILE_WRITE = 1;
  localparam int LOADER_READ = 2;
  localparam int WRITER_READ = 3;

  typedef struct packed {
    logic [1:0]  id;
    logic [31:0] address;
    logic [7:0]  length;
    logic [7:0]  beat;
    longint      ready;
  } burst_t;

  typedef struct packed {
    logic [AXI_DATA_W-1:0] data;
    logic [AXI_STRB_W-1:0] strobe;
    logic                  last;
  } beat_t;

  logic [AXI_DATA_W-1:0] memory [WORDS];

  // SETTINGS
  int unsigned random_state;
  int  latency_min;
  int  latency_max;
  int  read_stall_percent;
  int  read_stall_max;
  int  write_stall_percent;
  int  write_stall_max;
  int  write_stall_spacing;                   // open cycles after each write stall
  bit  write_stall_joint;                     // AWREADY and WREADY stall together
  int  response_delay_max;
  int  read_gap_percent;
  int  error_responses;                       // write responses still to be given as SLVERR
  bit  traffic_allowed;

  // REGIONS
  logic [31:0] region_base [KINDS][SLOTS];
  int          region_pitch [KINDS][SLOTS];
  int          region_width [KINDS][SLOTS];
  int          region_rows [KINDS][SLOTS];

  // STATE
  longint cycle;
  burst_t read_queue [2][$];
  burst_t address_queue [$];
  beat_t  data_queue [$];
  burst_t response_queue [2][$];
  int     aw_stall;
  int     w_stall;
  int     ar_stall;
  int     write_open;
  int     forced_write_stall;
  int     reset_edges;

  logic                  aw_waiting;
  logic [46:0]           aw_saved;
  logic                  w_waiting;
  logic [144:0]          w_saved;
  logic                  ar_waiting;
  logic [46:0]           ar_saved;

  initial begin
    for (int index = 0; index < WORDS; index++)
      memory[index] = {4{16'hA5C3, 16'(index)}};
    random_state = random_seed(1, 5);
    latency_min = 20;
    latency_max = 64;
    read_stall_percent = 0;
    read_stall_max = 1;
    write_stall_percent = 0;
    write_stall_max = 1;
    write_stall_spacing = 0;
    write_stall_joint = 1'b0;
    response_delay_max = 16;
    read_gap_percent = 0;
    error_responses = 0;
    traffic_allowed = 1'b0;
    clear_all_regions();
    cycle = 0;
    forced_write_stall = 0;
    reset_edges = 0;
    clear_queues();
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = OKAY;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b0;
  end

  // CONFIGURATION
  task automatic configure_reads(input int seed, input int low, input int high, input int stall_percent,
                                 input int stall_max, input int gap_percent);
    random_state = random_seed(seed, 5);
    latency_min = low;
    latency_max = high;
    read_stall_percent = stall_percent;
    read_stall_max = stall_max;
    read_gap_percent = gap_percent;
  endtask

  task automatic configure_writes(input int stall_percent, input int stall_max, input int spacing,
                                  input bit joint, input int delay_max);
    write_stall_percent = stall_percent;
    write_stall_max = stall_max;
    write_stall_spacing = spacing;
    write_stall_joint = joint;
    response_delay_max = delay_max;
  endtask

  task automatic allow_traffic(input bit allowed);
    traffic_allowed = allowed;
  endtask

  task automatic stall_writes(input int cycles);
    forced_write_stall = cycles;
  endtask

  task automatic inject_error_responses(input int count);
    error_responses = count;
  endtask

  function automatic int draw(input int low, input int high);
    return random_range(random_state, low, high);
  endfunction

  function automatic bit write_stalled();
    return forced_write_stall > 0;
  endfunction

  function automatic int writes_pending();
    return address_queue.size() + data_queue.size() + response_queue[0].size() + response_queue[1].size()
           + int'(bvalid);
  endfunction

  function automatic int reads_pending();
    return read_queue[0].size() + read_queue[1].size();
  endfunction

  task automatic clear_all_regions();
    for (int kind = 0; kind < KINDS; kind++)
      clear_regions(kind);
  endtask

  task automatic clear_regions(input int kind);
    for (int slot = 0; slot < SLOTS; slot++) begin
      region_base[kind][slot] = '0;
      region_pitch[kind][slot] = 0;
      region_width[kind][slot] = 0;
      region_rows[kind][slot] = 0;
    end
  endtask

  // The previous frame's planes stay open in slots 2 and 3 while its last bursts drain.
  task automatic keep_previous(input int kind);
    for (int slot = 0; slot < 2; slot++) begin
      region_base[kind][slot + 2] = region_base[kind][slot];
      region_pitch[kind][slot + 2] = region_pitch[kind][slot];
      region_width[kind][slot + 2] = region_width[kind][slot];
      region_rows[kind][slot + 2] = region_rows[kind][slot];
      region_rows[kind][slot] = 0;
    end
  endtask

  function automatic bit overlaps(input int kind, input logic [31:0] base, input int bytes);
    longint top;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (region_rows[kind][slot] == 0)
        continue;
      top = longint'(region_base[kind][slot]) + longint'(region_rows[kind][slot]) * region_pitch[kind][slot];
      if (longint'(base) < top && longint'(base) + longint'(bytes) > longint'(region_base[kind][slot]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic set_region(input int kind, input int slot, input logic [31:0] base, input int pitch,
                            input int width, input int rows);
    region_base[kind][slot] = base;
    region_pitch[kind][slot] = pitch;
    region_width[kind][slot] = width;
    region_rows[kind][slot] = rows;
  endtask

  // CONTENTS
  function automatic logic [7:0] read_byte(input logic [31:0] address);
    logic [AXI_DATA_W-1:0] word;
    word = memory[address[22:4]];
    return word[8 * address[3:0] +: 8];
  endfunction

  function automatic logic [15:0] read_half(input logic [31:0] address);
    return {read_byte(address + 1), read_byte(address)};
  endfunction

  // Scrubbed words hold their own address, so that a missing write shows as a mismatch.
  task automatic scrub(input logic [31:0] base, input int bytes);
    for (int offset = 0; offset < bytes; offset += 16)
      if (base + offset < BYTES)
        memory[(base + offset) >> 4] = {4{16'h5A3C, 16'((base + offset) >> 4)}};
  endtask

  // PROTOCOL CHECKS
  function automatic bit in_region(input int kind, input logic [31:0] address, input int bytes);
    longint offset;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (region_rows[kind][slot] == 0)
        continue;
      offset = longint'(address) - longint'(region_base[kind][slot]);
      if (offset < 0 || offset + longint'(bytes) > longint'(region_rows[kind][slot]) * longint'(region_pitch[kind][slot]))
        continue;
      if (offset % longint'(region_pitch[kind][slot]) + longint'(bytes) <= longint'(region_width[kind][slot]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic check_burst(input string channel, input logic [1:0] id, input logic [31:0] address,
                             input logic [7:0] length, input logic [2:0] size, input logic [1:0] burst);
    int bytes;
    bytes = (int'(length) + 1) * 16;
    if (burst != 2'b01)
      fail($sformatf("axi: %s burst at 0x%08h is not INCR (burst %0d)", channel, address, burst));
    if (size != 3'd4)
      fail($sformatf("axi: %s burst at 0x%08h has size %0d, not 4", channel, address, size));
    if (length > 8'd15)
      fail($sformatf("axi: %s burst at 0x%08h has %0d beats", channel, address, length + 1));
    if (address[3:0] != 4'd0)
      fail($sformatf("axi: %s burst at 0x%08h is not aligned to its beat", channel, address));
    if (int'(address[11:0]) + bytes > 4096)
      fail($sformatf("axi: %s burst at 0x%08h of %0d beats crosses 4 KB", channel, address, length + 1));
    if (longint'(address) + longint'(bytes) > longint'(BYTES))
      fail($sformatf("axi: %s burst at 0x%08h lies outside the 8 MB memory", channel, address));
    if (id > 2'd1)
      fail($sformatf("axi: %s burst at 0x%08h uses ID %0d", channel, address, id));
  endtask

  task automatic check_stability();
    if (aw_waiting && !(awvalid && {awid, awaddr, awlen, awsize, awburst} == aw_saved))
      fail("axi: write address changed or withdrawn before AWREADY");
    if (w_waiting && !(wvalid && {wdata, wstrb, wlast} == w_saved))
      fail("axi: write data changed or withdrawn before WREADY");
    if (ar_waiting && !(arvalid && {arid, araddr, arlen, arsize, arburst} == ar_saved))
      fail("axi: read address changed or withdrawn before ARREADY");
    aw_waiting = awvalid && !awready;
    aw_saved = {awid, awaddr, awlen, awsize, awburst};
    w_waiting = wvalid && !wready;
    w_saved = {wdata, wstrb, wlast};
    ar_waiting = arvalid && !arready;
    ar_saved = {arid, araddr, arlen, arsize, arburst};
  endtask

  // CHANNELS
  task automatic accept_read();
    burst_t burst;
    check_burst("read", arid, araddr, arlen, arsize, arburst);
    if (arid == ID_PREV && arlen != 8'd3)
      fail($sformatf("axi: D[prev] read at 0x%08h has %0d beats, not 4", araddr, arlen + 1));
    if (!in_region(arid == ID_LOADER ? LOADER_READ : WRITER_READ, araddr, (int'(arlen) + 1) * 16))
      fail($sformatf("axi: read of ID %0d at 0x%08h (%0d beats) lies outside the planes of the tile phase",
                     arid, araddr, arlen + 1));
    burst.id = arid;
    burst.address = araddr;
    burst.length = arlen;
    burst.beat = '0;
    burst.ready = cycle + longint'(random_range(random_state, latency_min, latency_max));
    read_queue[arid[0]].push_back(burst);
  endtask

  task automatic accept_write_address();
    burst_t burst;
    check_burst("write", awid, awaddr, awlen, awsize, awburst);
    if (awlen != 8'd3)
      fail($sformatf("axi: write of ID %0d at 0x%08h has %0d beats, not 4", awid, awaddr, awlen + 1));
    burst.id = awid;
    burst.address = awaddr;
    burst.length = awlen;
    burst.beat = '0;
    burst.ready = 0;
    address_queue.push_back(burst);
  endtask

  task automatic drain_writes();
    burst_t burst;
    beat_t beat;
    logic [31:0] address;
    while (address_queue.size() > 0 && data_queue.size() > 0) begin
      burst = address_queue[0];
      beat = data_queue.pop_front();
      address = burst.address + 32'(burst.beat) * 16;
      if (beat.strobe != '1)
        fail($sformatf("axi: write at 0x%08h has strobes 0x%04h", address, beat.strobe));
      if (beat.last != (burst.beat == burst.length))
        fail($sformatf("axi: WLAST wrong on beat %0d of the %0d-beat write at 0x%08h",
                       burst.beat, burst.length + 1, burst.address));
      if (!in_region(burst.id == ID_LUMA ? LUMA_WRITE : TILE_WRITE, address, 16))
        fail($sformatf("axi: write of ID %0d at 0x%08h lies outside rows and columns of its planes",
                       burst.id, address));
      memory[address[22:4]] = beat.data;
      if (burst.beat == burst.length) begin
        void'(address_queue.pop_front());
        burst.ready = cycle + longint'(random_range(random_state, 0, response_delay_max));
        response_queue[burst.id[0]].push_back(burst);
      end else begin
        burst.beat++;
        address_queue[0] = burst;
      end
    end
  endtask

  task automatic next_response();
    burst_t burst;
    int choice;
    bit ready0;
    bit ready1;
    ready0 = response_queue[0].size() > 0 && response_queue[0][0].ready <= cycle;
    ready1 = response_queue[1].size() > 0 && response_queue[1][0].ready <= cycle;
    if (!ready0 && !ready1) begin
      bvalid <= 1'b0;
      return;
    end
    choice = (ready0 && ready1) ? random_range(random_state, 0, 1) : int'(ready1);
    burst = response_queue[choice].pop_front();
    bvalid <= 1'b1;
    bid <= burst.id;
    bresp <= OKAY;
    if (error_responses > 0) begin
      bresp <= SLVERR;
      error_responses--;
    end
  endtask

  task automatic next_read_beat();
    burst_t burst;
    int choice;
    bit ready0;
    bit ready1;
    logic [31:0] address;
    ready0 = read_queue[0].size() > 0 && read_queue[0][0].ready <= cycle;
    ready1 = read_queue[1].size() > 0 && read_queue[1][0].ready <= cycle;
    if ((!ready0 && !ready1) || (read_gap_percent > 0 && random_chance(random_state, read_gap_percent))) begin
      rvalid <= 1'b0;
      rdata <= {4{random_next(random_state)}};
      return;
    end
    choice = (ready0 && ready1) ? random_range(random_state, 0, 1) : int'(ready1);
    burst = read_queue[choice][0];
    address = burst.address + 32'(burst.beat) * 16;
    rvalid <= 1'b1;
    rid <= burst.id;
    rdata <= memory[address[22:4]];
    rresp <= OKAY;
    rlast <= (burst.beat == burst.length);
  endtask

  task automatic retire_read_beat();
    burst_t burst;
    burst = read_queue[rid[0]][0];
    if (burst.beat == burst.length)
      void'(read_queue[rid[0]].pop_front());
    else begin
      burst.beat++;
      read_queue[rid[0]][0] = burst;
    end
  endtask

  task automatic next_readies();
    if (ar_stall > 0)
      ar_stall--;
    else if (read_stall_percent > 0 && random_chance(random_state, read_stall_percent))
      ar_stall = random_range(random_state, 1, read_stall_max);
    if (forced_write_stall > 0)
      forced_write_stall--;
    if (aw_stall > 0 || w_stall > 0) begin
      if (aw_stall > 0)
        aw_stall--;
      if (w_stall > 0)
        w_stall--;
      if (aw_stall == 0 && w_stall == 0)
        write_open = write_stall_spacing;
    end else if (write_open > 0) begin
      write_open--;
    end else if (write_stall_percent > 0 && random_chance(random_state, write_stall_percent)) begin
      aw_stall = random_range(random_state, 1, write_stall_max);
      w_stall = write_stall_joint ? aw_stall : random_range(random_state, 0, write_stall_max);
    end
    arready <= (ar_stall == 0);
    awready <= (aw_stall == 0 && forced_write_stall == 0);
    wready <= (w_stall == 0 && forced_write_stall == 0 && data_queue.size() < DATA_LIMIT);
  endtask

  task automatic clear_queues();
    read_queue[0].delete();
    read_queue[1].delete();
    address_queue.delete();
    data_queue.delete();
    response_queue[0].delete();
    response_queue[1].delete();
    aw_stall = 0;
    w_stall = 0;
    ar_stall = 0;
    write_open = 0;
    aw_waiting = 1'b0;
    w_waiting = 1'b0;
    ar_waiting = 1'b0;
    aw_saved = '0;
    w_saved = '0;
    ar_saved = '0;
  endtask

  task automatic reset_state();
    clear_queues();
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
  endtask

  // CYCLE
  // The port is reset with rst_n, which is also ARESETn of the fabric.
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges > 1 && (awvalid || wvalid || arvalid))
        fail("axi: valid asserted while rst_n is low");
      traffic_allowed = 1'b0;
      reset_state();
    end else begin
      reset_edges = 0;
      check_stability();
      if (!traffic_allowed && (awvalid || wvalid || arvalid))
        fail("axi: access while the block must issue none (RUN not set since reset)");

      if (arvalid && arready)
        accept_read();
      if (awvalid && awready)
        accept_write_address();
      if (wvalid && wready)
        data_queue.push_back({wdata, wstrb, wlast});
      drain_writes();

      if (!bvalid || bready)
        next_response();
      if (rvalid && rready)
        retire_read_beat();
      if (!rvalid || rready)
        next_read_beat();
      next_readies();
    end
  end

endmodule
