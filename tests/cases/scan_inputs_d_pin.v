// Bad input: scan_in[1] drives a functional D pin through an inverter
module scan_d_pin (clk, scan_en, scan_in, data, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  input data;
  output [1:0] scan_out;
  wire enable;
  wire inverted;
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  SDFHx1_ASAP7_75t_R chain0 (.CLK(clk), .D(data), .SE(enable), .SI(scan_in[0]), .QN(scan_out[0]));
  INVx1_ASAP7_75t_R input_inverter (.A(scan_in[1]), .Y(inverted));
  SDFHx1_ASAP7_75t_R chain1 (.CLK(clk), .D(inverted), .SE(enable), .SI(data), .QN(scan_out[1]));
endmodule
