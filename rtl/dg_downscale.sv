// Downscaler: 2 x 2 luma average, with each even line held in the luma line SRAM.
module dg_downscale
  import dg_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        pixel_valid,
  input  logic [15:0] pixel_luma,
  input  logic [9:0]  pixel_x,
  input  logic [10:0] pixel_y,

  output logic        down_valid,
  output logic [7:0]  down_luma,
  output logic [9:0]  down_x,
  output logic [9:0]  down_y,
  input  logic        scan_en
);

  // LINE SRAM ACCESS
  // Even lines write their pair into one half of a word, odd lines read the pair above.
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [31:0] sram_write_data;
  logic [31:0] sram_write_mask;
  logic [31:0] sram_read_data;
  logic        delay_valid [3];
  logic        pipe_clk;

  // Every data register is clocked from a pair's arrival until its sample leaves
  dg_clock_gate u_pipe_gate (
    .clk       (clk),
    .enable    (pixel_valid | delay_valid[0] | delay_valid[1] | delay_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= pixel_valid;
      sram_write <= ~pixel_y[0];
    end
  end

  always_ff @(posedge pipe_clk) begin
    sram_address <= pixel_x[9:1];
    sram_write_data <= {pixel_luma, pixel_luma};
    sram_write_mask <= pixel_x[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;
  end

  dg_sram_512x32 u_line (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .write_mask (sram_write_mask),
    .read_data  (sram_read_data)
  );

  // DELAY TO THE READ DATA
  logic [15:0] delay_luma [3];
  logic [9:0]  delay_x [3];
  logic [9:0]  delay_y [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= pixel_valid & pixel_y[0];
      delay_valid[1] <= delay_valid[0];
      delay_valid[2] <= delay_valid[1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    delay_luma[0] <= pixel_luma;
    delay_x[0] <= pixel_x;
    delay_y[0] <= pixel_y[10:1];
    for (int stage = 1; stage < 3; stage++) begin
      delay_luma[stage] <= delay_luma[stage-1];
      delay_x[stage] <= delay_x[stage-1];
      delay_y[stage] <= delay_y[stage-1];
    end
  end

  // AVERAGE
  logic [15:0] above;
  logic [9:0]  block_sum;

  assign above = delay_x[2][0] ? sram_read_data[31:16] : sram_read_data[15:0];
  assign block_sum = 10'(above[7:0]) + 10'(above[15:8]) + 10'(delay_luma[2][7:0]) + 10'(delay_luma[2][15:8]) + 10'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
    end else begin
      down_valid <= delay_valid[2];
    end
  end

  always_ff @(posedge pipe_clk) begin
    down_luma <= 8'(block_sum >> 2);
    down_x <= delay_x[2];
    down_y <= delay_y[2];
  end

endmodule
