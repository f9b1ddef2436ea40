// Colour histogram: colour class of the pair average, counted per row band in a 256 x 32 SRAM.
module dg_color_hist
  import dg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  input  logic             pixel_valid,
  input  logic [47:0]      pixel_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]       pixel_x,      // only the pair parity is used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]      pixel_y,

  input  logic             clear,
  output logic             clear_busy,
  input  logic             read,
  input  logic [7:0]       bin,
  output logic [BIN_W-1:0] count,
  output logic             count_valid
);

  // CLASS DATAPATH CLOCK
  logic counted;
  logic average_valid;
  logic term_valid;
  logic sample_valid;
  logic class_clk;

  assign counted = pixel_valid & ~pixel_x[0] & ~pixel_y[0];

  dg_clock_gate u_class_gate (
    .clk       (clk),
    .enable    (counted | average_valid | term_valid),
    .scan_en   (scan_en),
    .gated_clk (class_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_valid <= 1'b0;
      term_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      average_valid <= counted;
      term_valid <= average_valid;
      sample_valid <= term_valid;
    end
  end

  // PAIR AVERAGE AND BAND
  logic [7:0]  red;
  logic [7:0]  green;
  logic [7:0]  blue;
  logic [3:0]  average_band;
  logic [8:0]  red_sum;
  logic [8:0]  green_sum;
  logic [8:0]  blue_sum;
  logic [15:0] band_product;

  assign red_sum = 9'(pixel_data[23:16]) + 9'(pixel_data[47:40]);
  assign green_sum = 9'(pixel_data[15:8]) + 9'(pixel_data[39:32]);
  assign blue_sum = 9'(pixel_data[7:0]) + 9'(pixel_data[31:24]);

  // Band of downscaled row y = line / 2 is (y * 121) >> 12, with 121 = 128 - 8 + 1
  assign band_product = 16'({pixel_y[10:1], 7'b0}) - 16'({pixel_y[10:1], 3'b0}) + 16'(pixel_y[10:1]);

  always_ff @(posedge class_clk) begin
    red <= 8'(red_sum >> 1);
    green <= 8'(green_sum >> 1);
    blue <= 8'(blue_sum >> 1);
    average_band <= 4'(band_product >> 12);
  end

  // LUMA TERMS, HUE AND SPREAD
  logic [14:0] red_term;
  logic [14:0] green_term;             // 150 G is even, so 75 G is kept
  logic [12:0] blue_term;
  logic [1:0]  hue;
  logic [7:0]  largest;
  logic [7:0]  smallest;
  logic [3:0]  term_band;

  always_ff @(posedge class_clk) begin
    red_term <= 15'({red, 6'b0}) + 15'({red, 3'b0}) + 15'({red, 2'b0}) + 15'(red);
    green_term <= 15'({green, 6'b0}) + 15'({green, 3'b0}) + 15'({green, 1'b0}) + 15'(green);
    // 29 B as 32 B - 2 B - B, with the rounding constant folded in
    blue_term <= {blue, 5'b0} + 13'd128 - 13'({blue, 1'b0}) - 13'(blue);

    if (blue >= green && blue >= red) begin
      hue <= 2'd1;
      largest <= blue;
    end else if (green >= red) begin
      hue <= 2'd2;
      largest <= green;
    end else begin
      hue <= 2'd3;
      largest <= red;
    end

    if (blue <= green && blue <= red) begin
      smallest <= blue;
    end else if (green <= red) begin
      smallest <= green;
    end else begin
      smallest <= red;
    end

    term_band <= average_band;
  end

  // CLASS
  logic [15:0] luma_sum;
  logic [7:0]  spread;
  logic [7:0]  sample_bin;

  assign luma_sum = 16'(red_term) + {green_term, 1'b0} + 16'(blue_term);
  assign spread = largest - smallest;

  always_ff @(posedge class_clk) begin
    sample_bin <= {term_band, (spread < 8'd32) ? 2'd0 : hue, 2'(luma_sum >> 14)};
  end

  // BIN UPDATE
  // Reads go out on even phases and writes on odd ones. A sample arriving on an
  // odd phase waits one cycle, and the count of the update just before is
  // forwarded when both hit the same bin, because its write lands after the read.
  // A clear drops the updates in flight, and no sample is taken until it ends.
  logic             phase;
  logic             hold_valid;
  logic [7:0]       hold_bin;
  logic             issue;
  logic [7:0]       issue_bin;
  logic [2:0]       update_valid;
  logic [7:0]       update_bin [3];
  logic             written;
  logic [7:0]       last_bin;
  logic [BIN_W-1:0] last_count;
  logic             forward;
  logic [BIN_W-1:0] new_count;
  logic [BIN_W-1:0] sram_read_data;
  logic             bin_clk;

  assign issue = hold_valid | (sample_valid & ~phase & ~clear_busy);
  assign issue_bin = hold_valid ? hold_bin : sample_bin;
  assign new_count = (forward ? last_count : sram_read_data) + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
      hold_valid <= 1'b0;
      update_valid <= '0;
      written <= '0;
    end else begin
      phase <= ~phase;
      hold_valid <= sample_valid & phase & ~clear_busy & ~clear;
      update_valid <= {update_valid[1:0], issue} & {3{~clear}};
      written <= update_valid[2];
    end
  end

  always_ff @(posedge bin_clk) begin
    hold_bin <= sample_bin;
    update_bin[0] <= issue_bin;
    update_bin[1] <= update_bin[0];
    update_bin[2] <= update_bin[1];
    forward <= written & (last_bin == update_bin[1]);
    if (update_valid[2]) begin
      last_bin <= update_bin[2];
      last_count <= new_count;
    end
  end

  // CLEAR
  logic       clearing;
  logic       never_cleared;
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      never_cleared <= 1'b1;
    end else if (clear) begin
      clearing <= 1'b1;
      never_cleared <= 1'b0;
    end else if (clearing) begin
      clearing <= clear_address != 8'd255;
    end
  end

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
    end else if (clear) begin
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
    end
  end

  assign clear_busy = clearing | never_cleared;

  // READ AND ZERO
  logic [2:0] read_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], read};
    end
  end

  assign count_valid = read_stage[2];
  assign count = sram_read_data;

  // BIN REGISTERS CLOCK
  // Open from a sample to its bin write and through every clear and read, so that the scene
  // analyser and a clear never find these registers stopped. The reset value of the clear
  // address is never used. The clear and read flags stay on clk, because a simulator applies
  // the reset of a gated register only on an edge of rst_n or of its own clock.
  dg_clock_gate u_bin_gate (
    .clk       (clk),
    .enable    (sample_valid | hold_valid | (|update_valid) | clear | clearing | read | read_stage[0]),
    .scan_en   (scan_en),
    .gated_clk (bin_clk)
  );

  // SRAM PORT
  logic             sram_enable;
  logic             sram_write;
  logic [7:0]       sram_address;
  logic [BIN_W-1:0] sram_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= clearing | read | read_stage[0] | update_valid[2] | issue;
      sram_write <= clearing | read_stage[0] | update_valid[2];
    end
  end

  // The zero write after a read reuses the address still held from the read
  always_ff @(posedge bin_clk) begin
    if (clearing) begin
      sram_address <= clear_address;
    end else if (read) begin
      sram_address <= bin;
    end else if (update_valid[2]) begin
      sram_address <= update_bin[2];
    end else if (issue) begin
      sram_address <= issue_bin;
    end
    sram_write_data <= update_valid[2] ? new_count : '0;
  end

  dg_sram_256x32 u_bins (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .write_mask ('1),
    .read_data  (sram_read_data)
  );

endmodule
