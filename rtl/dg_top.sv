// Depth generator top level: video statistics, tile scheduling and four diffusion partitions.
module dg_top
  import dg_pkg::*;
(
  // CORE CLOCK AND RESET
  input  logic                  clk,
  input  logic                  rst_n,

  // VIDEO FROM THE SCALER
  input  logic [47:0]           vid_data,
  input  logic                  vid_valid,
  input  logic                  vid_sof,
  input  logic                  vid_eol,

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

  // DISPLAY READ-RETURN PASS-THROUGH
  input  logic [PASS_W-1:0]     pass_in,
  output logic [PASS_W-1:0]     pass_out,

  // AHB-LITE SLAVE
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [2:0]            ahb_hburst,
  input  logic [3:0]            ahb_hprot,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,
  output logic                  irq,

  // SCAN
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // RESETS
  logic core_rst_n;

  dg_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // REGISTER CROSSING
  logic        cross_request;
  logic        cross_write;
  logic [11:0] cross_address;
  logic [31:0] cross_write_data;
  logic        cross_acknowledge;
  logic [31:0] cross_read_data;
  logic        irq_level;

  dg_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_rst_n        (core_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .irq_level         (irq_level),
    .irq               (irq),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_write_data  (cross_write_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data)
  );

  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic        reg_done;
  logic [31:0] reg_read_data;

  dg_reg_bridge u_reg_bridge (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .hresetn           (hresetn),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_address     (cross_address),
    .cross_write_data  (cross_write_data),
    .cross_acknowledge (cross_acknowledge),
    .cross_read_data   (cross_read_data),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_done          (reg_done),
    .reg_read_data     (reg_read_data),
    .scan_en           (scan_en)
  );

  // REGISTERS AND WORKING COPIES
  logic                 run;
  logic                 template_lock;
  logic [10:0]          frame_pairs;
  logic [10:0]          frame_lines;
  logic [19:0]          frame_luma_base;
  logic [19:0]          frame_scene_threshold;
  logic [10:0]          tile_pairs;
  logic [10:0]          tile_lines;
  logic [63:0]          tile_lut;
  logic [LAMBDA_W-1:0]  tile_lambda;
  logic [ALPHA_W-1:0]   tile_alpha;
  logic [7:0]           tile_gain_luma;
  logic [7:0]           tile_gain_contrast;
  logic [19:0]          tile_luma_base;
  logic [19:0]          tile_work_base0;
  logic [19:0]          tile_work_base1;
  logic [19:0]          tile_depth_base;
  logic [19:0]          tile_prev_base;
  logic [9:0]           tile_depth_min;
  logic [9:0]           tile_depth_max;
  logic                 tile_scene_change;

  logic                 host_template_request;
  logic                 host_template_write;
  logic [7:0]           host_template_point;
  logic [47:0]          host_template_data;
  logic                 host_template_grant;
  logic                 host_template_valid;
  logic [63:0]          template_read_data;

  logic                 frame_accepted;
  logic                 frame_complete;
  logic                 frame_error;
  logic                 sof_overrun;
  logic                 frame_active;
  logic                 luma_overflow;
  logic                 tile_start;
  logic                 tile_busy;
  logic                 tile_done;
  logic [15:0]          tile_cycles;
  logic                 drop_geometry;
  logic                 drop_overrun;
  logic                 drop_luma;
  logic                 bus_error;
  logic [26:0]          scene_weights;
  logic                 scene_update;
  logic                 scene_change;

  dg_regs u_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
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
    .tile_depth_min        (tile_depth_min),
    .tile_depth_max        (tile_depth_max),
    .scan_en               (scan_en)
  );

  // VIDEO INPUT AND DOWNSCALER
  logic        front_ready;
  logic        pixel_valid;
  logic [47:0] pixel_data;
  logic [15:0] pixel_luma;
  logic [9:0]  pixel_x;
  logic [10:0] pixel_y;

  dg_video_in u_video_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .vid_data       (vid_data),
    .vid_valid      (vid_valid),
    .vid_sof        (vid_sof),
    .vid_eol        (vid_eol),
    .run            (run),
    .front_ready    (front_ready),
    .frame_pairs    (frame_pairs),
    .frame_lines    (frame_lines),
    .pixel_valid    (pixel_valid),
    .pixel_data     (pixel_data),
    .pixel_luma     (pixel_luma),
    .pixel_x        (pixel_x),
    .pixel_y        (pixel_y),
    .frame_accepted (frame_accepted),
    .frame_complete (frame_complete),
    .frame_error    (frame_error),
    .sof_overrun    (sof_overrun),
    .frame_active   (frame_active),
    .scan_en        (scan_en)
  );

  logic       down_valid;
  logic [7:0] down_luma;
  logic [9:0] down_x;
  logic [9:0] down_y;

  dg_downscale u_downscale (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .pixel_valid (pixel_valid),
    .pixel_luma  (pixel_luma),
    .pixel_x     (pixel_x),
    .pixel_y     (pixel_y),
    .down_valid  (down_valid),
    .down_luma   (down_luma),
    .down_x      (down_x),
    .down_y      (down_y),
    .scan_en     (scan_en)
  );

  // LUMA WRITER
  logic                  luma_aw_valid;
  logic                  luma_aw_ready;
  logic [AXI_ADDR_W-1:0] luma_aw_addr;
  logic                  luma_w_valid;
  logic                  luma_w_ready;
  logic [AXI_DATA_W-1:0] luma_w_data;
  logic                  luma_w_last;
  logic                  luma_b_done;
  logic                  luma_writes_pending;

  dg_luma_writer u_luma_writer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_accepted  (frame_accepted),
    .frame_luma_base (frame_luma_base),
    .down_valid      (down_valid),
    .down_luma       (down_luma),
    .down_x          (down_x),
    .down_y          (down_y),
    .aw_valid        (luma_aw_valid),
    .aw_ready        (luma_aw_ready),
    .aw_addr         (luma_aw_addr),
    .w_valid         (luma_w_valid),
    .w_ready         (luma_w_ready),
    .w_data          (luma_w_data),
    .w_last          (luma_w_last),
    .b_done          (luma_b_done),
    .overflow        (luma_overflow),
    .writes_pending  (luma_writes_pending),
    .scan_en         (scan_en)
  );

  // HISTOGRAMS
  logic        color_clear;
  logic        color_clear_busy;
  logic        color_read;
  logic [7:0]  color_bin;
  logic [31:0] color_count;
  logic        color_count_valid;

  dg_color_hist u_color_hist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .pixel_valid (pixel_valid),
    .pixel_data  (pixel_data),
    .pixel_x     (pixel_x),
    .pixel_y     (pixel_y),
    .clear       (color_clear),
    .clear_busy  (color_clear_busy),
    .read        (color_read),
    .bin         (color_bin),
    .count       (color_count),
    .count_valid (color_count_valid)
  );

  logic        edge_clear;
  logic        edge_clear_busy;
  logic        edge_read;
  logic [7:0]  edge_bin;
  logic [31:0] edge_count;
  logic        edge_count_valid;

  dg_edge_hist u_edge_hist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .frame_pairs (frame_pairs),
    .frame_lines (frame_lines),
    .down_valid  (down_valid),
    .down_luma   (down_luma),
    .down_x      (down_x),
    .down_y      (down_y),
    .clear       (edge_clear),
    .clear_busy  (edge_clear_busy),
    .read        (edge_read),
    .bin         (edge_bin),
    .count       (edge_count),
    .count_valid (edge_count_valid)
  );

  // SCENE ANALYSIS AND PRIOR BUILD
  logic        builder_template_request;
  logic        builder_template_write;
  logic [7:0]  builder_template_point;
  logic [15:0] builder_template_prior;
  logic        builder_template_grant;
  logic        builder_template_valid;

  dg_scene u_scene (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .frame_accepted           (frame_accepted),
    .frame_complete           (frame_complete),
    .frame_error              (frame_error),
    .sof_overrun              (sof_overrun),
    .luma_overflow            (luma_overflow),
    .luma_writes_pending      (luma_writes_pending),
    .tile_busy                (tile_busy),
    .template_lock            (template_lock),
    .frame_scene_threshold    (frame_scene_threshold),
    .color_clear              (color_clear),
    .color_clear_busy         (color_clear_busy),
    .color_read               (color_read),
    .color_bin                (color_bin),
    .color_count              (color_count),
    .color_count_valid        (color_count_valid),
    .edge_clear               (edge_clear),
    .edge_clear_busy          (edge_clear_busy),
    .edge_read                (edge_read),
    .edge_bin                 (edge_bin),
    .edge_count               (edge_count),
    .edge_count_valid         (edge_count_valid),
    .template_request         (builder_template_request),
    .template_write           (builder_template_write),
    .template_point           (builder_template_point),
    .template_prior           (builder_template_prior),
    .template_grant           (builder_template_grant),
    .template_valid           (builder_template_valid),
    .template_read_data       (template_read_data),
    .front_ready              (front_ready),
    .tile_start               (tile_start),
    .tile_scene_change        (tile_scene_change),
    .scene_update             (scene_update),
    .scene_change             (scene_change),
    .scene_weights            (scene_weights),
    .drop_geometry            (drop_geometry),
    .drop_overrun             (drop_overrun),
    .drop_luma                (drop_luma),
    .scan_en                  (scan_en)
  );

  // TEMPLATE STORE
  logic       loader_template_request;
  logic [7:0] loader_template_point;
  logic       loader_template_grant;
  logic       loader_template_valid;

  dg_template_store u_template_store (
    .clk                      (clk),
    .rst_n                    (core_rst_n),
    .test_mode                (test_mode),
    .loader_request           (loader_template_request),
    .loader_point             (loader_template_point),
    .loader_grant             (loader_template_grant),
    .loader_valid             (loader_template_valid),
    .builder_request          (builder_template_request),
    .builder_write            (builder_template_write),
    .builder_point            (builder_template_point),
    .builder_prior            (builder_template_prior),
    .builder_grant            (builder_template_grant),
    .builder_valid            (builder_template_valid),
    .host_request             (host_template_request),
    .host_write               (host_template_write),
    .host_point               (host_template_point),
    .host_data                (host_template_data),
    .host_grant               (host_template_grant),
    .host_valid               (host_template_valid),
    .read_data                (template_read_data),
    .scan_en                  (scan_en)
  );

  // TILE SCHEDULER
  logic                  dispatch_valid;
  logic                  dispatch_ready;
  logic [1:0]            dispatch_part;
  logic [4:0]            dispatch_tile_x;
  logic [4:0]            dispatch_tile_y;
  logic [1:0]            dispatch_sweep;
  logic [PART_COUNT-1:0] load_started;
  logic [PART_COUNT-1:0] drain_done;
  logic                  writes_idle;

  dg_tile_sched u_tile_sched (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .tile_start      (tile_start),
    .tile_pairs      (tile_pairs),
    .tile_lines      (tile_lines),
    .dispatch_valid  (dispatch_valid),
    .dispatch_ready  (dispatch_ready),
    .dispatch_part   (dispatch_part),
    .dispatch_tile_x (dispatch_tile_x),
    .dispatch_tile_y (dispatch_tile_y),
    .dispatch_sweep  (dispatch_sweep),
    .load_started    (load_started),
    .drain_done      (drain_done),
    .writes_idle     (writes_idle),
    .tile_busy       (tile_busy),
    .tile_done       (tile_done),
    .tile_cycles     (tile_cycles)
  );

  // TILE LOADER
  logic                           loader_ar_valid;
  logic                           loader_ar_ready;
  logic [AXI_ADDR_W-1:0]          loader_ar_addr;
  logic [7:0]                     loader_ar_len;
  logic                           loader_r_valid;
  logic                           loader_r_ready;
  logic [AXI_DATA_W-1:0]          read_data;
  logic                           read_last;
  logic [PART_COUNT*TIN_W-1:0]    tin_data;
  logic [PART_COUNT-1:0]          tin_valid;
  logic [PART_COUNT-1:0]          tin_ready;

  dg_tile_loader u_tile_loader (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .dispatch_valid     (dispatch_valid),
    .dispatch_ready     (dispatch_ready),
    .dispatch_part      (dispatch_part),
    .dispatch_tile_x    (dispatch_tile_x),
    .dispatch_tile_y    (dispatch_tile_y),
    .dispatch_sweep     (dispatch_sweep),
    .tile_pairs         (tile_pairs),
    .tile_lines         (tile_lines),
    .tile_lut           (tile_lut),
    .tile_lambda        (tile_lambda),
    .tile_gain_luma     (tile_gain_luma),
    .tile_gain_contrast (tile_gain_contrast),
    .tile_luma_base     (tile_luma_base),
    .tile_work_base0    (tile_work_base0),
    .tile_work_base1    (tile_work_base1),
    .template_request   (loader_template_request),
    .template_point     (loader_template_point),
    .template_grant     (loader_template_grant),
    .template_valid     (loader_template_valid),
    .template_read_data (template_read_data),
    .ar_valid           (loader_ar_valid),
    .ar_ready           (loader_ar_ready),
    .ar_addr            (loader_ar_addr),
    .ar_len             (loader_ar_len),
    .r_valid            (loader_r_valid),
    .r_ready            (loader_r_ready),
    .r_data             (read_data),
    .r_last             (read_last),
    .tin_data           (tin_data),
    .tin_valid          (tin_valid),
    .tin_ready          (tin_ready),
    .load_started       (load_started)
  );

  // TILE WRITER
  logic                         prev_ar_valid;
  logic                         prev_ar_ready;
  logic [AXI_ADDR_W-1:0]        prev_ar_addr;
  logic [7:0]                   prev_ar_len;
  logic                         prev_r_valid;
  logic                         prev_r_ready;
  logic                         tile_aw_valid;
  logic                         tile_aw_ready;
  logic [AXI_ADDR_W-1:0]        tile_aw_addr;
  logic                         tile_w_valid;
  logic                         tile_w_ready;
  logic [AXI_DATA_W-1:0]        tile_w_data;
  logic                         tile_w_last;
  logic                         tile_b_done;
  logic [PART_COUNT*TOUT_W-1:0] tout_data;
  logic [PART_COUNT-1:0]        tout_valid;
  logic [PART_COUNT-1:0]        tout_ready;

  dg_tile_writer u_tile_writer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .dispatch_valid    (dispatch_valid),
    .dispatch_ready    (dispatch_ready),
    .dispatch_part     (dispatch_part),
    .dispatch_tile_x   (dispatch_tile_x),
    .dispatch_tile_y   (dispatch_tile_y),
    .dispatch_sweep    (dispatch_sweep),
    .tile_pairs        (tile_pairs),
    .tile_lines        (tile_lines),
    .tile_alpha        (tile_alpha),
    .tile_scene_change (tile_scene_change),
    .tile_work_base0   (tile_work_base0),
    .tile_work_base1   (tile_work_base1),
    .tile_depth_base   (tile_depth_base),
    .tile_prev_base    (tile_prev_base),
    .tile_depth_min    (tile_depth_min),
    .tile_depth_max    (tile_depth_max),
    .ar_valid          (prev_ar_valid),
    .ar_ready          (prev_ar_ready),
    .ar_addr           (prev_ar_addr),
    .ar_len            (prev_ar_len),
    .r_valid           (prev_r_valid),
    .r_ready           (prev_r_ready),
    .r_data            (read_data),
    .r_last            (read_last),
    .aw_valid          (tile_aw_valid),
    .aw_ready          (tile_aw_ready),
    .aw_addr           (tile_aw_addr),
    .w_valid           (tile_w_valid),
    .w_ready           (tile_w_ready),
    .w_data            (tile_w_data),
    .w_last            (tile_w_last),
    .b_done            (tile_b_done),
    .tout_data         (tout_data),
    .tout_valid        (tout_valid),
    .tout_ready        (tout_ready),
    .drain_done        (drain_done),
    .writes_idle       (writes_idle)
  );

  // AXI4 MASTER
  dg_axi_master u_axi_master (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .luma_aw_valid   (luma_aw_valid),
    .luma_aw_ready   (luma_aw_ready),
    .luma_aw_addr    (luma_aw_addr),
    .luma_w_valid    (luma_w_valid),
    .luma_w_ready    (luma_w_ready),
    .luma_w_data     (luma_w_data),
    .luma_w_last     (luma_w_last),
    .luma_b_done     (luma_b_done),
    .tile_aw_valid   (tile_aw_valid),
    .tile_aw_ready   (tile_aw_ready),
    .tile_aw_addr    (tile_aw_addr),
    .tile_w_valid    (tile_w_valid),
    .tile_w_ready    (tile_w_ready),
    .tile_w_data     (tile_w_data),
    .tile_w_last     (tile_w_last),
    .tile_b_done     (tile_b_done),
    .loader_ar_valid (loader_ar_valid),
    .loader_ar_ready (loader_ar_ready),
    .loader_ar_addr  (loader_ar_addr),
    .loader_ar_len   (loader_ar_len),
    .loader_r_valid  (loader_r_valid),
    .loader_r_ready  (loader_r_ready),
    .prev_ar_valid   (prev_ar_valid),
    .prev_ar_ready   (prev_ar_ready),
    .prev_ar_addr    (prev_ar_addr),
    .prev_ar_len     (prev_ar_len),
    .prev_r_valid    (prev_r_valid),
    .prev_r_ready    (prev_r_ready),
    .read_data       (read_data),
    .read_last       (read_last),
    .bus_error       (bus_error),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .scan_en         (scan_en)
  );

  // DIFFUSION PARTITIONS
  // Each partition releases the chip reset through its own synchronizer.
  dg_diffuse u_part0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .tin_data   (tin_data[0*TIN_W +: TIN_W]),
    .tin_valid  (tin_valid[0]),
    .tin_ready  (tin_ready[0]),
    .tout_data  (tout_data[0*TOUT_W +: TOUT_W]),
    .tout_valid (tout_valid[0]),
    .tout_ready (tout_ready[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[0*PART_CHAINS +: PART_CHAINS])
  );

  dg_diffuse u_part1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .tin_data   (tin_data[1*TIN_W +: TIN_W]),
    .tin_valid  (tin_valid[1]),
    .tin_ready  (tin_ready[1]),
    .tout_data  (tout_data[1*TOUT_W +: TOUT_W]),
    .tout_valid (tout_valid[1]),
    .tout_ready (tout_ready[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[1*PART_CHAINS +: PART_CHAINS])
  );

  dg_diffuse u_part2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .tin_data   (tin_data[2*TIN_W +: TIN_W]),
    .tin_valid  (tin_valid[2]),
    .tin_ready  (tin_ready[2]),
    .tout_data  (tout_data[2*TOUT_W +: TOUT_W]),
    .tout_valid (tout_valid[2]),
    .tout_ready (tout_ready[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[2*PART_CHAINS +: PART_CHAINS])
  );

  dg_diffuse u_part3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .tin_data   (tin_data[3*TIN_W +: TIN_W]),
    .tin_valid  (tin_valid[3]),
    .tin_ready  (tin_ready[3]),
    .tout_data  (tout_data[3*TOUT_W +: TOUT_W]),
    .tout_valid (tout_valid[3]),
    .tout_ready (tout_ready[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[3*PART_CHAINS +: PART_CHAINS])
  );

  // Top chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:PART_COUNT*PART_CHAINS] = '0;

  // DISPLAY READ-RETURN PASS-THROUGH
  logic [PASS_W-1:0] pass_middle;

  dg_pass_stage u_pass_north (
    .clk      (clk),
    .data_in  (pass_in),
    .data_out (pass_middle)
  );

  dg_pass_stage u_pass_south (
    .clk      (clk),
    .data_in  (pass_middle),
    .data_out (pass_out)
  );

endmodule
