// AXI4 frame-buffer master shared by the luma writer, the tile loader and the tile writer.
module dg_axi_master
  import dg_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // LUMA WRITER
  input  logic                  luma_aw_valid,
  output logic                  luma_aw_ready,
  input  logic [AXI_ADDR_W-1:0] luma_aw_addr,
  input  logic                  luma_w_valid,
  output logic                  luma_w_ready,
  input  logic [AXI_DATA_W-1:0] luma_w_data,
  input  logic                  luma_w_last,
  output logic                  luma_b_done,

  // TILE WRITER
  input  logic                  tile_aw_valid,
  output logic                  tile_aw_ready,
  input  logic [AXI_ADDR_W-1:0] tile_aw_addr,
  input  logic                  tile_w_valid,
  output logic                  tile_w_ready,
  input  logic [AXI_DATA_W-1:0] tile_w_data,
  input  logic                  tile_w_last,
  output logic                  tile_b_done,

  // TILE LOADER READS
  input  logic                  loader_ar_valid,
  output logic                  loader_ar_ready,
  input  logic [AXI_ADDR_W-1:0] loader_ar_addr,
  input  logic [7:0]            loader_ar_len,
  output logic                  loader_r_valid,
  input  logic                  loader_r_ready,

  // D[PREV] READS
  input  logic                  prev_ar_valid,
  output logic                  prev_ar_ready,
  input  logic [AXI_ADDR_W-1:0] prev_ar_addr,
  input  logic [7:0]            prev_ar_len,
  output logic                  prev_r_valid,
  input  logic                  prev_r_ready,

  // SHARED READ DATA
  output logic [AXI_DATA_W-1:0] read_data,
  output logic                  read_last,
  output logic                  bus_error,

  // AXI4 WRITE ADDRESS
  output logic [AXI_ID_W-1:0]   axi_awid,
  output logic [AXI_ADDR_W-1:0] axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic [2:0]            axi_awsize,
  output logic [1:0]            axi_awburst,
  output logic                  axi_awvalid,
  input  logic                  axi_awready,

  // AXI4 WRITE DATA
  output logic [AXI_DATA_W-1:0] axi_wdata,
  output logic [AXI_STRB_W-1:0] axi_wstrb,
  output logic                  axi_wlast,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,

  // AXI4 WRITE RESPONSE
  input  logic [AXI_ID_W-1:0]   axi_bid,
  input  logic [1:0]            axi_bresp,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,

  // AXI4 READ ADDRESS
  output logic [AXI_ID_W-1:0]   axi_arid,
  output logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic [7:0]            axi_arlen,
  output logic [2:0]            axi_arsize,
  output logic [1:0]            axi_arburst,
  output logic                  axi_arvalid,
  input  logic                  axi_arready,

  // AXI4 READ DATA
  input  logic [AXI_ID_W-1:0]   axi_rid,
  input  logic [AXI_DATA_W-1:0] axi_rdata,
  input  logic [1:0]            axi_rresp,
  input  logic                  axi_rlast,
  input  logic                  axi_rvalid,
  output logic                  axi_rready,
  input  logic                  scan_en
);

  localparam int ORDER_DEPTH = 4;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [2:0] BEAT_SIZE = 3'd4;
  localparam logic [1:0] INCR = 2'b01;
  localparam logic [7:0] WRITE_LEN = 8'd3;

  // Every burst moves full 16-byte beats
  assign axi_awlen = WRITE_LEN;
  assign axi_awsize = BEAT_SIZE;
  assign axi_awburst = INCR;
  assign axi_wstrb = '1;
  assign axi_arsize = BEAT_SIZE;
  assign axi_arburst = INCR;

  // WRITE ADDRESS
  // The output register is backed by a spare entry, so the requesters see a ready that comes from
  // flip-flops and never from axi_awready. The luma writer wins every tie.
  logic                  aw_spare_valid;
  logic                  aw_spare_tile;
  logic [AXI_ADDR_W-1:0] aw_spare_addr;
  logic                  aw_room;
  logic                  aw_accept;
  logic                  aw_accept_tile;
  logic [AXI_ADDR_W-1:0] aw_accept_addr;
  logic                  aw_out_free;

  logic [ORDER_DEPTH-1:0] order;             // write data owner per burst, 1 = tile writer
  logic [2:0]             order_count;
  logic                   order_push;
  logic                   order_pop;

  assign aw_room = !aw_spare_valid && order_count != 3'(ORDER_DEPTH);
  assign luma_aw_ready = aw_room;
  assign tile_aw_ready = aw_room && !luma_aw_valid;
  assign aw_accept = aw_room && (luma_aw_valid || tile_aw_valid);
  assign aw_accept_tile = !luma_aw_valid;
  assign aw_accept_addr = luma_aw_valid ? luma_aw_addr : tile_aw_addr;
  assign aw_out_free = !axi_awvalid || axi_awready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      aw_spare_valid <= 1'b0;
    end else begin
      if (aw_out_free) begin
        if (aw_spare_valid) begin
          axi_awvalid <= 1'b1;
          aw_spare_valid <= 1'b0;
        end else begin
          axi_awvalid <= aw_accept;
        end
      end else if (aw_accept) begin
        aw_spare_valid <= 1'b1;
      end
    end
  end

  logic aw_clk;

  dg_clock_gate u_aw_gate (
    .clk       (clk),
    .enable    (aw_accept || (aw_out_free && aw_spare_valid)),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awid <= '0;
      axi_awaddr <= '0;
      aw_spare_tile <= 1'b0;
      aw_spare_addr <= '0;
    end else begin
      if (aw_out_free) begin
        if (aw_spare_valid) begin
          axi_awid <= aw_spare_tile ? ID_TILE : ID_LUMA;
          axi_awaddr <= aw_spare_addr;
        end else begin
          axi_awid <= aw_accept_tile ? ID_TILE : ID_LUMA;
          axi_awaddr <= aw_accept_addr;
        end
      end else begin
        aw_spare_tile <= aw_accept_tile;
        aw_spare_addr <= aw_accept_addr;
      end
    end
  end

  // WRITE DATA ORDER
  // Each burst's beats follow in the order in which the addresses were taken.
  logic w_source_tile;
  logic w_source_valid;
  logic w_source_last;
  logic w_room;
  logic w_accept;

  assign order_push = aw_accept;
  assign w_source_tile = order[0];
  assign w_source_valid = order_count != '0 && (w_source_tile ? tile_w_valid : luma_w_valid);
  assign w_source_last = w_source_tile ? tile_w_last : luma_w_last;
  assign w_accept = w_source_valid && w_room;
  assign order_pop = w_accept && w_source_last;
  assign luma_w_ready = w_room && order_count != '0 && !w_source_tile;
  assign tile_w_ready = w_room && order_count != '0 && w_source_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
      order_count <= '0;
    end else begin
      if (order_pop) begin
        order <= order >> 1;
      end
      if (order_push) begin
        order[2'(order_count - 3'(order_pop))] <= aw_accept_tile;
      end
      order_count <= order_count + 3'(order_push) - 3'(order_pop);
    end
  end

  // WRITE DATA
  logic                  w_spare_valid;
  logic [AXI_DATA_W-1:0] w_spare_data;
  logic                  w_spare_last;
  logic [AXI_DATA_W-1:0] w_source_data;
  logic                  w_out_free;

  assign w_room = !w_spare_valid;
  assign w_source_data = w_source_tile ? tile_w_data : luma_w_data;
  assign w_out_free = !axi_wvalid || axi_wready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      w_spare_valid <= 1'b0;
      w_spare_last <= 1'b0;
    end else begin
      if (w_out_free) begin
        if (w_spare_valid) begin
          axi_wvalid <= 1'b1;
          axi_wlast <= w_spare_last;
          w_spare_valid <= 1'b0;
        end else begin
          axi_wvalid <= w_accept;
          axi_wlast <= w_source_last;
        end
      end else if (w_accept) begin
        w_spare_valid <= 1'b1;
        w_spare_last <= w_source_last;
      end
    end
  end

  logic w_clk;

  dg_clock_gate u_w_gate (
    .clk       (clk),
    .enable    (w_accept || (w_out_free && w_spare_valid)),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (w_out_free) begin
      axi_wdata <= w_spare_valid ? w_spare_data : w_source_data;
    end else begin
      w_spare_data <= w_source_data;
    end
  end

  // WRITE RESPONSE
  logic                b_valid;
  logic [AXI_ID_W-1:0] b_id;
  logic [1:0]          b_resp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      b_valid <= 1'b0;
      b_id <= '0;
      b_resp <= OKAY;
    end else begin
      axi_bready <= 1'b1;
      b_valid <= axi_bvalid && axi_bready;
      b_id <= axi_bid;
      b_resp <= axi_bresp;
    end
  end

  assign luma_b_done = b_valid && b_id == ID_LUMA;
  assign tile_b_done = b_valid && b_id == ID_TILE;

  // READ ADDRESS
  // D[prev] reads go first: the writer holds room for them and a draining partition waits on them.
  logic                  ar_spare_valid;
  logic                  ar_spare_prev;
  logic [AXI_ADDR_W-1:0] ar_spare_addr;
  logic [7:0]            ar_spare_len;
  logic                  ar_room;
  logic                  ar_accept;
  logic [AXI_ADDR_W-1:0] ar_accept_addr;
  logic [7:0]            ar_accept_len;
  logic                  ar_out_free;

  assign ar_room = !ar_spare_valid;
  assign prev_ar_ready = ar_room;
  assign loader_ar_ready = ar_room && !prev_ar_valid;
  assign ar_accept = ar_room && (prev_ar_valid || loader_ar_valid);
  assign ar_accept_addr = prev_ar_valid ? prev_ar_addr : loader_ar_addr;
  assign ar_accept_len = prev_ar_valid ? prev_ar_len : loader_ar_len;
  assign ar_out_free = !axi_arvalid || axi_arready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      ar_spare_valid <= 1'b0;
    end else begin
      if (ar_out_free) begin
        if (ar_spare_valid) begin
          axi_arvalid <= 1'b1;
          ar_spare_valid <= 1'b0;
        end else begin
          axi_arvalid <= ar_accept;
        end
      end else if (ar_accept) begin
        ar_spare_valid <= 1'b1;
      end
    end
  end

  logic ar_clk;

  dg_clock_gate u_ar_gate (
    .clk       (clk),
    .enable    (ar_accept || (ar_out_free && ar_spare_valid)),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_arid <= '0;
      axi_araddr <= '0;
      axi_arlen <= '0;
      ar_spare_prev <= 1'b0;
      ar_spare_addr <= '0;
      ar_spare_len <= '0;
    end else begin
      if (ar_out_free) begin
        if (ar_spare_valid) begin
          axi_arid <= ar_spare_prev ? ID_PREV : ID_LOADER;
          axi_araddr <= ar_spare_addr;
          axi_arlen <= ar_spare_len;
        end else begin
          axi_arid <= prev_ar_valid ? ID_PREV : ID_LOADER;
          axi_araddr <= ar_accept_addr;
          axi_arlen <= ar_accept_len;
        end
      end else begin
        ar_spare_prev <= prev_ar_valid;
        ar_spare_addr <= ar_accept_addr;
        ar_spare_len <= ar_accept_len;
      end
    end
  end

  // READ DATA CAPTURE
  logic                  r_valid;
  logic                  r_prev;
  logic [AXI_DATA_W-1:0] r_data;
  logic                  r_last;
  logic                  r_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_prev <= 1'b0;
      r_last <= 1'b0;
      r_error <= 1'b0;
    end else begin
      r_valid <= axi_rvalid && axi_rready;
      r_prev <= axi_rid == ID_PREV;
      r_last <= axi_rlast;
      r_error <= axi_rresp != OKAY;
    end
  end

  logic r_clk;

  dg_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (axi_rvalid && axi_rready),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_data <= axi_rdata;
  end

  // READ DATA SKID BUFFER
  // axi_rready comes from a flip-flop, so up to two beats arrive after it falls. It stays high
  // only while the buffer will be empty after this edge.
  localparam int R_SKID = 2;

  logic [AXI_DATA_W-1:0] skid_data [R_SKID];
  logic                  skid_prev [R_SKID];
  logic                  skid_last [R_SKID];
  logic [1:0]            skid_count;
  logic                  head_valid;
  logic                  head_prev;
  logic                  consume;
  logic                  push;
  logic                  pop;
  logic [1:0]            skid_next;

  assign head_valid = skid_count != '0 || r_valid;
  assign head_prev = skid_count != '0 ? skid_prev[0] : r_prev;
  assign read_data = skid_count != '0 ? skid_data[0] : r_data;
  assign read_last = skid_count != '0 ? skid_last[0] : r_last;
  assign loader_r_valid = head_valid && !head_prev;
  assign prev_r_valid = head_valid && head_prev;
  assign consume = head_valid && (head_prev ? prev_r_ready : loader_r_ready);
  assign pop = consume && skid_count != '0;
  assign push = r_valid && (skid_count != '0 || !consume);
  assign skid_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      axi_rready <= 1'b0;
      for (int i = 0; i < R_SKID; i++) begin
        skid_prev[i] <= 1'b0;
        skid_last[i] <= 1'b0;
      end
    end else begin
      skid_count <= skid_next;
      axi_rready <= skid_next == '0;
      if (pop) begin
        skid_prev[0] <= skid_prev[1];
        skid_last[0] <= skid_last[1];
      end
      if (push) begin
        skid_prev[1'(skid_count - 2'(pop))] <= r_prev;
        skid_last[1'(skid_count - 2'(pop))] <= r_last;
      end
    end
  end

  logic skid_clk;

  dg_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (pop || push),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (pop) begin
      skid_data[0] <= skid_data[1];
    end
    if (push) begin
      skid_data[1'(skid_count - 2'(pop))] <= r_data;
    end
  end

  // BUS ERRORS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_error <= 1'b0;
    end else begin
      bus_error <= (r_valid && r_error) || (b_valid && b_resp != OKAY);
    end
  end

  // CHECKS
  skid_overflow : assert property (@(posedge clk) disable iff (!rst_n) skid_count <= 2'(R_SKID));

endmodule
