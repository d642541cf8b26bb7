// Scan order test chains
// Chain 0 puts a falling-edge register behind a rising-edge one, which the
// scan shift check must reject. Chain 1 holds the same registers with the
// falling-edge one first, which it must accept.
module scan_order (clk, rst_n, scan_en, d, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire clk_n;
  wire [1:0] rise_first;
  wire [1:0] fall_second;
  wire [1:0] fall_first;
  wire [1:0] rise_second;

  sg13g2_inv_1 clock_inverter (.A(clk), .Y(clk_n));

  sg13g2_sdfrbpq_1 bad_rise_0 (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(rise_first[0]));
  sg13g2_sdfrbpq_1 bad_fall (.CLK(clk_n), .D(d), .RESET_B(rst_n), .SCD(rise_first[0]), .SCE(scan_en), .Q(fall_second[0]));
  sg13g2_sdfrbpq_1 bad_rise_1 (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(fall_second[0]), .SCE(scan_en), .Q(scan_out[0]));

  sg13g2_sdfrbpq_1 good_fall (.CLK(clk_n), .D(d), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(fall_first[1]));
  sg13g2_sdfrbpq_1 good_rise_0 (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(fall_first[1]), .SCE(scan_en), .Q(rise_second[1]));
  sg13g2_sdfrbpq_1 good_rise_1 (.CLK(clk), .D(d), .RESET_B(rst_n), .SCD(rise_second[1]), .SCE(scan_en), .Q(scan_out[1]));
endmodule
