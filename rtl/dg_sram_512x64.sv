// Single-port 512 x 64 SRAM with its read data registered at the macro's pins.
module dg_sram_512x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,  // valid the cycle after the access, one edge later
  input  logic        scan_en
);

  logic [63:0] macro_dout;
  logic        read_issued;
  logic        clk_read;

  // The array is held off during scan so that shift patterns cannot write it.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~test_mode),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // OUTPUT REGISTER
  // The macro output moves only after a read, so the register loads only in the cycle that
  // follows one and read_data holds between reads.
  always_ff @(posedge clk) begin
    read_issued <= enable & ~write;
  end

  dg_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (clk_read)
  );

  always_ff @(posedge clk_read) begin
    read_data <= macro_dout;
  end

endmodule
