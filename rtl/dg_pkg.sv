// Shared sizes, formats and register offsets of the depth generator.
package dg_pkg;

  // PARTITION SIZING
  localparam int LANES = 4;                 // diffusion lanes per partition, 2 to 4

  // TILE GEOMETRY
  localparam int TILE = 44;                 // samples per tile row and column
  localparam int CORE = 32;
  localparam int HALO = 6;
  localparam int SAMPLES_PER_WORD = 4;
  localparam int WORDS_PER_ROW = 11;
  localparam int TILE_WORDS = 484;
  localparam int PASSES = 6;
  localparam int SWEEPS = 3;
  localparam int CORE_BEATS = 256;          // tile-out beats per residency

  // FRAME LIMITS (DOWNSCALED)
  localparam int MAX_WIDTH = 960;
  localparam int MAX_HEIGHT = 540;
  localparam int MAX_TILES_X = 30;
  localparam int MAX_TILES_Y = 17;

  // SAMPLE FORMAT
  localparam int DEPTH_W = 10;
  localparam int GUIDE_W = 6;
  localparam int SAMPLE_W = 16;             // {guide, depth}
  localparam int WEIGHT_W = 4;
  localparam int SUM_W = 18;                // signed weighted sum
  localparam int LAMBDA_W = 4;
  localparam int STATE_W = 16;              // temporal filter state, u10.6
  localparam int ALPHA_W = 8;

  // LINK WIDTHS
  localparam int TIN_W = 64;
  localparam int TOUT_W = 40;
  localparam int PASS_W = 272;
  localparam int PART_COUNT = 4;
  localparam int PART_CHAINS = 3;
  localparam int TOP_CHAINS = 32;           // 12 partition chains, 19 core chains, 1 fabric chain

  // TILE-IN HEADER 1 FIELDS
  localparam int H1_LAMBDA_LSB = 0;
  localparam int H1_X_FIRST_LSB = 8;
  localparam int H1_X_LAST_LSB = 16;
  localparam int H1_Y_FIRST_LSB = 24;
  localparam int H1_Y_LAST_LSB = 32;
  localparam int H1_SWEEP_LSB = 40;
  localparam int H1_TILE_X_LSB = 48;
  localparam int H1_TILE_Y_LSB = 56;

  // AXI4 MASTER
  localparam int AXI_ADDR_W = 32;
  localparam int AXI_DATA_W = 128;
  localparam int AXI_STRB_W = 16;
  localparam int AXI_ID_W = 2;
  localparam logic [AXI_ID_W-1:0] ID_LUMA = 2'd0;     // write ID of the luma writer
  localparam logic [AXI_ID_W-1:0] ID_TILE = 2'd1;     // write ID of the tile writer
  localparam logic [AXI_ID_W-1:0] ID_LOADER = 2'd0;   // read ID of the tile loader
  localparam logic [AXI_ID_W-1:0] ID_PREV = 2'd1;     // read ID of the tile writer (D[prev])
  localparam int MAX_READS = 16;                      // read bursts outstanding
  localparam int LUMA_PITCH = 1024;                   // bytes per luma row
  localparam int DEPTH_PITCH = 2048;                  // bytes per depth row

  // HISTOGRAMS AND TEMPLATES
  localparam int BANDS = 16;
  localparam int CLASSES = 16;
  localparam int BIN_W = 32;
  localparam int GRID = 16;
  localparam int GRID_DX = 64;
  localparam int GRID_DY = 36;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_GEOMETRY = 12'h010;
  localparam logic [11:0] REG_LAMBDA = 12'h014;
  localparam logic [11:0] REG_RANGE_LO = 12'h018;
  localparam logic [11:0] REG_RANGE_HI = 12'h01C;
  localparam logic [11:0] REG_ALPHA = 12'h020;
  localparam logic [11:0] REG_CUES = 12'h024;
  localparam logic [11:0] REG_SCENE_THRESHOLD = 12'h028;
  localparam logic [11:0] REG_LUMA_BASE0 = 12'h030;
  localparam logic [11:0] REG_LUMA_BASE1 = 12'h034;
  localparam logic [11:0] REG_WORK_BASE0 = 12'h038;
  localparam logic [11:0] REG_WORK_BASE1 = 12'h03C;
  localparam logic [11:0] REG_DEPTH_BASE0 = 12'h040;
  localparam logic [11:0] REG_DEPTH_BASE1 = 12'h044;
  localparam logic [11:0] REG_DEPTH_LIMITS = 12'h048;
  localparam logic [11:0] REG_WEIGHTS = 12'h050;
  localparam logic [11:0] REG_FRAMES = 12'h054;
  localparam logic [11:0] REG_DEPTH_INDEX = 12'h058;
  localparam logic [11:0] REG_TILE_CYCLES = 12'h05C;
  localparam logic [11:0] REG_TEMPLATE = 12'h800;     // 256 points, 8 bytes each

  localparam logic [31:0] ID_VALUE = 32'h4447_0101;

endpackage
