// SRAM access counter beside the top testbench.
module sram_access_probe;

  `define DG_COUNT_PORT(NAME, PATH) \
    longint NAME``_reads = 0; \
    longint NAME``_writes = 0; \
    always @(posedge u_tb.clk) begin \
      if (PATH.enable && !PATH.test_mode && PATH.write) NAME``_writes++; \
      if (PATH.enable && !PATH.test_mode && !PATH.write) NAME``_reads++; \
    end

  `define DG_COUNT_PART(N) \
    longint part``N``_used_reads = 0; \
    longint part``N``_used_writes = 0; \
    longint part``N``_pass_reads = 0; \
    longint part``N``_pass_writes = 0; \
    always @(posedge u_tb.clk) begin : cone``N \
      int p; \
      int row; \
      int column; \
      p = int'(u_tb.dut.u_part``N``.u_seq.pass_index); \
      if (u_tb.dut.u_part``N``.u_seq.state == 2'd1 && !u_tb.dut.u_part``N``.u_seq.write_guides) begin \
        if (u_tb.dut.u_part``N``.u_seq.a_enable && !u_tb.dut.u_part``N``.u_seq.a_write) begin \
          row = int'(u_tb.dut.u_part``N``.u_seq.a_address) / 11; \
          column = 4 * (int'(u_tb.dut.u_part``N``.u_seq.a_address) % 11); \
          part``N``_pass_reads++; \
          if (row >= p && row <= 43 - p && column + 3 >= p && column <= 43 - p) part``N``_used_reads++; \
        end \
        if (u_tb.dut.u_part``N``.u_seq.b_enable && !u_tb.dut.u_part``N``.u_seq.b_write) begin \
          row = int'(u_tb.dut.u_part``N``.u_seq.b_address) / 11; \
          column = 4 * (int'(u_tb.dut.u_part``N``.u_seq.b_address) % 11); \
          part``N``_pass_reads++; \
          if (row >= p && row <= 43 - p && column + 3 >= p && column <= 43 - p) part``N``_used_reads++; \
        end \
        if (u_tb.dut.u_part``N``.u_seq.a_enable && u_tb.dut.u_part``N``.u_seq.a_write) begin \
          row = int'(u_tb.dut.u_part``N``.u_seq.a_address) / 11; \
          column = 4 * (int'(u_tb.dut.u_part``N``.u_seq.a_address) % 11); \
          part``N``_pass_writes++; \
          if (row >= p + 1 && row <= 42 - p && column + 3 >= p + 1 && column <= 42 - p) part``N``_used_writes++; \
        end \
        if (u_tb.dut.u_part``N``.u_seq.b_enable && u_tb.dut.u_part``N``.u_seq.b_write) begin \
          row = int'(u_tb.dut.u_part``N``.u_seq.b_address) / 11; \
          column = 4 * (int'(u_tb.dut.u_part``N``.u_seq.b_address) % 11); \
          part``N``_pass_writes++; \
          if (row >= p + 1 && row <= 42 - p && column + 3 >= p + 1 && column <= 42 - p) part``N``_used_writes++; \
        end \
      end \
    end

  `DG_COUNT_PORT(part0_a, u_tb.dut.u_part0.u_buffer_a)
  `DG_COUNT_PORT(part0_b, u_tb.dut.u_part0.u_buffer_b)
  `DG_COUNT_PORT(part1_a, u_tb.dut.u_part1.u_buffer_a)
  `DG_COUNT_PORT(part1_b, u_tb.dut.u_part1.u_buffer_b)
  `DG_COUNT_PORT(part2_a, u_tb.dut.u_part2.u_buffer_a)
  `DG_COUNT_PORT(part2_b, u_tb.dut.u_part2.u_buffer_b)
  `DG_COUNT_PORT(part3_a, u_tb.dut.u_part3.u_buffer_a)
  `DG_COUNT_PORT(part3_b, u_tb.dut.u_part3.u_buffer_b)
  `DG_COUNT_PORT(luma_line, u_tb.dut.u_downscale.u_line)
  `DG_COUNT_PORT(edge_line0, u_tb.dut.u_edge_hist.g_line[0].u_line)
  `DG_COUNT_PORT(edge_line1, u_tb.dut.u_edge_hist.g_line[1].u_line)
  `DG_COUNT_PORT(edge_bins, u_tb.dut.u_edge_hist.u_bins)
  `DG_COUNT_PORT(color_bins, u_tb.dut.u_color_hist.u_bins)
  `DG_COUNT_PORT(templates, u_tb.dut.u_template_store.u_sram)
  `DG_COUNT_PART(0)
  `DG_COUNT_PART(1)
  `DG_COUNT_PART(2)
  `DG_COUNT_PART(3)

  longint cycles = 0;
  always @(posedge u_tb.clk) begin
    cycles++;
  end

  final begin
    $display("PROBE cycles %0d", cycles);
    $display("PROBE sram part0_a %0d %0d", part0_a_reads, part0_a_writes);
    $display("PROBE sram part0_b %0d %0d", part0_b_reads, part0_b_writes);
    $display("PROBE sram part1_a %0d %0d", part1_a_reads, part1_a_writes);
    $display("PROBE sram part1_b %0d %0d", part1_b_reads, part1_b_writes);
    $display("PROBE sram part2_a %0d %0d", part2_a_reads, part2_a_writes);
    $display("PROBE sram part2_b %0d %0d", part2_b_reads, part2_b_writes);
    $display("PROBE sram part3_a %0d %0d", part3_a_reads, part3_a_writes);
    $display("PROBE sram part3_b %0d %0d", part3_b_reads, part3_b_writes);
    $display("PROBE sram luma_line %0d %0d", luma_line_reads, luma_line_writes);
    $display("PROBE sram edge_line0 %0d %0d", edge_line0_reads, edge_line0_writes);
    $display("PROBE sram edge_line1 %0d %0d", edge_line1_reads, edge_line1_writes);
    $display("PROBE sram edge_bins %0d %0d", edge_bins_reads, edge_bins_writes);
    $display("PROBE sram color_bins %0d %0d", color_bins_reads, color_bins_writes);
    $display("PROBE sram templates %0d %0d", templates_reads, templates_writes);
    $display("PROBE cone 0 %0d %0d %0d %0d", part0_pass_reads, part0_used_reads, part0_pass_writes, part0_used_writes);
    $display("PROBE cone 1 %0d %0d %0d %0d", part1_pass_reads, part1_used_reads, part1_pass_writes, part1_used_writes);
    $display("PROBE cone 2 %0d %0d %0d %0d", part2_pass_reads, part2_used_reads, part2_pass_writes, part2_used_writes);
    $display("PROBE cone 3 %0d %0d %0d %0d", part3_pass_reads, part3_used_reads, part3_pass_writes, part3_used_writes);
  end

endmodule

// Testbench and probe side by side
module sram_access_top;

  dg_top_tb u_tb ();
  sram_access_probe u_probe ();

endmodule
