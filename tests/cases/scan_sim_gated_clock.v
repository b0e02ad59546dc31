// Two short chains, the second behind a clock gate whose test enable is tied low
module scan_gated_clock (scan_clk, scan_mode, scan_en, scan_in, scan_out);
 input scan_clk;
 input scan_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire in_buffered;
 wire first_qn;
 wire first_inverted;
 wire gated_clock;

 BUFx2_ASAP7_75t_R in_buffer (.A(scan_in[0]), .Y(in_buffered));
 SDFHx1_ASAP7_75t_R first (.CLK(scan_clk), .D(1'b0), .SE(scan_en), .SI(in_buffered), .QN(first_qn));
 INVx1_ASAP7_75t_R between (.A(first_qn), .Y(first_inverted));
 SDFHx1_ASAP7_75t_R second (.CLK(scan_clk), .D(1'b1), .SE(scan_en), .SI(first_inverted), .QN(scan_out[0]));
 ICGx1_ASAP7_75t_R gate (.CLK(scan_clk), .ENA(1'b0), .SE(1'b0), .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_R third (.CLK(gated_clock), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(scan_out[1]));
endmodule
