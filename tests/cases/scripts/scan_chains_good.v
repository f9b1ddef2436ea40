module scan_pair (clk, hclk, rst_n, hresetn, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
  input clk;
  input hclk;
  input rst_n;
  input hresetn;
  input scan_en;
  input test_mode;
  input [1:0] data_in;
  output [1:0] data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [4:0] core;
  wire [2:0] fabric;
  wire core_end;
  wire gated_hclk;
  wire low;
  wire sum;

  sg13g2_tielo tie (.L_LO(low));
  sg13g2_xor2_1 mix (.A(data_in[0]), .B(core[1]), .X(sum));

  // core clock chain of five, closed by a lockup latch
  sg13g2_sdfrbp_1 core0 (.CLK(clk), .D(data_in[0]), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(core[0]));
  sg13g2_sdfrbp_1 core1 (.CLK(clk), .D(core[0]), .SCD(core[0]), .SCE(scan_en), .RESET_B(rst_n), .Q(core[1]));
  sg13g2_sdfrbp_1 core2 (.CLK(clk), .D(sum), .SCD(core[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(core[2]));
  sg13g2_sdfrbp_1 core3 (.CLK(clk), .D(core[2]), .SCD(core[2]), .SCE(scan_en), .RESET_B(rst_n), .Q(core[3]));
  sg13g2_sdfrbp_1 core4 (.CLK(clk), .D(core[3]), .SCD(core[3]), .SCE(scan_en), .RESET_B(rst_n), .Q(core[4]));
  sg13g2_dllrq_1 lockup (.D(core[4]), .GATE_N(clk), .RESET_B(rst_n), .Q(core_end));
  sg13g2_buf_2 core_out (.A(core_end), .X(scan_out[0]));
  sg13g2_buf_2 core_data (.A(core[4]), .X(data_out[0]));

  // fabric clock chain of three behind a clock gate that is closed in functional operation
  sg13g2_slgcp_1 gate (.CLK(hclk), .GATE(low), .SCE(scan_en), .GCLK(gated_hclk));
  sg13g2_sdfrbp_1 fabric0 (.CLK(gated_hclk), .D(data_in[1]), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(hresetn), .Q(fabric[0]));
  sg13g2_sdfrbp_1 fabric1 (.CLK(gated_hclk), .D(fabric[0]), .SCD(fabric[0]), .SCE(scan_en), .RESET_B(hresetn), .Q(fabric[1]));
  sg13g2_sdfrbp_1 fabric2 (.CLK(hclk), .D(fabric[1]), .SCD(fabric[1]), .SCE(scan_en), .RESET_B(hresetn), .Q(fabric[2]));
  assign scan_out[1] = fabric[2];
  assign data_out[1] = fabric[2];
endmodule
