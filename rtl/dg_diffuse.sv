// Diffusion partition: loads one tile, runs six edge-aware passes and drains the core.
module dg_diffuse
  import dg_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // TILE-IN
  input  logic [TIN_W-1:0]  tin_data,
  input  logic              tin_valid,
  output logic              tin_ready,

  // TILE-OUT
  output logic [TOUT_W-1:0] tout_data,
  output logic              tout_valid,
  input  logic              tout_ready,

  // SCAN
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
