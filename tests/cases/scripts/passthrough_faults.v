module dg_top (clk, rst_n, scan_en, pass_in, pass_out);
  input clk;
  input rst_n;
  input scan_en;
  input [3:0] pass_in;
  output [3:0] pass_out;
  wire [3:0] middle;
  wire [3:0] late;
  wire high;
  wire gated2;
  wire mixed2;

  sg13g2_tiehi tie (.L_HI(high));

  // bit 0 has a reset, bit 1 is inverted, bit 2 is gated by other logic, bit 3 also feeds bit 2
  sg13g2_dfrbpq_1 north0 (.CLK(clk), .D(pass_in[0]), .RESET_B(rst_n), .Q(middle[0]));
  sg13g2_dfrbpq_1 north1 (.CLK(clk), .D(pass_in[1]), .RESET_B(high), .Q(middle[1]));
  sg13g2_dfrbpq_1 north2 (.CLK(clk), .D(pass_in[2]), .RESET_B(high), .Q(middle[2]));
  sg13g2_dfrbpq_1 north3 (.CLK(clk), .D(pass_in[3]), .RESET_B(high), .Q(middle[3]));
  sg13g2_and2_1 gate2 (.A(middle[2]), .B(rst_n), .X(gated2));
  sg13g2_xor2_1 mix2 (.A(gated2), .B(middle[3]), .X(mixed2));
  sg13g2_dfrbpq_1 south0 (.CLK(clk), .D(middle[0]), .RESET_B(high), .Q(late[0]));
  sg13g2_dfrbp_1 south1 (.CLK(clk), .D(middle[1]), .RESET_B(high), .Q_N(late[1]));
  sg13g2_dfrbpq_1 south2 (.CLK(clk), .D(mixed2), .RESET_B(high), .Q(late[2]));
  sg13g2_dfrbpq_1 south3 (.CLK(clk), .D(middle[3]), .RESET_B(high), .Q(late[3]));
  assign pass_out = late;
endmodule
