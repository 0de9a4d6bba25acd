// Bad input: the scan flop on scan_in[1] takes scan_en inverted on SE
module scan_enable (clk, scan_en, scan_in, data, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  input data;
  output [1:0] scan_out;
  wire enable;
  wire enable_inverted;
  wire head;
  BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
  INVx1_ASAP7_75t_R enable_inverter (.A(enable), .Y(enable_inverted));
  SDFHx1_ASAP7_75t_R chain0 (.CLK(clk), .D(data), .SE(enable), .SI(scan_in[0]), .QN(scan_out[0]));
  BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[1]), .Y(head));
  SDFHx1_ASAP7_75t_R chain1 (.CLK(clk), .D(data), .SE(enable_inverted), .SI(head), .QN(scan_out[1]));
endmodule
