module dg_top (clk, rst_n, scan_en, scan_in, scan_out, pass_in, pass_out);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input [3:0] pass_in;
  output [3:0] pass_out;
  wire [3:0] middle;
  wire [3:0] late;
  wire high;
  wire shift;
  wire late_n1;

  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_buf_4 shift_buffer (.A(scan_en), .X(shift));

  sg13g2_sdfrbp_1 north0 (.CLK(clk), .D(pass_in[0]), .SCD(scan_in[0]), .SCE(shift), .RESET_B(high), .Q(middle[0]));
  sg13g2_sdfrbp_1 north1 (.CLK(clk), .D(pass_in[1]), .SCD(middle[0]), .SCE(shift), .RESET_B(high), .Q(middle[1]));
  sg13g2_sdfrbp_1 north2 (.CLK(clk), .D(pass_in[2]), .SCD(middle[1]), .SCE(shift), .RESET_B(high), .Q(middle[2]));
  sg13g2_sdfrbp_1 north3 (.CLK(clk), .D(pass_in[3]), .SCD(middle[2]), .SCE(shift), .RESET_B(high), .Q(middle[3]));
  sg13g2_sdfrbp_1 south0 (.CLK(clk), .D(middle[0]), .SCD(middle[3]), .SCE(shift), .RESET_B(high), .Q(late[0]));
  sg13g2_sdfrbp_1 south1 (.CLK(clk), .D(middle[1]), .SCD(late[0]), .SCE(shift), .RESET_B(high), .Q(late[1]));
  sg13g2_sdfrbp_1 south2 (.CLK(clk), .D(middle[2]), .SCD(late[1]), .SCE(shift), .RESET_B(high), .Q(late[2]));
  sg13g2_sdfrbp_1 south3 (.CLK(clk), .D(middle[3]), .SCD(late[2]), .SCE(shift), .RESET_B(high), .Q(late[3]));
  sg13g2_buf_8 out0 (.A(late[0]), .X(pass_out[0]));
  sg13g2_inv_2 flip1 (.A(late[1]), .Y(late_n1));
  sg13g2_inv_2 flip2 (.A(late_n1), .Y(pass_out[1]));
  assign pass_out[3:2] = late[3:2];
  assign scan_out[0] = late[3];
endmodule
