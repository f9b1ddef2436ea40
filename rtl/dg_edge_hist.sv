// Edge histogram: 3 x 3 Sobel magnitude of the downscaled image, counted per row band in a 256 x 32 SRAM.
module dg_edge_hist
  import dg_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             scan_en,

  // The counted window follows from the sample coordinates alone, so the geometry is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]      frame_pairs,
  input  logic [10:0]      frame_lines,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             down_valid,
  input  logic [7:0]       down_luma,
  input  logic [9:0]       down_x,
  input  logic [9:0]       down_y,

  input  logic             clear,
  output logic             clear_busy,
  input  logic             read,
  input  logic [7:0]       bin,
  output logic [BIN_W-1:0] count,
  output logic             count_valid
);

  // SOBEL DATAPATH CLOCK
  logic       delay_valid [3];
  logic [3:0] stage_valid;      // window, partial sums, gradients, magnitudes
  logic       sample_valid;
  logic       sobel_clk;
  logic       sobel_busy;

  always_comb begin
    sobel_busy = down_valid | (|stage_valid);
    for (int stage = 0; stage < 3; stage++) begin
      sobel_busy = sobel_busy | delay_valid[stage];
    end
  end

  dg_clock_gate u_sobel_gate (
    .clk       (clk),
    .enable    (sobel_busy),
    .scan_en   (scan_en),
    .gated_clk (sobel_clk)
  );

  // LINE SRAMS
  // Row r is kept in line SRAM r % 2. A word is read from both when a sample
  // opens it, and the current row's word replaces row r - 2 once its fourth
  // sample is in, by which time that word has been read.
  logic        line_enable [2];
  logic        line_write;
  logic [7:0]  line_address;
  logic [31:0] line_write_data;
  logic [31:0] line_read_data [2];
  logic [23:0] row_word;
  logic        word_open;
  logic        word_close;

  assign word_open = down_valid & (down_x[1:0] == 2'd0);
  assign word_close = down_valid & (down_x[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_enable[0] <= 1'b0;
      line_enable[1] <= 1'b0;
      line_write <= 1'b0;
    end else begin
      line_enable[0] <= word_open | (word_close & ~down_y[0]);
      line_enable[1] <= word_open | (word_close & down_y[0]);
      line_write <= word_close;
    end
  end

  always_ff @(posedge sobel_clk) begin
    line_address <= down_x[9:2];
    line_write_data <= {down_luma, row_word};
    if (down_valid) begin
      row_word <= {down_luma, row_word[23:8]};
    end
  end

  for (genvar line = 0; line < 2; line++) begin : g_line
    dg_sram_256x32 u_line (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (line_enable[line]),
      .write      (line_write),
      .address    (line_address),
      .write_data (line_write_data),
      .write_mask ('1),
      .read_data  (line_read_data[line])
    );
  end

  // DELAY TO THE LINE READ DATA
  // Sample (x, y) closes the window of centre (x - 1, y - 1), which is counted
  // for odd x >= 3 and y >= 2. The band is that of row y - 1, with 121 = 128 - 8 + 1.
  logic        counted;
  logic [15:0] band_product;
  logic        delay_count [3];
  logic [7:0]  delay_luma [3];
  logic [1:0]  delay_byte [3];
  logic        delay_parity [3];
  logic [3:0]  delay_band [3];

  assign counted = down_x[0] & (down_x[9:1] != 9'd0) & (down_y[9:1] != 9'd0);
  assign band_product = 16'({down_y, 7'b0}) - 16'({down_y, 3'b0}) + 16'(down_y) - 16'd121;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        delay_valid[stage] <= 1'b0;
        delay_count[stage] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= down_valid;
      delay_count[0] <= down_valid & counted;
      for (int stage = 1; stage < 3; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
        delay_count[stage] <= delay_count[stage-1];
      end
    end
  end

  always_ff @(posedge sobel_clk) begin
    delay_luma[0] <= down_luma;
    delay_byte[0] <= down_x[1:0];
    delay_parity[0] <= down_y[0];
    delay_band[0] <= 4'(band_product >> 12);
    for (int stage = 1; stage < 3; stage++) begin
      delay_luma[stage] <= delay_luma[stage-1];
      delay_byte[stage] <= delay_byte[stage-1];
      delay_parity[stage] <= delay_parity[stage-1];
      delay_band[stage] <= delay_band[stage-1];
    end
  end

  // 3 X 3 WINDOW
  logic [31:0] older_word;
  logic [31:0] newer_word;
  logic [7:0]  top [3];
  logic [7:0]  middle [3];
  logic [7:0]  bottom [3];
  logic [3:0]  window_band;

  assign older_word = line_read_data[delay_parity[2]];
  assign newer_word = line_read_data[~delay_parity[2]];

  always_ff @(posedge sobel_clk) begin
    if (delay_valid[2]) begin
      top[0] <= top[1];
      top[1] <= top[2];
      top[2] <= older_word[8*delay_byte[2] +: 8];
      middle[0] <= middle[1];
      middle[1] <= middle[2];
      middle[2] <= newer_word[8*delay_byte[2] +: 8];
      bottom[0] <= bottom[1];
      bottom[1] <= bottom[2];
      bottom[2] <= delay_luma[2];
    end
    window_band <= delay_band[2];
  end

  // GRADIENTS
  logic [9:0]  right_sum;
  logic [9:0]  left_sum;
  logic [9:0]  lower_sum;
  logic [9:0]  upper_sum;
  logic [3:0]  sum_band;
  logic [10:0] gradient_x;
  logic [10:0] gradient_y;
  logic [3:0]  gradient_band;
  logic [9:0]  size_x;
  logic [9:0]  size_y;
  logic [3:0]  size_band;
  logic [10:0] magnitude;
  logic [7:0]  sample_bin;

  assign magnitude = 11'(size_x) + 11'(size_y);

  always_ff @(posedge sobel_clk) begin
    right_sum <= 10'(top[2]) + 10'({middle[2], 1'b0}) + 10'(bottom[2]);
    left_sum <= 10'(top[0]) + 10'({middle[0], 1'b0}) + 10'(bottom[0]);
    lower_sum <= 10'(bottom[0]) + 10'({bottom[1], 1'b0}) + 10'(bottom[2]);
    upper_sum <= 10'(top[0]) + 10'({top[1], 1'b0}) + 10'(top[2]);
    sum_band <= window_band;

    gradient_x <= 11'(right_sum) - 11'(left_sum);
    gradient_y <= 11'(lower_sum) - 11'(upper_sum);
    gradient_band <= sum_band;

    size_x <= gradient_x[10] ? 10'(-gradient_x) : gradient_x[9:0];
    size_y <= gradient_y[10] ? 10'(-gradient_y) : gradient_y[9:0];
    size_band <= gradient_band;

    sample_bin <= {size_band, (magnitude > 11'd255) ? 4'd15 : 4'(magnitude >> 4)};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      sample_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], delay_count[2]};
      sample_valid <= stage_valid[3];
    end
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
